Sixth pass: the new RTL, a spread south strip and a subtree-balanced tree
=========================================================================

The clock switch's rate guard changed the top's RTL (commit 2c98592), so
the top was rebuilt from synthesis. The fifth pass had shown three causes
to remove before the next detailed route: the placement packed the south
strip's centre, the core tree was too slow and too wide, and hold at the
bank memories' inputs was padded on estimates that the extracted routes
missed by 64 ps. The partition and its views are those of the fifth pass.

Placement (``top-place-18``)
----------------------------

The fifth pass's router left 6,600 of its 7,184 violations in the south
strip between x 300 and 600 um, most in the five rows under the bank row
(y 55 to 67 um), where every wire from the strip to the bank row turns
into the channels between the macros. Read from its global-route database
in 20 x 5 um bins, the cells covered 50 to 70% of the area in x 260 to
620 um and 40 to 60% in the band under the macros, while the strip's ends
(x 0 to 240 and 640 to 940 um) were all but empty.

Two partial blockages now cap the placer there (flow/rau_top/
place_density.tcl): 80% over x 260 to 620 um of the strip and 55% over the
band under the macros, in place of the two small areas of the second
pass. After global placement the centre reads 40 to 48% and the band 25 to
30%; the cells moved out to x 240 to 260 and 620 to 640 um, which read 50
to 59%. The bank row holds 2,424 um2 of cells against 2,457 before, so the
caps did not push cells into its channels. Setup on ideal clocks after
the detailed placement's repair: +0.1 ps at SS (19 buffers removed, 10
added, 175 cells resized). Global placement took 11 min 15 s.

Clock tree, first version (``top-cts-11``, not routed)
------------------------------------------------------

This version hung each partition clock pin on the trunk node nearest to
it (one level above the columns), put a BUFx24 behind each wide clock
gate, spaced the repeaters 150 um apart, and lined the columns up by
their latest sink. Read on the placement estimate from the mux output at
SS, the sinks came 483 to 640 ps (p50 597, p95 626), and the tree step
ended badly:

- The column balance delays a whole column, which left subtrees inside a
  column apart. A slot memory on a column with five delay cells was
  clocked 232 ps after its partner memory on a column with two, and the
  tree step's setup repair ran 25 minutes to -135.7 ps (47 of the 273
  failing endpoints at that memory's write data) with 5,946 hold buffers.
- At 150 um the clock net repair found 15 clock nets too long and put 23
  buffers into them, nine in the core tree.
- The read mux's west gate stood at the mean of its registers, 175 um
  from its farthest branch, whose registers were the latest of the tree.

Its global route was stopped in its twelfth extra iteration (156
overflowing edges after ten, 4,650 after five), as the next version
replaced it.

Clock tree, second version (``top-cts-12``)
-------------------------------------------

The subtree balance of the global-route stage now runs in the tree step
too, on the placement estimate (flow/lib/tree_balance.tcl), the wide
gates stand at the middle of their registers' bounding box, and the
repeaters are 125 um apart again. On the same placement, from the tree
step's log (from the clock source; the mux output is 136.8 ps after it)::

  clock balance tree step before: 24185 sinks, 564.1 to 777.2 ps, p1 591.7, p5 599.2, p50 668.5, p95 697.4, p99 732.2
  clock balance: target 697.4 ps, the p95 of the sinks
  clock balance: 476 delay cells
  clock balance tree step after: 24185 sinks, 644.0 to 777.2 ps, p1 651.6, p5 660.2, p50 681.4, p95 697.4, p99 729.8

The step took 12 minutes, ended setup at -21.6 ps and added 747 hold
buffers. Read from the mux output on the placement estimate:

================================  ============  ============
from the mux output at SS (ps)    top-cts-11    top-cts-12
================================  ============  ============
top sinks, earliest               483           508
top sinks, p50                    597           545
top sinks, p95                    626           561
top sinks, latest                 640           623
partition registers (pin + view)  585 to 628    569 to 640
column buffer inputs, p50         483           408
================================  ============  ============

The latest top sinks are bank read registers under a wide gate (623 ps),
and the latest partition is ``u_port7`` (640 ps), whose clock pin at
x 924 um lies 232 um east of the last trunk node. The partition's own
tree takes 105 to 159 ps of that, against the plan's 100 ps.

The tree step ran at 4 threads in a scratch folder with the committed
scripts of c7907d3 (comments aside), and its database was taken over into
the build folder; ``make`` at 8 threads runs the same step.

Trials on the same placement that were not kept:

- Columns over the memory taps and partition pins as well as the
  branches: every column then took the far ends' path length, and the
  sinks' p95 came 70 ps later (767.3 against 697.4 ps from the source) and
  the latest 48 ps later.
- No branch level, column buffers driving taps and gates directly (30 fF
  a column buffer): the column balance's target rose from 770.0 to
  891.9 ps from the source.

Shift step (``top-shift-12``)
-----------------------------

The shift step on ``top-bal-12`` stopped the session with a floating
point exception in the detailed placer's macro check
(``dpl::Opendp::pointOffMacro``) at the first delay cell it inserted,
after it had removed cells from the lane 4 chain. Unlike the balance
stage, it inserted cells without a first legalization to set up the
placer's grid. It now legalizes first (commit 0e0e4a6), and run again on
the same database it added the lane 5 chain's delay cell and ended in
4 minutes. From ``5_1_shift.log``::

  shift step before: slow hold -378.8 ps, 4 endpoints below 0
  shift step before: fast hold -65.2 ps, 4 endpoints below 0
  shift balance: lane5 1 delay cells added, 3 removed, 736.3 ps (810.4 before) against 715.5 ps
  [INFO RSZ-0032] Inserted 32 hold buffers.
  shift step after: slow hold 22.5 ps, 0 endpoints below 0
  shift step after: fast hold 15.0 ps, 0 endpoints below 0

This database (``5_1_grt.odb``) is the one that the detailed route
starts from.

Detailed route (``top-route-7``, stopped)
-----------------------------------------

``make route-top FLOW_CORES=10`` started the detailed route on it at the
end of the session. Iteration 0 took 38 min 31 s (42.5 GB at its peak)
and was stopped early in iteration 1, so that the pass could land. The
counts that the router printed during iteration 0, against the fifth
pass's at the same points (``top-route-6``):

===========  ===============  ===============
iteration 0  ``top-route-6``  ``top-route-7``
===========  ===============  ===============
10%          4,792            4,947
20%          37,123           32,797
30%          37,898           33,892
40%          42,082           39,052
50%          71,508           66,639
60%          74,818           70,252
70%          90,007           84,076
80%          90,150           84,491
90%          92,750           86,831
100%         105,966          98,864
after it     122,001          114,311
===========  ===============  ===============

The spread placement takes only about 6% off the violations that the
first iteration meets, and the jumps still come between 40 and 50% and
between 60 and 70% of the die's workers, so the router still finds the
same places hard while its global route shows no overflow. Whether the
later iterations clear them faster than the fifth pass's (52,582 after
iteration 1, 7,184 after 10) is not known. The database
``5_1_grt.odb`` stays in the build folder, and ``make gds-top`` starts
the detailed route from it again.

Detailed route (``top-route-8``)
--------------------------------

The next session started ``make gds-top FLOW_CORES=10`` from the same
``5_1_grt.odb``, with the build folder kept, so the flow went straight
to the detailed route. Its iteration 0 repeated ``top-route-7`` exactly
(114,311 violations), and the stage ran to its cap in 3 h 54 min 44 s
(779% of a core, 46.1 GB at its peak), 32 minutes less than the fifth
pass's:

=========  ==================  ==================
iteration  ``top-route-6``     ``top-route-8``
=========  ==================  ==================
0          122,001             114,311 (39 min)
1          52,582              42,635 (39 min)
2          46,128              38,631 (27 min)
3          19,718              12,662 (23 min)
4          14,921              9,446 (15 min)
5          12,904              8,111 (13 min)
6          11,869              7,288 (12 min)
7          10,957              6,529 (10 min)
8          10,133              6,071 (17 min)
9          9,038               5,590 (13 min)
10         7,184               4,786 (21 min)
=========  ==================  ==================

From ``5_2_route.log``, the violations left::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    107      0     49      0    248      0     51      0
  EOL                  0     83      0     52      0     95      0     45      0     57      0      5
  Metal Spacing        0     78      0    101      0    156      0     46      0     93      0      5
  Short                0    380     28    155      4    260      1     48      5   1039      2      8
  eolKeepOut           0    306      0    189      0    447      0    204      0    393      0     15

In 10 um columns they lie at x 540 to 570 um in the bank row (1,320), at
x 500 to 590 um in the strip below it (1,750), at x 430 to 450 um in the
bank row (940), and
at x 300 to 350 um (400). Those are bank 4's and bank 3's pairs and bank
2's channel, and the strip under them. The 1,039 shorts on M6 lie over
bank 4's lower macro and bank 3's upper one (y 100 to 140 um), where
M6 is the only east-west layer. Of the named nets, the bank write data
(``bank_bw_data``) and the read data of bank 2 to 5 and of the slot and
window macros meet most of them. The spread south strip shifted the
violations, but the central bank pairs' channels and the M6 over their
macros still hold them (the seventh pass takes the channels up).

Route ECO and finish (``top-eco-2``, ``top-final-3``)
-----------------------------------------------------

The route ECO swapped the threshold voltage of 425 cells on the
extracted routes (``5_4_eco.log``)::

  ECO before slow setup_wns -97.1 setup_tns -11051.0 hold_wns 19.5 hold_tns 0.0
  ECO before fast setup_wns 104.1 setup_tns 0.0 hold_wns -24.1 hold_tns -305.3
  ECO after slow setup_wns -10.2 setup_tns -22.0 hold_wns 19.5 hold_tns 0.0
  ECO after fast setup_wns 132.3 setup_tns 0.0 hold_wns -24.1 hold_tns -321.0

and the flow's final report on the finished database (``6_report.log``)::

  TIMING high slow setup_wns 3.2 setup_tns 0.0 hold_wns -5.2 hold_tns -5.2
  TIMING high fast setup_wns 177.2 setup_tns 0.0 hold_wns -24.0 hold_tns -460.9
  CELLS 93005 area 16843.7 um2 slvt 3.9%

From the detailed route's end to GDS took 45 minutes (extraction, ECO,
finish, GDS merge).

The ECO lost wires (``top-eco-3``, ``top-final-4``)
---------------------------------------------------

Sign-off's lvs, run alone on ``top-final-3``'s GDS in the next session,
found 241 shorts and 1,147 of 99,843 nets open, each open at a cell's M1
pin that "does not reach" the rest of its net. None of the opens lay near
a violation of the router's report. In the finished database those nets
had no wire at all, while in the filled database before the ECO every
signal net had one: the ECO starts the global router's incremental mode,
since a swap without it crashes in the router's callback (signal 11 in
``GlobalRouter::addDirtyNet``, seen on the partition and the top), and
that callback drops the detailed wire of each net that a swap touches.
The 1,147 nets are those of the 425 swapped cells. The fifth pass's
1,065 opens (``top-final-2``), whose ECO ran the same script, are likely
of the same cause; its database was not read again.

The ECO now makes its swaps again on a fresh copy of the routed
database, which has no callbacks, and stops if any signal net has no
wire (commit 9a7a62c). The guard fails on ``top-final-3``'s ECO database
(1,147 nets) and passes on the filled database before it. Rerun on the
sixth pass's filled database and its extraction, with the stages before
it untouched (``top-eco-3``; then the finish and GDS, ``top-final-4``),
it swapped the same 425 cells::

  route ECO: 425 cells swapped on the routed copy
  route ECO: every signal net has its wire
  TIMING high slow setup_wns -10.1 setup_tns -22.0 hold_wns 19.5 hold_tns 0.0
  TIMING high fast setup_wns 132.3 setup_tns 0.0 hold_wns -24.1 hold_tns -321.0

The flow's final report on ``top-final-3`` had read +3.2 ps and -5.2 ps
at SS, since the open nets carried no parasitics; with every wire in
place setup at SS is -10.1 ps, as the ECO itself computed. Sign-off's
timing reports on ``top-final-3`` quoted above, and the own checks
below that read its database (flat timing, tree insertion, rate switch),
share that fault and are not figures of a routed top.

Sign-off on the routed top
--------------------------

Sign-off ran in groups with ``--only`` and ``--record`` on the final
database (``top-final-3``):

- lock, design, bench (25 of 25 runs), coverage (lines 99.5%, branches
  98.8% by the design's own bench alone), mutants (76.7% and 75.0% by the
  bench alone, survivors 21 and 22 as before) pass, run on the
  synthesized netlist before the route ended; size is open (64,502
  cells against 48,000).
- structure, equiv, crossings (13 of 13), gatesim (22 of 22, on the
  synthesized and the final netlist) and rtl pass.
- grid, placement, power and macros pass; ir is open at VSS 2.56%
  (17.9 mV at ``core_clk_memory_13``, 802.3 and 151.2 um, the row above
  the bank row whose ground rail lacks its vias) with VDD at 1.56%.
- The timing group's reports, read before its verdict printed (its
  ``shift`` sessions were still running when this pass landed)::

    mode   corner  worst setup (ns)  worst hold (ns)
    high   SS      0.001539          -0.005161
    high   TT      0.115041          -0.017995
    high   FF      0.177215          -0.023966
    low    SS      0.383665          -0.005161
    low    FF      0.557665          -0.023966
    shift  SS      0.390444          (not yet written)

  Five endpoints miss hold at FF, all between registers of the top's own
  logic: ``u_regs.drop_read[6]`` to ``drop_count[855]`` (-24.0 ps), two
  bank read registers to the read mux's halfway registers (-23.9 and
  -16.9 ps) and two of the release engine's ``cand_onehot_q`` to
  ``r_onehot`` (-16.5 and -16.2 ps). The bank memories' inputs, which
  missed by 51.5 ps in the fifth pass, pass with their 60 ps pads. The
  slew report lists 652 pins over the limit at SS and 107 at FF, mostly
  on the scan enable tree and scan inputs (worst 4.40 ns at a bank read
  register's SI) and the bank clock gates' SE pins; the capacitance and
  skew reports list none.
- lvs was killed by the kernel for memory (its process held 14.8 GB)
  while the timing and layout groups ran beside it, and was not run
  again; drc was not run.

Our own checks on the routed levels:

- ``make check-clock-tree``: the core tree 572.5 to 706.6 ps from the mux
  at SS, skew 134.1 ps, and 401.5 to 519.6 ps at FF, skew 118.1 ps, in
  both rates (MISS; fifth pass 508.9 to 699.9 and 191.0 ps). The latest
  sinks are the registers of ``u_port7`` (656.1 to 706.6 ps), ``u_port6``
  and ``u_port4``, whose pins the trunk reaches last; the top's own sinks
  lie at 574.7 to 699.1 ps. The lane trees pass (212.7 to 249.0 ps, skew
  at most 29.5 ps at SS).
- ``make check-flat-timing``: ``high`` setup -129.8 ps at SS on 9
  endpoints (worst at ``u_port0/u_filter.hd_seq_q[9]``) against +3.2 ps
  read hierarchically by the same check; hold -24.0 ps at FF on 72
  endpoints, as hierarchical; ``shift`` hold -24.0 ps at FF and -5.2 ps
  at SS.
- ``make check-slvt``: 3.9% of the top's 93,005 cells, 3.5% over the
  unit (PASS).
- ``make scan-shift-top SCAN_STAGE=6_final``: all 20 chains load and
  unload without error (SCAN SHIFT PASS).
- ``make xprop SCAN_STAGE=6_final``: XPROP PASS on the synthesized and the
  routed netlist.
- ``make switch``: its first run stopped in extraction at
  ``u_clocks.select_q``'s scan input, which the chain feeds from a bank
  write data register outside the clock unit (the rate guard's select
  register of 2c98592 is a scan flop). The script now ties such scan
  inputs low, since the switch runs hold ``scan_en`` at 0, and its
  planted bad case still fails (``make switch-bad``). With SDF the
  shortest low phase is 418.1 ps at SS and 410.4 ps at FF in both
  directions (MISS against 470 ps; 350.1 and 357.5 ps on the first
  routed top), the same in steady state as across the switch, and the
  switch's source-side registers see 458.9 and 468.5 ps.

Seventh pass: the grid halo (``top-place-19`` to ``top-grt-13``)
----------------------------------------------------------------

With the grid halo change (commit f201525) the top was rebuilt from
synthesis in a second build folder while the sixth pass's balance stage
ran: placement (setup +0.1 ps, 81,094 cells) and the tree step (setup
-22.7 ps, 831 hold buffers, 88,542 cells after it) came out as in the
sixth pass::

  clock balance tree step after: 24185 sinks, 634.4 to 773.8 ps, p1 648.7, p5 653.0, p50 674.5, p95 687.9, p99 728.9

Its global route ran with the extra iterations capped at 15 (commit
9e7258c), since the sixth pass's eighteenth had taken 17 minutes. It
left 13 overflowing edges and, after layer assignment, 5,995 units of
overflow on M4 to M7 (2,616 on M7, 2,254 on M6), and the flow's
incremental route after power recovery failed the stage (GRT-0116),
since that route takes no ``-allow_congestion``. The cap was reverted
(30 again), and so was the halo change, so that the sixth pass's
database stays the one that ``make`` continues from; the halo comes back
with the next rebuild from the floorplan.

The partition's own tree
------------------------

The partition's routed tree (``port-final-9``, its extracted routes read
stage by stage at SS in a scratch session) takes the register clock pins
116.1 to 171.1 ps after the ``cclk`` port (p50 152.7), of which the wire
from the port to the root takes 12.3 ps, against the plan's 100 ps and
20 ps (the project's clock check gave 105.5 to 159.4 ps for
``port-final-8``). Registers behind a clock gate pass four cells (root,
branch, gate, tap) and come 148 to 171 ps, the others three and come 116
to 155 ps. The root, one BUFx16f at the middle of its loads, drives every
branch and wide gate across the 111 um block, and its net alone takes 40
to 56 ps; a gate's tap stands at its registers' centre, up to 38 um from
the gate, and that hop takes about 40 ps. Since the partitions' registers
are among the latest sinks of the whole tree, these two hops are the
next place to take time out of it.

Global route (``top-grt-12``)
-----------------------------

A first try stopped in its twentieth extra iteration with 42 edges left,
two of them with a usage of 200 against room for 24: a net of the lane
clock latency buffers, which the tree builder stacks at the north edge
between two partitions, carried the tree's non-default rule (commit
12864c2 takes the rules off every net before global route). The second
try ended with no overflow after 18 extra iterations, in 65 minutes
(6.4 GB); its eighteenth iteration alone took about 17 minutes, after
two edges were left at the fifteenth::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             4146436        879456           21.21%             0 /  0 /  0
  M4             3939881        956528           24.28%             0 /  0 /  0
  M6             3401469       1216581           35.77%             0 /  0 /  0
  M7             3458764        198998            5.75%             0 /  0 /  0
  Total         24139044       4402753           18.24%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 2810012 um

The wire is 2.5% longer than the fourth pass's 2,741,587 um
(``top-grt-11``), since the south strip's cells spread. On these routes,
before the balance stage, the core tree's sinks arrive (from the clock
source at SS)::

  clock balance before: 24185 sinks, 661.5 to 800.0 ps, p1 672.6, p5 681.9, p50 705.7, p95 730.1, p99 760.7

against 630.0 to 826.6 ps, p50 727.2 and p95 759.7 in ``top-grt-11``: the
p95 is 29.6 ps earlier, the latest sink 26.6 ps, and the spread 58 ps
narrower.

Balance stage (``top-bal-12``)
------------------------------

The balance stage pads the bank memories' inputs to 60 ps of hold at FF
on the global routes (it was 15 ps), since they read +12.7 ps there and
-51.5 ps on the extracted routes in the fifth pass. The stage took about
54 minutes (22 in ``top-bal-11``), most of it in the memory pads' slack
queries and the hold repair. From ``5_1_balance.log``::

  clock balance: target 730.1 ps, the p95 of the sinks
  clock balance: 349 delay cells
  slew repair: 787 nets over the slew or load limit, 787 repaired, 0 clock nets left
  slew repair: 9 nets over the limit after the repair
  memory hold: 1828 bank memory inputs padded with 2446 delay cells
  [INFO RSZ-0046] Found 683 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 90 hold buffers.
  clock balance after: 24185 sinks, 685.8 to 802.6 ps, p1 692.4, p5 699.5, p50 717.7, p95 733.5, p99 762.0
  TIMING high slow setup_wns -47.8 setup_tns -2376.8 hold_wns 22.5 hold_tns 0.0
  TIMING high fast setup_wns 187.7 setup_tns 0.0 hold_wns 7.9 hold_tns 0.0
  CELLS 92982 area 16841.6 um2 slvt 3.5%

==================================  ==============  ==============
on the global routes at SS          ``top-bal-11``  ``top-bal-12``
==================================  ==============  ==============
sinks from the source, p50 (ps)     747.4           717.7
sinks from the source, p95 (ps)     769.7           733.5
sinks from the source, latest (ps)  807.9           802.6
sinks, p1 to p99 (ps)               61.0            69.6
setup in ``high`` (ps)              -77.1           -47.8
hold at FF (ps)                     +12.7           +7.9
bank memory inputs padded           384             1,828
cells                               94,597          92,982
==================================  ==============  ==============

From the mux output (136.8 ps after the source on the tree step's
placement estimate), the sinks lie at about 549 to 666 ps, p95 597 ps:
under the 600 ps of the specification up to the 95th percentile, with
the partitions' registers and a few wide gates' registers above it. The
2,446 memory pads sit at the macros' pin edges in the bank row; whether
they cost the detailed route there is not yet known.

Ground drop above the bank row
------------------------------

Sign-off's drop analysis, run alone (``signoff run --only ir``) on the
fifth pass's final database, read VSS at 2.33% (16.3 mV) at
``core_clk_memory_13`` (802.3, 151.2 um) and VDD 1.55%. Mapped in 50 x
25 um bins from its voltage tables, the VSS drop peaks in the first row
above the bank row (14.5 mV at x 400, 14.8 and 16.3 mV at x 750 and
800 um), where VDD reads 1.5 to 4.3 mV. That row's ground rail, at
151.2 um, has no vias to M5: the memory grid's 1 um halo reaches it (the
memories' top at 150.19 um plus 1 um). With a 0.9 um halo the grid step
alone, run again on this pass's tap-cell database, places the via at
151.18 um (commit f201525). The top has not been rebuilt with it, so the
drop is not measured again.
