Fifth pass: the top's detailed route to its end, route ECO and sign-off
======================================================================

The build folder of the fourth pass survived, so ``make gds-top
FLOW_CORES=10`` started again at the detailed route of ``top-shift-11``'s
database (every stage before it matched the committed files by content)
and ran on through fill, extraction, the route ECO, finish and GDS. The
flow is that of commit 8a95dc9; its RTL is 9244fd9's.

Detailed route (``top-route-6``)
--------------------------------

The stage ran at 10 threads with its cap of 10 iterations. It repeated
``top-route-5`` (11 threads) to the violation: 122,001 after iteration 0
and 52,582 after iteration 1. From ``5_2_route.log``:

=========  ==========  ===========
iteration  violations  elapsed
=========  ==========  ===========
0          122,001     42 min 24 s
1          52,582      41 min 28 s
2          46,128      27 min 58 s
3          19,718      26 min 9 s
4          14,921      19 min 46 s
5          12,904      14 min 17 s
6          11,869      13 min 50 s
7          10,957      13 min 14 s
8          10,133      20 min 39 s
9          9,038       23 min 40 s
10         7,184       17 min 14 s
=========  ==========  ===========

The stage took 4 h 27 min (776% of a core) and 46.9 GB at its peak, so
nothing else of size ran beside it; a clean-clone CI trial shared the
machine during iterations 8 and 9, which ran longer than 7. It wrote the
database with 7,184 violations left::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    187      0    137      0     96      0     20      0
  EOL                  0    194      0    139      0    196      0     56      0     27      0      4
  Metal Spacing       19    200      0    235      0    204      0     50      0     38      0      4
  Short                0    910     49    369      8    525      8     91      8    460      0      4
  eolKeepOut           0    759      0    508      0   1082      0    267      0    204      0     12

Counted in 50 um squares from ``5_route_drc.rpt`` (a scratch script), the
violations lie in the south strip between x 300 and 600 um: 2,365 in
x 400 to 450, y 50 to 100 um, 1,391 beside it to the east, 873 and 866
further east, and 324 and 203 at x 300 um; the bank row has 369 at
x 300 um, y 150 to 200 um (bank 2's upper memory), and 285 at x 400 um.
The rest of the die is clean. The first routed pass (``top-route-3``, the
old grid and tree) left 1,058, nearly all at x 540 to 570 um; this pass's
grid, tree and hold buffers brought the centre of the strip, where the
release engine, read mux and egress sit, to the same state over 300 um.

.. image:: rau_top_route6.png

The routed top (``5_3_fillcell.odb``): wiring covers the core, so the
picture shows little beyond the macros' outlines.

Route ECO
---------

The route ECO of the fourth pass (repair of slew, load, setup and hold,
then a detailed route of the touched nets) was tried first on the
partition's routed database in a scratch folder, with twelve buffers
inserted by hand. The router stopped in pin access with DRT-1231 (``Pin
u_filter.head_seq[552]$_DFF_P_/D does not have access point``) on a net
that the ECO had not touched, in one session or two, and also when the
router ran again on the partition's routed database with nothing changed.
Clearing the wires of every net within 1.5 um of that flop let it run, but
left 1,921 violations after three iterations with the ECO's guides (15
without the ECO). On the top, whose database carries thousands of the
router's violations and whose router alone took 45.8 GB, that stage could
not be trusted to end. So the ECO now repairs setup by threshold-voltage
swaps alone (``repair_timing -sequence vt_swap``), which keep each cell's
outline, pins and wires, and fails if any instance is new, moved or
changed in outline (flow/lib/route_eco.tcl). On the partition with 250 ps
of extra setup uncertainty, it swapped 78 cells and took setup from
-104.4 to -6.5 ps at SS, while hold at FF went from +1.7 to -0.7 ps.

On the top, extraction took about 3 minutes in a session of its own and the
ECO 7 minutes, from ``5_4_eco.log``::

  ECO before slow setup_wns -126.0 setup_tns -35295.5 hold_wns 5.3 hold_tns 0.0
  ECO before fast setup_wns 77.7 setup_tns 0.0 hold_wns -51.6 hold_tns -13164.9
  [INFO RSZ-0094] Found 733 endpoints with setup violations.
      final |       0 |     388 |        0 |      0 |     0 |    +0.0% |   -7.285 |        0.0 |      -14.4 |      2 | _109342_/ENA
  [INFO RSZ-0051] Resized 388 instances: 0 up, 0 up match, 0 down, 388 VT
  ECO after slow setup_wns -7.3 setup_tns -14.4 hold_wns 5.3 hold_tns 0.0
  ECO after fast setup_wns 111.9 setup_tns 0.0 hold_wns -51.6 hold_tns -13164.9

On the extracted routes, setup read -126.0 ps at SS in ``high`` (-77.1 on
the global routes after the balance stage) and hold -51.6 ps at FF (+12.7
on the global routes). 388 swaps to faster cells took setup to -7.3 ps,
two endpoints left at a clock gate's enable, and left hold where it was.
Hold is not repaired on the routed database (see above).

Core clock tree, level by level
-------------------------------

Read on the global routes of ``top-shift-11`` (``5_1_grt.odb``) in a
scratch OpenSTA session at SS, walking the tree from the core test mux's
output to every sink (a partition's clock pin with its view's latency),
with the mux output at 145.1 ps from the source:

==========================================  =============================
from the mux output                         arrival at SS (ps)
==========================================  =============================
every sink (24,184)                         572.2 to 662.8, p50 602.3,
                                            p95 624.6, p99 636.1
sinks over 600 ps                           14,422
column buffer inputs                        415.2 to 574.8, p50 470.3
column buffer input to sink                 43.8 to 230.4, p50 124.4
partition sinks (8)                         597.2 to 629.8
==========================================  =============================

Each sink has 15 to 19 clock cells between it and the mux: the feed
from the mux at the west end to the H-tree's root at x 449 um (four
BUFx12f, 173 to 348 ps from the source on the latest path, about 44 ps a
119 um hop), four or five trunk levels, the column's balance cell and
buffer, then 3 to 8 levels below the column (clock gate, the balance
stage's delay cell, branch and tap). 20,959 of the 24,184 sinks carry one
of the balance stage's delay cells, which lift the early subtrees to the
95th percentile: the level of the whole tree, not a tail, sits at the
limit. The latest 3,225 sinks, those without a balance cell, spread over
many columns (671 under ``core_clk_column_2_0``'s branches, 310 and 206
under clock gates of columns 11_2 and 11_0, and so on). So the next tree
must take stages out of every path: a feed and trunk with fewer, wider
hops (the plan's double-width M6 trunk), and one level fewer below the
column, rather than balance a few late subtrees.

Clock switch rate guard (RTL)
-----------------------------

A RATE reversed in the middle of a switch could open both source gates,
which the free-select proof (formal task anyselect) showed. The switch's
select is now a core register that takes RATE only while CLKSTAT shows
its own selection (rtl/top/rau_clocks.sv). With it, ``make formal``
proves safety and progress with RATE free to change at any time, and
``make formal-bad`` fails the free-select safety proof without the guard
(``enables_exclusive``). The bench run ``ratereverse`` writes RATE twice
and three times within a switch from both rates and, through a bench
probe, forces the switch's input back at 146 points across the switch;
it passes with the guard and fails without it (``both source gates of
the core clock enabled``). ``signoff run --only
lock,design,bench,coverage,mutants`` on the top passes with this RTL
(mutants 76.7% and 75.0% by the design's own bench), and ``--only
crossings`` on its synthesized netlist passes 13 of 13 once the two
entries of the mux name ``u_clocks.select_q``. This RTL (commit 2c98592)
is the new freeze candidate; it is not yet laid out.

Finish and GDS (``top-final-2``)
--------------------------------

The finish stage took 14 min 55 s (7.9 GB) and the GDS 8 min, so the chain
from detailed route to GDS ran 00:13 to 05:20 on the run's clock. The
flow's final report, on its own extraction::

  TIMING high slow setup_wns -0.1 setup_tns -0.1 hold_wns -0.3 hold_tns -0.3
  TIMING high fast setup_wns 178.4 setup_tns 0.0 hold_wns -51.5 hold_tns -13221.5
  CELLS 94616 area 16946.0 um2 slvt 3.4%

Sign-off
--------

The whole ``signoff run`` did not fit in this pass (its drc deck alone took
99 minutes on the first pass), so its checks ran in groups with
``--only``, each with its own ``--out``, from a checkout of commit
8a95dc9. The routed database before the route ECO (``5_3_fillcell``) has
the same wires as the final one, so the checks that read only the wires
and the netlist ran on it first:

==============  ========  ========================================================
check           verdict   figure
==============  ========  ========================================================
equiv           PASS      final database (and ``5_3_fillcell``)
structure       PASS      final database (and ``5_3_fillcell``)
grid            PASS      final database, 7 of 7 (``5_3_fillcell`` fails, since the
                          fill cells get their supplies in the finish stage)
rtl             PASS      ``5_3_fillcell``; 7 of 78,179 compare points on 20,000
                          random cycles
crossings       PASS      ``5_3_fillcell``, 13 of 13
placement       PASS      ``5_3_fillcell``
macros          PASS      ``5_3_fillcell``, 19 of 19
power           PASS      ``5_3_fillcell``, 13 of 13
size            OPEN      64,478 cells of the top's own against 48,000
ir              OPEN      ``5_3_fillcell``: VSS 2.58% (limit 2%) at
                          ``core_clk_memory_13`` (802.3, 151.2 um); VDD 1.55%
routing         OPEN      ``5_3_fillcell``: 4 of 40 items, the router's violations
lvs             OPEN      final GDS: 341 shorts (one VDD to VSS), 1,065 of
                          101,454 nets open
slack           OPEN      final database, from the check's reports before its
                          verdict printed: ``high`` setup -0.1 ps at SS, hold
                          -51.5 ps at FF; ``shift`` hold -31.8 ps at SS
clocks          pending   had not reported when this pass landed
electrical      pending   had not reported when this pass landed
drc             not run
gatesim         not run
==============  ========  ========================================================

The drop on VDD (1.55%) passes for the first time at the top; the first
pass read 5.74%. VSS misses at a clock buffer of the bank row, where the
bank memories' ground pins meet few straps.

Checks of our own
-----------------

On the final databases of both levels (``make check-clock-tree check-slvt
TOP_STAGE=6_final PORT_STAGE=6_final``, ``make scan-shift-top
SCAN_STAGE=6_final``):

==============================  ===========================================  =======
check                           figure                                       verdict
==============================  ===========================================  =======
core clock, flat, from the mux  SS 508.9 to 699.9 ps, skew 191.0;            MISS
                                FF 309.1 to 502.0 ps, skew 192.8
                                (both rates)
core clock, by group at SS      top's own sinks 581.2 to 699.9; partitions
                                508.9 (``u_port0``) to 637.1 (``u_port6``);
                                macros 518.0 to 647.4
lane clocks, flat               SS 212.5 to 247.6 ps, skew 20.3 to 26.2;     PASS
                                FF skew 11.1
SLVT share                      3.4% of the top's cells, 3.3% of the unit    PASS
scan shift, routed netlists     all 20 top chains                            PASS
                                (``make -j3 check-flat-timing``, 9 min 40 s)
flat timing, ``high`` SS        setup -214.7 ps flat (32 endpoints),         MISS
                                -0.1 ps hierarchical; hold -9.5 ps
flat timing, ``high`` FF        hold -58.2 ps flat (1,011 endpoints),        MISS
                                -51.5 ps hierarchical
flat timing, ``shift``          hold -58.2 ps at FF, -24.5 ps at SS          MISS
==============================  ===========================================  =======

Against the first routed pass (554.0 to 1,102.3 ps, skew 548.4 ps at SS)
the core tree's latest sink is 402 ps earlier and its skew a third; the
partitions still arrive in the order of the chain that feeds their clock
pins from the west (``u_port0`` first), and the top's own sinks are the
latest, at the limit of the level analysis above.

Not done in this pass
---------------------

- The drc deck, gatesim and a whole ``signoff run`` with ``--record`` on
  the final database: not run in this pass, for time; runs/signoff.csv
  still has no top figures.
- Hold at FF: the bank memories' write inputs from the partitions miss by
  up to 51.6 ps (TNS -13.2 ns) on the extracted routes, where the global
  routes' estimate had left +12.7 ps; the balance stage's memory pads
  were sized on that estimate. No buffer is added on the routed database
  (see the route ECO above), so the next pass must pad these inputs with
  more margin before detailed route.
- Routing: 7,184 violations in the south strip between x 300 and 600 um
  and at bank 2's upper memory; they also give lvs its shorts and opens.
  Global route had no overflow there, so the next floorplan needs either
  a lower placement density over the release engine, read mux and egress
  or global-route layer adjustments over that area, judged on the
  detailed router's first iterations.
- Core tree: 699.9 ps and 191.0 ps of skew at SS, read flat; fewer stages
  from the mux (see the level analysis), and the partitions' clock pins
  fed from a balanced point rather than a chain from the west.
- The partition's hold at FF is +1.7 ps, below the few ps that flat timing
  reads worse inside a block.
- The rate guard's RTL (2c98592) is not laid out; the next pass starts
  from synthesis on it.
- ``make signoff`` from a clean checkout has not been run or timed.
