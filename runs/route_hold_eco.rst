Hold ECO on the routed database
===============================

The routed top misses hold at FF by up to 24 ps on a few register paths of
its own logic (five endpoints in ``top-final-3``), although the global
route stages met hold with 15 ps of margin, because the extracted clock
tree differs from its estimate. The route ECO (flow/lib/route_eco.tcl)
only swaps threshold voltages, so it cannot add delay. The hold ECO
(flow/lib/route_hold_eco.tcl) is a second stage on the routed database,
to run after the Vt-swap ECO and its extraction. It puts delay cells ahead
of the endpoints under a hold margin and routes the changed nets again.
We tried it on the partition's routed database (``port-final-9``) only.
It is not yet part of the make flow, and it has not been run on the top.

Method
------

The stage runs four kinds of OpenROAD session in turn. They share a
working database and a state file beside the output. The first session
(the one that make starts) loads no design, so it holds no memory while
the router runs.

- Edit (flow/lib/hold_eco_edit.tcl). This session reads the routed
  database and its extracted SPEF for each corner (``read_spef -corner``),
  in ``high``. It finds every endpoint whose hold slack, the worse of FF
  and SS, is under the margin. It inserts delay cells at those endpoints
  (``insert_buffer -load_pins``), from ``HB1xp67`` up to ``HB4xp67``. A
  cell is used only if 2.5 times its FF delay leaves setup above the
  setup margin. Each endpoint is padded 1 ps over the margin, and the
  endpoints are read again after each pass, up to eight passes. Fill is
  removed first. Every other cell is locked for
  ``detailed_placement`` and set back to PLACED afterwards. Between
  ``global_route -start_incremental`` and ``-end_incremental``, the wires
  of every net whose pins changed are destroyed.
- Route (flow/lib/hold_eco_route.tcl). Each round of ``detailed_route``
  runs in a session of its own. A DRT-1231 stop costs that pin's net its
  wires, and the route runs again. If a violation on a changed net lasts
  to the router's last iteration, the other nets in it lose their wires
  and the route runs again. After four rounds the stage fails.
- Finish (flow/lib/hold_eco_finish.tcl). This session fails the stage if
  a net has no wires, if a router violation involves a changed net or a
  new cell, if antenna violations rose, if an endpoint is under the
  margin, or if setup at SS has fallen below the setup margin. It places
  fill again, prints the slacks on the old SPEF and writes the output.
  On a failure it writes a ``-failed`` database beside the output.

A second ``detailed_route`` in the same session reused the first call's
copy of the design. Wires destroyed between the two calls were routed as
before, and the same violations came back (``eco-hold-2``). In a scratch
trial, ``eco-hold-2``'s failed database, with the wires of the 14 nets in
its violations destroyed, routed clean in a fresh session in two
iterations (37 violations, then none). That is why each route round has
its own session.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``RAU_HOLD_ECO_MARGIN``
     - ``HOLD_SLACK_MARGIN`` (15 ps)
     - hold slack to reach at every endpoint, in ps
   * - ``RAU_HOLD_ECO_CELLS``
     - ``HB1xp67`` to ``HB4xp67``, RVT
     - delay cells, shortest first
   * - ``RAU_HOLD_ECO_MAX_CELLS``
     - 4
     - cells at one endpoint in one pass
   * - ``RAU_HOLD_ECO_PASSES``
     - 8
     - passes over the endpoints
   * - ``RAU_HOLD_ECO_ROUTE_ROUNDS``
     - 4
     - route sessions

The platform's ``DONT_USE_CELLS`` bars every ``xp`` cell, including all
the HB cells. The stage frees them, as the flow's own hold repair does.
The partition's hold slacks bunch just above 15 ps, the margin that the
tree step repaired to. A 20 ps margin therefore takes 1,406 endpoints,
not a few tens. A 15 ps margin takes 50 at first, which is the small
case below.

Runs on the partition
---------------------

Every run started from a copy of ``port-final-9``'s ``5_route.odb``,
extracted by flow/lib/extract.tcl, on 4 threads under an 8 GB memory limit.

.. list-table::
   :header-rows: 1

   * - run
     - margin
     - script
     - endpoints, cells
     - route sessions
     - result
   * - ``eco-hold-1``
     - 15 ps
     - one session
     - 50, 50
     - DRT-1231, then 104, 30, 22 violations, 22 to iteration 64
     - failed with 19 violations on changed nets, 485 s, 3.4 GB
   * - ``eco-hold-2``
     - 15 ps
     - one session, rounds
     - 50, 50
     - 22 violations after each of three rounds, the same nets each time
     - failed, 1,023 s
   * - ``eco-hold-3``
     - 15 ps
     - 1390fee
     - 50, 50
     - DRT-1231 (204 s), then 82, 8, 0 (263 s)
     - passed, 524 s
   * - ``eco-hold-4``
     - 20 ps
     - one pass
     - 1,406, 1,406
     - DRT-1231, then 95, 83, 2, 2, 0 (359 s)
     - failed in the finish session, 2 endpoints at 19.8 ps
   * - ``eco-hold-5``, ``-6``
     - 20 ps
     - 3 and 6 passes
     - 1,480 and 1,506
     - not reached
     - failed with 14 and 5 endpoints under 20 ps after the last pass
   * - ``eco-hold-7``
     - 20 ps
     - 501f349
     - 1,506 in 6 passes, 1,517
     - DRT-1231 (226 s), then 1,382, 128, 101, 3, 0 (320 s)
     - passed, 599 s
   * - ``eco-hold-8``
     - 15 ps
     - 501f349
     - 53 in 4 passes, 53
     - DRT-1231 (171 s), then 25, 13, 0 (226 s)
     - passed, 443 s
   * - ``eco-hold-9``
     - 0 ps
     - 6515982
     - none
     - none
     - passed, the input written out unchanged
   * - ``eco-hold-10``
     - 15 ps
     - e34ec2e
     - 53 in 4 passes, 53
     - DRT-1231 (171 s), then 0 violations (244 s)
     - passed, 463 s, a database identical byte for byte to ``eco-hold-8``'s

In ``eco-hold-4`` to ``-6``, each ``HB1xp67`` took its endpoint's driver
from a flop's D pin (0.43 to 0.53 fF) to the cell's input (0.22 to
0.30 fF). The driver's other loads then arrived earlier. On the 41-load
``head_write_seq`` nets each cell cost every other load 0.7 ps of hold
slack, so the endpoints are now read again and padded 1 ps over the
margin. The 1,517 cells of ``eco-hold-7`` are 1,492 ``HB1xp67`` and 25
``HB2xp67``.

Slack with the router's wires
-----------------------------

We extracted each output again (flow/lib/extract.tcl) and read timing in a
fresh session with each corner's SPEF (flow/lib/report_timing.tcl). All
figures are in ps.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``port-final-9``
     - ``eco-hold-8``
     - ``eco-hold-7``
   * - ``high`` setup SS
     - +117.3
     - +117.3
     - +117.1
   * - ``high`` hold SS
     - +35.6
     - +35.9
     - +47.6
   * - ``high`` hold FF
     - +1.7
     - +15.0
     - +17.4
   * - ``low`` setup SS / hold FF
     - +262.5 / +1.7
     - +262.5 / +15.0
     - +262.3 / +17.4
   * - ``shift`` hold SS / FF
     - +35.0 / +1.7
     - +35.0 / +15.0
     - +32.6 / +15.6
   * - cells, area
     - 12,207, 2,111.7 um2
     - 12,260, 2,114.8 um2
     - 13,724, 2,200.5 um2

Sign-off's timing group (``signoff run signoff/rau_port.toml --only
timing`` with ``-D stage`` set to each output, its own extraction) passed
on both outputs and gave the same hold slacks. For ``eco-hold-8``,
``setup_slack_ns=0.11773 hold_slack_ns=0.015011``. For ``eco-hold-7``,
``setup_slack_ns=0.1178 hold_slack_ns=0.015641``, with hold at FF +17.4 ps
in ``high`` and ``low``. Sign-off's routing and placement checks passed
on both outputs, and its antenna check does not apply to this kit.

In its own session each run had met its margin (+15.0 and +20.0 ps at
FF). That timing uses the old SPEF, with no wire on the new nets, and it
does not see the rerouted driver nets. After extraction, ``eco-hold-8``
kept every endpoint at 15.0 ps or more. ``eco-hold-3``, whose script
made a single pass, left one endpoint it had not padded at +14.8 ps.
``eco-hold-7`` left five endpoints under 20 ps, the worst at +17.4 ps.
The margin should therefore be set about 3 ps above the slack that is
needed. Setup moved by 0.2 ps at most.

Router time, memory and extent
------------------------------

The partition's own detailed route (``port-final-9``, 6 threads) took
7 min 48 s and 3.5 GB, 2 min of it in pin access. Each ECO route session
on 4 threads spent 2.0 to 2.8 min in pin access, over every instance,
before any routing. It then ran optimization iterations 0 and 1 over the
whole die (47 to 67 s each) and short iterations after them. Its memory
peaked at 2.3 to 2.6 GB. The first session of every run stopped in
iteration 0 with DRT-1231 on the same untouched pin, which cost 2.9 to
3.8 min. Altogether the ECO route took 6.6 min for 53 cells (``eco-hold-8``)
and 9.1 min for 1,517 cells (``eco-hold-7``), about as long as a full
route of the partition.

The routed wires were compared net by net in DEF, against the input
database, by a scratch script. Of the nets whose pins did not change,
the router moved 11 of 12,473 in ``eco-hold-8`` and 51 of 11,057 in
``eco-hold-7``, besides the one destroyed for DRT-1231. Two and six of
them are leaf nets of the core clock tree (``cclk_gate_tap_*``), which the
clock check above still passed. In ``eco-hold-3`` only the DRT-1231 net
changed. The wiring therefore changes only in the changed region, but
the router's time does not shrink with the change. Pin access and the
first two iterations visit the whole die in every session. The changed-net rounds
(``RAU_HOLD_ECO_ROUTE_ROUNDS``) were never needed once each route had its
own session, so that path has not been exercised.

From ``eco_hold_7.log``::

  HOLD ECO before fast setup_wns 234.2 setup_tns 0.0 hold_wns 1.7 hold_tns 0.0
  HOLD ECO 1406 endpoints under 20.0 ps of hold slack
  HOLD ECO 1517 delay cells at 1506 endpoints in 6 passes
  HOLD ECO new cells legalized, largest move 7.27 um
  HOLD ECO 2982 nets changed, 1465 wires destroyed
  [ERROR DRT-1231] Pin u_filter.head_seq\[552\]$_DFF_P_/D does not have access point
  HOLD ECO session hold_eco_route.tcl exit 3 after 226 s
  [INFO DRT-0199]   Number of violations = 1382.
  [INFO DRT-0199]   Number of violations = 0.
  HOLD ECO route session 319 s, peak memory 2.60 GB
  HOLD ECO 1517 delay cells, 2983 nets rerouted (0 freed for violations, 1 for DRT-1231)
  HOLD ECO router violations 0, 0 on the changed nets or cells, 0 nets without wires
  HOLD ECO antenna violations 0 before, 0 after
  HOLD ECO after fast setup_wns 234.2 setup_tns 0.0 hold_wns 20.0 hold_tns 0.0

On the top
----------

The top uses the edit session alone, between its two detailed route
stages (runs/rau_top_pass7.rst): the continuation routes the changed
nets with the rest of the die, so no ECO route session of its own is
needed. On the seventh pass's first route stage (``top-route-9``) a
first edit at a 10 ps margin padded 367 endpoints with 379 cells in one
pass and then stopped, because four egress output registers
(``eg_data``) had 18 to 22 ps of setup slack at SS, too little for the
shortest delay cell by the stage's rule. The edit now leaves such
endpoints to sign-off's hold check, names them, skips them in later
passes, and fails on them only with ``RAU_HOLD_ECO_STRICT`` set to 1.
A second run padded 414 endpoints with 431 cells in eight passes, left
six egress output registers for their setup slack (18.4 to 25.6 ps),
and stopped on one egress staging register that fell under the margin
again in the last pass (hold 9.1 ps before). Such an endpoint is now
left and named too.

Failed or not checked
---------------------

- The top has not been run. Its detailed route took 46.1 GB and 3 h
  55 min. Each ECO route session repeats pin access and two iterations
  over the whole die. The top's database also carries 4,786 violations
  that the router's later iterations will meet. Its memory is not known,
  but on the partition the ECO route took three quarters of the full
  route's peak. It cannot run within the 8 GB limit used here.
- The stage is not wired into mk/flow.mk. On the top it would follow an
  extraction of the Vt-swap ECO's ``5_route.odb``, with that database as
  ``FLOW_DB`` and its SPEF as ``FLOW_SPEF``.
- Port endpoints stop the stage with an error. None were under 20 ps on
  the partition.
- On the ECO databases only sign-off's timing, routing and placement
  groups were run. No GDS was written, so DRC and LVS were not run, and
  neither was the scan shift simulation. ``eco-hold-8`` and ``-7`` put
  delay cells on 39 and 1,312 scan links (``SI`` pins).
