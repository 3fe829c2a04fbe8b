Seventh pass: the bank pair channels kept for the macros' pins
=============================================================

The sixth pass's detailed route (``top-route-8``, runs/rau_top_pass6.rst)
still met most of its violations at the bank pairs next to the centre
and in the south strip under them. This pass keeps other logic out of
those channels and carries the grid halo fix (0.9 um, commit f201525) that
the sixth pass's drop analysis called for. It is built in a second build
folder from the RTL freeze candidate (2c98592), with the partition of the
sixth pass.

Where the router works
----------------------

The router's report after iteration 5 of ``top-route-8`` (8,111
violations) puts them in 10 um columns at x 500 to 590 um in the south
strip (3,800), at x 430 to 450 and 540 to 570 um in the bank row (2,300),
and at x 300 to 340 um (1,000). Those are the channels inside the bank
pairs of banks 2, 3 and 4 (x 301 to 311, 427 to 437 and 562 to 572 um)
and the strip below them. Each channel is 10 um wide and faces the pin
edges of both macros of its pair, 534 signal pins on M4.

The same channels held most of the cells that the bank row takes, read
on the sixth pass's databases in a scratch session (cell area in the
channel, fill and taps aside, of about 660 um2 of rows):

======================  ====  =====  =====  =====  =====  =====
channel (um2)           b0    b2     b3     b4     b5     b7
======================  ====  =====  =====  =====  =====  =====
global placement        0     212    272    235    112    0
after the tree step     2     256    321    301    177    0
after the balance       43    307    356    328    211    23
======================  ====  =====  =====  =====  =====  =====

In the three central channels the balance stage's database holds 462
bank read registers, 155 register block flops, 136 read mux halfway
flops, 67 hairpin and 57 release engine flops, 1,243 memory hold delay
cells (HB4xp67) and 1,031 BUFx3. The guides of the global route give
the same picture: M3 in those channels carries 58 to 71% of its tracks
(4 to 20% at the row's ends) and M5 40 to 57%.

Placement (``top-place-20``)
----------------------------

A partial blockage now caps each pair channel at 30% for global
placement (flow/rau_top/place_density.tcl, RAU_PAIR_CHANNEL_DENSITY), so
only the cells that the macros' pins need are placed there. The hold
buffers and delay cells added later still go to the pins.

======================  ====  =====  =====  =====  =====  =====
channel (um2)           b0    b2     b3     b4     b5     b7
======================  ====  =====  =====  =====  =====  =====
global placement        0     57     72     82     44     1
detailed placement      1     84     81     111    78     1
after the tree step     15    94     107    133    93     1
======================  ====  =====  =====  =====  =====  =====

The cells left the channels for the strip's centre columns at x 240 to
280 and 640 to 680 um (19 to 47% and 10 to 18% of the area in 40 x 11 um
bins), while the strip's ends stayed empty. The detailed placement's
repair started from -379 ps in the sixth pass and ended at +0.5 ps here
(+0.1 ps in ``top-place-18``), 10 min 26 s.

Tree step (``top-cts-14``)
--------------------------

On the placement estimate the sinks came slightly later than in the
sixth pass (from the clock source at SS)::

  clock balance tree step before: 24185 sinks, 576.3 to 771.6 ps, p1 596.0, p5 606.2, p50 672.5, p95 713.4, p99 739.6
  clock balance tree step after: 24185 sinks, 639.9 to 769.8 ps, p1 662.3, p5 670.6, p50 694.0, p95 711.9, p99 733.3

The step's setup repair ended at -30.6 ps (-21.6 ps in ``top-cts-12``)
and its hold repair at +15.0 ps with 812 buffers (747). The latest sinks
are the partitions' registers again, ``u_port7`` at 769.8 ps against the
balance target of 692.6 ps at its pin. A first run of the step was
killed by the kernel's out-of-memory handler while the sixth pass's
detailed route peaked at 45 GB beside it; the second ran alone at two
threads in 22 minutes.

Global route (``top-grt-14``, ``top-grt-15``)
---------------------------------------------

The first global route ran beside the sixth pass's detailed route and was
killed by the kernel's out-of-memory handler in its twelfth extra
iteration, when the router's database write took the machine to its
limit. Up to there it had met far less overflow than the sixth pass's
second try (``top-grt-12``), counted in the congestion reports that the
router writes every five extra iterations:

============================  ==============  ==============
congested gcells              ``top-grt-12``  ``top-grt-14``
============================  ==============  ==============
after 5 extra iterations      3,118           1,059
after 10 extra iterations     92              23
============================  ==============  ==============

It was started again (``top-grt-15``) once the detailed route had
ended, and repeated those counts, but it was killed the same way in its
twelfth extra iteration, 42 minutes in, when sign-off's checks of the
sixth pass beside it took the machine to its limit. The global route
needs the machine to itself for about 70 minutes.

Global route, balance and shift step (``top-grt-16``, ``top-bal-13``, ``top-shift-13``)
--------------------------------------------------------------------------------------

With the machine light, the third global route ended without overflow
after 12 extra iterations in 48 min 38 s (6.3 GB), where the sixth
pass's needed 18 and 65 minutes. Its guides give the bank pair channels
of banks 2 to 4 far less wire on the lower layers (share of each layer's
tracks over the channel, from ``route.guide`` in a scratch script):

==========================  =============  =============
channel, M2 / M3 / M4 (%)   ``top-grt-12``  ``top-grt-16``
==========================  =============  =============
bank 2                      26 / 57 / 22   9 / 41 / 14
bank 3                      34 / 68 / 26   11 / 35 / 15
bank 4                      31 / 66 / 25   16 / 42 / 18
==========================  =============  =============

The south strip under those pairs is as full as before (M4 76 to 93%,
M2 65 to 77% at y 40 to 66 um), and M6 over the macros carries 43 to 53%
of its tracks in both passes. Over the whole die the cells of the guide
grid above 90% of their tracks fell from 6,274 to 4,867 on M3, 2,418 to
1,503 on M5 and 12,317 to 11,001 on M6. The wire is 2,748,767 um
(2,810,012 um).

The balance stage took 44 minutes, the shift step 4.5. From their logs::

  clock balance: target 755.0 ps, the p95 of the sinks
  clock balance: 245 delay cells
  slew repair: 551 nets over the slew or load limit, 551 repaired, 0 clock nets left
  memory hold: 1960 bank memory inputs padded with 2437 delay cells
  [INFO RSZ-0046] Found 870 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 695 hold buffers.
  clock balance after: 24185 sinks, 693.1 to 791.9 ps, p1 701.3, p5 715.8, p50 740.1, p95 755.2, p99 767.0
  TIMING high slow setup_wns -60.3 setup_tns -1884.4 hold_wns 30.7 hold_tns 0.0
  TIMING high fast setup_wns 134.8 setup_tns 0.0 hold_wns 11.5 hold_tns 0.0
  CELLS 94145 area 16951.0 um2 slvt 3.6%
  shift step after: slow hold 31.7 ps, 0 endpoints below 0
  shift step after: fast hold 15.0 ps, 0 endpoints below 0

==================================  ==============  ==============
on the global routes at SS          ``top-bal-12``  ``top-bal-13``
==================================  ==============  ==============
sinks from the source, p50 (ps)     717.7           740.1
sinks from the source, p95 (ps)     733.5           755.2
sinks from the source, latest (ps)  802.6           791.9
setup in ``high`` (ps)              -47.8           -60.3
hold at FF (ps)                     +7.9            +11.5
hold buffers of the stage           90              695
cells                               92,982          94,145
==================================  ==============  ==============

The stage's hold repair found 870 endpoints under its margin and put
695 buffers in, against 90 in the sixth pass; where they went was not
read before the detailed route started.

Detailed route (``top-route-9``)
--------------------------------

The detailed route now runs in two stages (commit f67144d): the flow's
own to iteration 4, kept as ``5_2_route_first.odb``, and a continuation
on its wires (flow/lib/route_more.tcl) to iteration 6. On the partition
a continuation from the first route's iteration 1 (723 violations)
reached 24 after four more iterations, as one run of the flow does after
three, so a split costs about one iteration.

The first stage ran at 10 threads in 2 h 25 min with a peak of 44.8 GB
and met fewer violations than the sixth pass at every iteration:

==========================  ==============  ==============
violations after iteration  ``top-route-8``  ``top-route-9``
==========================  ==============  ==============
0                           114,311         104,508
1                           42,635          38,230
2                           38,631          33,498
3                           12,662          10,021
4                           9,446           6,388
==========================  ==============  ==============

They now lie elsewhere (50 um bins of the router's report; 1,614 in one
spot):

- 1,614 in the rows just above bank 2's upper macro (x 311 to 329 um,
  y 150.2 to 153 um), shorts and end-of-line keep-outs on M2 and M4.
  The sixth pass had none above the bank row. The cells there are the
  register block's drop counters (``u_regs.drop_count``) and their
  logic, and hold buffers that drive the memory pads in the channel
  beside it, which the channel cap moved out of the channel. The area
  holds 72 um2 of cells in 300 um2 (x 305 to 335, y 148 to 158 um), so
  it is not full: the rows right above the macro's top edge, whose
  obstruction covers M1 to M4 below them, take the wires of both.
- 1,038 at the bank 4 pair (x 550 to 600 um, y 100 to 150 um) and 254
  beside it, 638 in the south strip at x 250 to 300 um, and 3,000 more
  spread over the strip under banks 2 to 4.
- By kind: shorts on M2 801, M6 666 and M4 625; end-of-line keep-outs
  on M4 776 and M2 639.

Picture after the first stage: runs/rau_top_route9.png.

Hold ECO between the two routes
-------------------------------

The hold ECO's edit (flow/lib/hold_eco_edit.tcl, from
runs/route_hold_eco.rst) now runs on the first route's extraction and
leaves the changed nets to the continuation, so the top needs no extra
detailed route for it. On that extraction hold at FF was -12.2 ps, and
the count of endpoints under a margin rose steeply above 12 ps, since
the global route's repair left its endpoints just above its own 15 ps:

==========  ===  ===  ===  ===  ===  =====  =====
under (ps)  0    3    6    9    12   15     18
==========  ===  ===  ===  ===  ===  =====  =====
endpoints   44   91   188  315  542  1,243  7,214
==========  ===  ===  ===  ===  ===  =====  =====

A first run at 18 ps was stopped once it reported 7,214 endpoints; the
margin is 10 ps. The edit then stopped twice on endpoints that it could
not pad (runs/route_hold_eco.rst), and now names and leaves them. Its
third run (``top-hold-1``, 4 threads, about 12 minutes with the
extraction) wrote ``5_2_route_hold.odb``::

  HOLD ECO before fast setup_wns 95.4 setup_tns 0.0 hold_wns -12.2 hold_tns -143.7
  HOLD ECO 367 endpoints under 10.0 ps of hold slack
  HOLD ECO 431 delay cells at 414 endpoints in 8 passes
  HOLD ECO left at eg_data[443]$_DFF_P_/D: setup slack 18.4 ps
  HOLD ECO left at u_egress.g_lane[1].u_lane.g_stage[5].row_data[221]$_DFF_P_/D: hold 9.9 ps after the last pass
  HOLD ECO new cells legalized, largest move 10.84 um
  HOLD ECO 793 nets changed, 362 wires destroyed

Six egress output registers (``eg_data``, 18.4 to 25.6 ps of setup at
SS) and one egress staging register are left. The continuation stage,
which routes the 793 changed nets with the first stage's violations,
has not run; ``make gds-top`` starts there.

Route continuation (``top-route-10``)
-------------------------------------

The continuation (``make gds-top FLOW_CORES=10``, from
``5_2_route_hold.odb``) ran in three rounds. Its first attempt stopped
in iteration 0 with the router's pin access error on a pin that the
hold edit had not touched::

  [ERROR DRT-1231] Pin u_egress.g_lane\[0\].u_lane.g_stage\[3\].row_data\[244\]$_DFF_P_/D does not have access point

The script's handler then failed to find the instance, since it looked
the name up with its escapes removed while the database keeps them; it
now tries the name as printed first (commit b5a79f5). Round 1 reached
the same pin 22 minutes in and destroyed its net's wires; round 2 ended
iteration 1 and stopped at 10% of iteration 2 on another egress register
(``u_egress.g_lane[1].u_lane.g_stage[10].row_data[183]``, pin SE), which
no new cell stands next to; round 3, the last that make allows, ran to
the end. Each round starts again from iteration 0, so the two stops cost
about 70 minutes. Round 3 took 1 h 24 min at 10 threads with a peak of
42.0 GB:

==========================  ==============
violations after iteration  ``top-route-10``
==========================  ==============
0                           7,469
1                           6,544
2                           6,500
3                           5,418
4                           4,935
5                           4,279
6                           4,013
==========================  ==============

Iterations 0 and 1 take about 20 minutes each, since they rip up every
region, and iterations 2 to 6 two to twelve. The sixth pass left 4,786
after ten iterations in one run. By kind: shorts on M6 647, M2 517 and
M4 422; end-of-line keep-outs on M4 378, M2 315 and M6 276. By place
(50 um bins of the router's report):

- 1,435 in the rows above bank 2's upper macro (x 310 to 330 um, y 150 to
  154 um), against 1,471 there after the first stage: the continuation
  removed almost none of them.
- 1,029 at the bank 4 pair (x 550 to 600 um, y 100 to 150 um), 254 and
  276 beside it in the bank row and the strip, 344 in the south strip
  at x 250 to 300 um.

Hot spot above bank 2
---------------------

The spot was read on the continuation's database and the router's report
in scratch sessions; its cause is not yet found. What was seen:

- It spans the upper macro's width (x 311 to 329 um) and the first 14
  rows above its top edge (150.19 um), with peaks every 4 um in x
  (x 312, 316, 320 and 324 hold 193, 143, 173 and 177 violations against
  31 to 90 at the other micrometres). 71 of them involve VDD or VSS and
  22 the macro itself; the rest are spread over many nets (the most
  frequent signal net takes part in 39).
- A 24 x 5 um box there holds 32 um2 of cells (27%) with 427 signal
  nets: 21 of the register block's drop counter flops and their logic,
  30 placement buffers, the memory clock buffers ``core_clk_memory`` and
  ``core_clk_tap``, and 64 delay cells (HB4xp67) that drive the memory
  pads in the pair's channel (x 309 um, y 118 to 136 um).
- The global route's guides give the same rows above banks 3 and 8 as
  much wire (M2 12.4 and 11.5, M4 10.1 and 9.0 guides per gcell against
  12.2 and 9.9 above bank 2), and those rows have few violations (12
  above bank 3, none above bank 8).
- The pair channels hold 18 to 43 um2 of memory pads and 0 to 14 um2 of
  hold buffers each; bank 2's (38 and 5 um2) is not the fullest.

- The supply wires and vias in those rows (x 310 to 330 um, y 149 to
  155 um of the final database) are of the same kinds and counts as
  above banks 3 and 8: rails on M1 and M2, their via stacks to the M5
  straps (21 to 33 per net), and the straps above. The grid does not
  explain the spot either.

The 4 um period and the nets involved are the leads left for the next
pass; a placement density cap on those rows was not tried.

Route ECO and finish (``top-eco-4``, ``top-final-5``)
-----------------------------------------------------

The route ECO swapped 421 cells to faster threshold voltages on a fresh
copy of the routed database and checked that every net kept its
wire::

  ECO before slow setup_wns -97.6 setup_tns -10393.1 hold_wns 33.0 hold_tns 0.0
  ECO before fast setup_wns 94.3 setup_tns 0.0 hold_wns 6.7 hold_tns 0.0
  ECO after slow setup_wns -18.9 setup_tns -20.5 hold_wns 33.0 hold_tns 0.0
  route ECO: 421 cells swapped on the routed copy
  route ECO: every signal net has its wire

The flow's final report, on the finished database's own extraction,
reads ``TIMING high slow setup_wns -1.6 setup_tns -1.6`` and
``TIMING high fast ... hold_wns 6.7``. Hold at FF is positive for the
first time on a routed top: the hold edit between the two route stages
took it from -12.2 ps to +6.7 ps. The stages after the continuation
(fill, extraction, ECO, finish and GDS) took 38 minutes. Picture:
runs/rau_top_route10.png.

Sign-off on ``top-final-5``
---------------------------

Sign-off ran in groups with ``--only``, each with its own ``--out``
and memory group, and without ``--record``:

- placement, grid and macros pass (grid and macros in a second run,
  since the first, in an 8 GB group beside the others, was killed for
  memory in the VSS connection check).
- lvs: 180 shorts, one of them VDD to VSS, and no open net (sixth pass
  239 shorts). 9 minutes.
- timing: the reports of every mode and corner but shift at FF had been
  written when the figures below were taken, 40 minutes in; the
  group's verdict had not printed (its shift sessions run for about an
  hour each)::

    mode   corner  worst setup (ns)  worst hold (ns)  pins over the slew limit
    high   SS      -0.0016           0.0292           697
    high   TT      0.0741            0.0202           227
    high   FF      0.1075            0.0067           177
    low    SS      0.1052            0.0287           697
    low    FF      0.3738            0.0067           177
    shift  SS      0.4446            0.0330           697

  The one setup miss is a clock gating check, from
  ``u_release.hairpin_data[25]`` to the enable of the egress main clock
  gate (``_109494_``). No capacitance item fails. The slew misses are
  bank read registers' D and SI pins (153), egress lanes (65), the
  release engine's head slots (42), the read mux halves (23) and the
  scan enable tree's upper levels (25 pins at 0.4 to 0.8 ns). The worst,
  5.4 ns, is at ``bank_rd_data[2518]``'s SI, which the port
  ``scan_in[18]`` drives directly from the west edge, 712 um away; the
  chains of ``scan_in[16]`` and ``scan_in[17]`` start 430 um out
  (1.0 and 1.3 ns).
- ir: the VSS drop analysis was killed for memory in the 8 GB group;
  run again alone in a 21 GB group, both rails pass for the first time::

    pass drop/VDD: 1.2973 % (at most 2), 9.08 mV at core_clk_memory_5 (382.428, 128.79)
    pass drop/VSS: 1.458 % (at most 2), 10.2 mV at u_seq.u_win0.u_mem (463.612, 80.112)

  The sixth pass read VSS 2.56% at ``core_clk_memory_13`` in the first
  row above the bank row, whose ground rail had no vias to M5; with the
  memory grid's halo at 0.9 um that row has them, and the worst VSS
  point moves to a window macro. With the partition's 0.64% the sum on
  VSS is 2.10%, under the 3% of the specification. The pending row is
  removed.
- drc (68 minutes, alone in a 16 GB group) drew 396 of the die's 1,980
  windows and found 350 markers in 11 rules that stock blocks do not
  break: 86 M4 bends, 90 and 60 M4 spacing, 43 V5 and 21 V4 spacing, 22
  and 4 M6 spacing, 18 M5 spacing, 2 each of M7 spacing, V3 width and
  V6 spacing. Most lie at x 290 to 298 um, y 40 to 47 um in the south
  strip under bank 2, and at x 551 to 561 um under bank 4, where the
  router left violations; no drawn window fell on the spot above bank 2.
- The routing check, run alone in a 21 GB group (20.4 GB at its peak),
  had not finished when this pass landed, 25 minutes in. The function
  and logic groups (bench, coverage, mutants, gatesim, equiv, rtl,
  structure, crossings) were not run on this pass.

Own checks on ``top-final-5``
-----------------------------

================================  ===============================  ===============================
check                             ``top-final-5``                  sixth pass
================================  ===============================  ===============================
core tree from the mux, SS        536.5 to 681.0 ps, skew 144.5    572.5 to 706.6 ps, skew 134.1
core tree from the mux, FF        380.9 to 507.3 ps, skew 126.4    401.5 to 519.6 ps, skew 118.1
lane trees, SS                    212.4 to 246.8 ps, skew <= 21.5  212.7 to 249.0 ps, skew <= 29.5
flat setup, ``high``, SS          -123.4 ps (30 endpoints)         -129.8 ps (``top-final-3``)
flat hold, FF                     +1.6 ps                          -24.0 ps (``top-final-3``)
SLVT share, top / unit            4.0% / 3.5%                      3.9% / 3.5%
rate switch, shortest low phase   421.3 ps SS, 407.2 ps FF         418.1 ps SS, 410.4 ps FF
================================  ===============================  ===============================

Flat setup misses on top registers into the partitions' inputs
(``fr_slot[3]`` to ``u_port0/u_alloc.fr_slot_q[3]``, ``hd_seq`` to
``u_port7/u_filter.hd_seq_q``) and on ``bank_arr_out_desc`` registers;
the same check read hierarchically gives -1.6 ps, as sign-off does.
Every other mode, corner and clock passes flat. The switch's steady-state
low phase is its shortest pulse at both corners, so the tree's
duty-cycle distortion still sets it.

The rate switch script stopped at first on this netlist::

  SWITCH FAIL: extract: hold46573/A depends on bank_bw_data[2062]$_DFF_P_/QN, outside the clock unit

A clock unit register's scan input now comes through a hold buffer, so
the script's backward trace went past it into the data path. The
script now cuts a clock unit register's SI at its own pin, as it
already tied such inputs low; the switch then ran to its verdict above.

Slew fixes for the next pass
----------------------------

Two changes aim at the slew misses; both were tried on this pass's
databases in scratch build folders, and neither has reached a routed
top.

The flow's modes hold the scan inputs at 0 by case analysis, so
``buffer_ports`` passes them over, and the resizer sees a constant net.
Where a chain starts far out, the port drives its first flop directly:
``scan_in[16]`` to ``scan_in[18]`` run 430 to 712 um from the west edge.
The placement stage now gives each scan input a port buffer and
repeaters every 100 um, the way the scan enable tree repeats its
branches (flow/lib/scan_enable.tcl). A port buffer alone (``scan-trial-1``,
placement stages 3_1 to 3_3 on the seventh pass's floorplan) left the
wire unrepeated, also with the case analysis lifted for the resizer;
with repeaters (``scan-trial-2``) the placement log reads::

  scan enable: 24518 loads, 5 levels, 1168 buffers, 21 repeaters
  scan inputs: 20 port buffers, 114 repeaters in all

and the chain of ``scan_in[18]`` reaches ``bank_rd_data[2518]`` through
nine buffers. The scan enable tree is unchanged.

The hold edit between the two route stages now first repairs the nets
over the slew or load limit on the first route's extraction, with every
other signal net held, as the balance stage does on the global routes
(flow/lib/violators.tcl), and legalizes the new and resized cells with
the delay cells. Its first trial (``slew-trial-1``) stopped in
legalization, since resized cells stayed locked and overlapped their
neighbours; with them freed (``slew-trial-2``, on ``top-route-9``'s
database and extraction)::

  HOLD ECO slew: 426 nets over the slew or load limit (1 clock nets left), 415 buffers, 15 resized, 94 nets over after
  HOLD ECO 367 endpoints under 10.0 ps of hold slack
  HOLD ECO new cells legalized, largest move 27.94 um
  HOLD ECO 1655 nets changed, 807 wires destroyed

The hold edit's own padding was as before (433 delay cells at 414
endpoints; the log line that reads 848 counted the slew buffers too, and
now counts the delay cells alone), and only one endpoint was left where
the seventh pass left seven. The 94 nets left are the scan inputs, which
the placement change covers, the scan enable tree's upper levels, and
some bank read and egress nets whose new buffers still see slow inputs.
The trial's session ended with an error after writing its database and
state, because its script was edited while it ran. A third trial of the
script as committed (``slew-trial-3``, with the repair shared with the
balance stage) gave the same figures and ended cleanly in about 9
minutes. The continuation would route 1,655 changed nets where the
seventh pass routed 793.

The next pass started from placement in a build folder of its own
(``top-place-21``): the detailed placement's repair ended at +0.4 ps
(+0.5 ps in ``top-place-20``). Its tree step (``top-cts-15``) ended
with setup at -58.2 ps and 1,193 hold buffers, against -30.6 ps and 812
in the seventh pass (``top-cts-14``), with the sinks at 639.4 to
778.1 ps from the source (639.9 to 769.8 ps); why its repair did worse
was not read. Global route is its next stage.

