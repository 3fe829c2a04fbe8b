rau_top: second pass up to global route
=======================================

This pass rebuilt both levels from synthesis with the flow of commits
e9fcab5 and 738901a, after the first routed pass (``top-final-1``,
``runs/rau_top_final.rst``). It carries the two fixes that the first pass
found (synthesis keeps each memory word's name; the grid step removes row
pieces too short for a ground strap) and three changes aimed at its misses:
density caps over the detailed router's hot spots, taps of the core tree
split at 50 um, and a new stage that balances the core tree again on the
global routes and repairs slew, load and hold there.

.. image:: rau_top_place15.png

The top after detailed placement (``top-place-15``). The release engine,
egress and hairpin fill the centre of the south strip as before; the two
capped areas (x 525 to 585 um and 275 to 325 um, y 15 to 66 um) are no
longer its densest parts.

Partition (``port-final-6`` to ``port-final-8``)
------------------------------------------------

The partition was rebuilt from synthesis at the flow of 6f4b745 (its
synthesis script had changed, though not for the partition's path) and its
whole ``signoff run`` gave 24 passes and three failures (``port-final-6``):
``drc`` and ``lvs`` found no GDS, since only the views had been made
(``make views-port``), and ``ir`` read::

  fail drop/VDD: 1.0631 % (at most 1), 7.44 mV at macro_tap_6 (62.694, 24.57)

``port-final-5`` had passed the same check; the rebuild's power is
24.81 mW against 24.60, and its worst point is at a FIFO macro. The FIFO
macros' M5 straps now stand at 0.54 um instead of 1.08 (commit 738901a).
Rebuilt so (``port-final-7``), the partition passed ``ir`` (2 of 2) but
failed ``electrical`` at FF::

  fail slew/high/FF: 28 pins over; worst _12630_/B 0.3314 ns (at most 0.32), _12631_/A2 0.3314 ns (at most 0.32)

The 28 pins are the B and A2 inputs of 14 cell pairs on one net,
``net1174``, which a BUFx10 drives to 87 loads (a select of the FIFO read
path). The repair at global route, which kept a 20% slew margin, now keeps
30%, and the partition was routed again from global route
(``port-final-8``).

``port-final-8``: the whole ``signoff run`` ends in **SIGNOFF PASS** (27
passed, 15 min on four cores, 2.6 GB): static drop 0.66% (4.6 mV), setup
+118.1 ps and hold +10.5 ps in sign-off's timing, 24.77 mW, and no slew
over the limit. The flow's final report::

  TIMING high slow setup_wns 114.2 setup_tns 0.0 hold_wns 35.6 hold_tns 0.0
  TIMING high fast setup_wns 230.9 setup_tns 0.0 hold_wns 10.6 hold_tns 0.0

Each build's timing views were written from its final database, one corner
a session. The top of this pass read ``port-final-6``'s views in placement
and the tree step, ``port-final-7``'s in global route and
``port-final-8``'s from the balance stage on; their clock latencies differ
by a few picoseconds.

Areas of this pass
------------------

==========  ===================  =====================  ==============================
level       die (um)             core (um)              cells
==========  ===================  =====================  ==============================
rau_port    111.117 x 34.091     3,623.33 um2           52.5% of the core at the
                                                        floorplan; 2,111.5 um2 of
                                                        standard cells and 306.4 um2
                                                        of FIFO macros routed, 66.7%
                                                        (``port-final-8``)
rau_top     983.936 x 196.291    982.856 x 195.211      14,912.7 um2 of standard
                                                        cells, 81,004 cells, placed
                                                        (``top-place-15``)
==========  ===================  =====================  ==============================

Core tree of the first pass, read stage by stage
------------------------------------------------

On ``top-final-1``'s extracted routes at SS (a scratch session, arrival
from the core clock's source, in ps):

===========================  ========  ========  ============================
cell                         input     output    note
===========================  ========  ========  ============================
test mux output              122.1     170.4     the core tree's root
feed buffer                  170.8     200.5
feed repeaters 0 to 2        211.5     359.4     about 106 um apart
trunk level 0 (x 396 um)     426.3     473.2     67 ps of wire from the last
                                                 repeater
trunk levels 1 to 3          524.0     742.5
column 13 (two delay cells)  766.3     866.2
bank 9 data gate (ICGx8DC)   866.9     890.3     159 ps of wire to its
                                                 repeater
gate's tap                   1,154.6   1,193.5
latest register              1,299.2             ``bank_rd_data[2358]``
===========================  ========  ========  ============================

The trunk's hops were routed well beyond their length: the 106 um hop from
the third feed repeater took 85 um of M5 and 88 um of M6 besides 18 um of
M4, and the 130 um of trunk level 0 took 240 um, as the router detoured the
clock round the crowded south strip. The partitions' clock pins hang on a
chain of stops along the channel, each about 75 ps after the one before:
``u_port7``'s pin arrived at 826.4 ps and ``u_port1``'s at 346.6 ps, which
the post-tree balance had padded with ten delay cells to 610.9 ps on the
placement estimate.

Balance on the global routes, tried on the first pass
-----------------------------------------------------

The new stage was first run in a scratch session on ``top-final-1``'s
global routes (``top-grt-4``). Every core sink (a partition's clock pin with
its view's internal latency) arrived at 822.8 to 1,318.5 ps from the source
(p1 922.7, p50 986.0, p95 1,112.4, p99 1,219.6). After two passes, the
second adding 859 delay cells, they arrived at 895.7 to 1,171.8 ps (p1
937.0, p5 975.5, p50 1,044.2, p95 1,077.0, p99 1,086.2). What stays is each
tap's own spread: of 1,284 leaf nets, 56 spread over 25 ps, 7 over 100 ps
and 2 over 150 ps, all taps of 32 bank read registers spread along the read
path (``core_clk_gate_47_3_net``, 174 ps). Taps are therefore split at
50 um in this pass.

On those routes, after the balance, setup was -514.6 ps at SS (TNS
-97,108 ps, against -496.3 and -132,503 in ``top-grt-4``) and hold -117.3 ps
at FF (TNS -47,765 ps, against -233.0). The worst setup path then ran from
slot memory ``u_seq.u_slot0_1`` to ``u_seq.u_slot0_0`` through a BUFx6f with
555 ps of delay behind a long, unrepaired wire. 2,615 pins on 1,254 nets
were over the slew or load limit on those routes; the resizer's own net
repair, run on each of them, took 1.1 to 1.7 s a net and left 6 clock nets
(29 minutes for the 1,156 nets of the second pass). The flow's repair after
global route, which visits every net, had not ended after 45 minutes on an
earlier global route (``top-grt-3``).

Placement (``top-place-15``)
----------------------------

Partial blockages capped the placer's density at 35% and 40% over the two
hot spots in a first try: the placer fills a blockage's free share to its
own target density of 0.55, so both areas came out at 19%, and the
detailed placer, which reads such blockages as hard, failed its row check
on the 461 tap cells under them::

  [WARNING DPL-0004] Placed in rows check failed (461).
  [ERROR DPL-0033] detailed placement checks failed.

The blockages are now removed after global placement, and the caps are 65%
and 70%. Cell area over the window's area, by window of the south strip
(y 15 to 66 um; a scratch script over the placed database):

=================  ================  ================
x (um)             ``top-place-14``  ``top-place-15``
=================  ================  ================
275 to 325         53.1%             33.8%
400 to 460         49.0%             47.6%
460 to 525         49.4%             46.5%
525 to 585         52.3%             35.5%
600 to 660         11.5%             25.9%
=================  ================  ================

Placed timing at SS in ``high`` (``make timing-top STAGE=3_place``)::

  TIMING high slow setup_wns 1.0 setup_tns 0.0 hold_wns 11.6 hold_tns 0.0
  TIMING high fast setup_wns 182.1 setup_tns 0.0 hold_wns -20.9 hold_tns -7349.2

against -0.5 ps of setup in ``top-place-14``.

Clock tree (``top-cts-8``)
--------------------------

::

  clock tree core_clk: 5335 registers on 528 taps, 28 memory pins on 16 taps, 232 gates, 66 branches, 59 wide gates, 16 columns, trunk at 62.192 um, 3 feed repeaters, 8 partition pins

The repair after the tree found 287 setup and 8,339 hold endpoints on the
placement estimate (hold -135.7 ps, TNS -196 ns, at
``u_bank6.u_ram_hi.u_mem/wd_in[112]``), and ended at -8.2 ps with 446 hold
buffers (RSZ-0064 on the hairpin's inputs). Shift hold is not repaired at
the top: -571.4 ps at SS and -128.6 ps at FF.

Global route with the corridor's M2 to M4 reduced (``top-grt-6``)
------------------------------------------------------------------

The first global route of this pass also cut M2 to M4 by 40 to 45% over
x 525 to 585 um of the south strip, so that nets passing the corridor would
move up to M6. It still had overflow after 15 of its 30 extra iterations
(4,082 edges in the report of iteration 15, 7,526 at iteration 5 and 4,360
at 10), all horizontal and all in x 540 to 580 um, from the south strip up
through the bank row::

  violation type: Horizontal congestion
    comment: capacity:29 usage:31 overflow:2
    bbox = (547.2000, 151.0500) - (547.7700, 151.6200) on Layer -

The corridor carries the centre's east-west wiring, and the bank row beside
it offers only M6 for that, so the cut closed the one crossing. The run was
stopped after 52 minutes and the region adjustment removed (commit
d92af2c); the density caps stay.

Global route and balance (``top-grt-7``)
----------------------------------------

Global route without the region adjustment ended with no overflow after 17
extra iterations, in 38 min 53 s (6.1 GB)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M4             3939879        959006           24.34%             0 /  0 /  0
  M6             3402291       1146880           33.71%             0 /  0 /  0
  Total         24170589       4596431           19.02%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 2932186 um

The balance stage (``5_1_balance.log``) then read::

  clock balance before: 24184 sinks, 847.3 to 1455.4 ps, p1 972.9, p5 997.5, p50 1066.0, p95 1173.5, p99 1284.4
  clock balance: target 1173.5 ps, the p95 of the sinks
  clock balance: 1713 delay cells
  slew repair: 1242 nets over the slew or load limit, 1226 repaired, 16 clock nets left
  slew repair: 18 nets over the limit after the repair
  [INFO RSZ-0046] Found 5527 endpoints with hold violations.

The tree of this pass, with taps split at 50 um, arrives about 80 ps later
at the median than the first pass's did on its global routes (1,066.0
against 986.0 ps), and its latest sinks later still (p99 1,284.4 against
1,219.6). The net repair took about 45 minutes. Hold started at -148.2 ps
(TNS -111,139 ps) on the global routes, at the bank macros' write data
inputs.

The stage's figures after the balance come at its end, after the hold
repair. To read the balance alone, the stage's script up to the balance was
run in a scratch session on the same database (``scratch_bal_only.log``,
nothing written)::

  clock balance after (scratch, balance only): 24184 sinks, 1000.0 to 1297.6 ps, p1 1061.4, p5 1097.7, p50 1133.9, p95 1168.2, p99 1179.1
  SCRATCH slow setup_wns -739.2 setup_tns -135659.6 hold_wns -73.0 hold_tns -5253.3
  SCRATCH fast setup_wns -438.2 setup_tns -16124.1 hold_wns -137.9 hold_tns -84453.9

So the balance takes the spread between the 1st and 99th percentiles of the
sinks from 311.5 to 117.7 ps, and 5% to 95% lie within 70.5 ps; the rest is
each tap's own spread and the sinks later than the target, which the stage
leaves. It adds about 70 ps at the median, so the tree's insertion grows
further past the limit. Setup in that session is without the slew repair
that follows, so long unrepaired nets still set it.

The stage itself went on to the hold repair on the global routes, which
started from -148.2 ps (TNS -111,139 ps) at FF with 5,527 endpoints and was
still running 57 minutes later, when it was stopped for this pass to land::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
        1710 |      77 |    3248 |            0 |    +0.4% | -130.852 | -19287.051 | u_bank5.u_ram_lo.u_mem/wd_in[71]

So the stage wrote no database, and the second pass has no detailed route.
Its worst hold endpoints are the bank memories' write data inputs, whose
memories hang on the core tree's memory taps while their write registers
sit on register taps; with 50 ps of hold at the macro, a repair there
costs several delay cells each. The net repair (about 45 minutes) and this
hold repair are the stage's cost; the next pass should either hang each
bank memory on its write registers' tap or lead its clock by a delay cell
at the registers' tap, before the repair.

Cause of the hold misses and the slow long nets
-----------------------------------------------

The balance alone was read again in a scratch session on ``top-grt-7``'s
routes, with hold endpoints grouped by the kind of their start and end
point::

   count   worst ps  start -> end
    1767     -148.1  rau_port -> fakeram_256x128
     783     -135.4  SDFHx1 -> SDFHx1
     164     -105.8  rau_port -> SDFHx1

So the bank memories' write data comes straight from the partitions'
registers, not from top registers, and the worst endpoint reads, at SS
and FF (ps from the clock source)::

   u_port5/cclk                        940.1 (SS)   533.2 (FF)
   u_bank5.u_ram_lo.u_mem/clk          982.9 (SS)   787.6 (FF)

The partitions' clock pins hang on a chain of buffers with short wires,
which speeds up at FF like any cell, while the trunk to the bank row ran
over long detoured wires, whose delay the corner does not change. The
balance, done at SS, then leaves the partitions 250 ps early at FF, and
the reg to reg misses (``bank_rd_data`` into the read mux, 292 ps apart at
FF) had the same cause. Setup after the slew repair was set by long nets,
for example the head broadcast to the partitions::

   net        driver       guides (um)
   net53422   wire53423    M2 83, M3 38
   net31108   place31109   M2 114, M4 15, M3 7

Global route kept such nets on M2 and M3 (M2 has 46 ohm/um), with M7 at
4.5% of its capacity.

Global route again: clock layers, then resistance-aware (``top-grt-8``, ``top-grt-9``)
---------------------------------------------------------------------------------------

Both runs start from ``top-cts-8`` and end with no overflow. ``top-grt-8``
routes the clock nets on M6 and M7 (MIN_CLK_ROUTING_LAYER and a
``set_routing_layers -clock`` in flow/rau_top/route_layers.tcl);
``top-grt-9`` adds the router's resistance-aware layer assignment
(ENABLE_RESISTANCE_AWARE). The balance and the slew repair were read in
scratch sessions on each:

=============================  ==============  ==============  ==============
figure                         ``top-grt-7``   ``top-grt-8``   ``top-grt-9``
=============================  ==============  ==============  ==============
global route, wall time        38 min 53 s     39 min 50 s     60 min 53 s
wirelength (um)                2,932,186       2,937,915       2,774,614
core sinks before balance      847.3-1,455.4   749.7-1,282.8   679.0-954.4
(ps at SS, from the source)
p50 before balance             1,066.0         962.9           819.6
delay cells of the balance     1,713           1,469           972
hold endpoints after balance   2,776           2,292           250
(at FF, scratch)
hold after balance (FF)        -148.1 ps       -136.6 ps       -34.2 ps
setup after balance (SS),      -738.1 ps       -842.6 ps       -82.0 ps
before slew repair
=============================  ==============  ==============  ==============

With only the clock layers changed, the tree is about 100 ps faster and a
little better balanced, but the long nets stay slow (setup -180 ps at SS
from reg to reg and -550 ps at the slot memories after the slew repair).
With resistance-aware assignment, M3 and M5 carry less and M6 and M7 more::

  M2             4147248        867340           20.91%             0 /  0 /  0
  M5             4192977        411613            9.82%             0 /  0 /  0
  M6             3402291       1185332           34.84%             0 /  0 /  0
  M7             3488774        191310            5.48%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 2774614 um

and the remaining hold misses after the balance are 91 bank memory inputs
(-34.2 ps) and 154 reg to reg endpoints (-23.9 ps). Both settings are in
the flow from commit faf0c05; the balance stage ran on ``top-grt-9``.

The slew repair now uses the resizer's repair_design with every other
signal net held as don't-touch: on ``top-grt-8`` it took 19.5 minutes for
1,263 nets (2,095 buffers, 26 nets left), against about 45 minutes net by
net. The bank memory inputs that still miss hold get a chain of HB4xp67
delay cells, counted from each pin's hold slack at FF at 40 ps a cell and
capped by its setup slack at 2.5 times that at SS; on ``top-grt-9``, 162
inputs took 179 cells in 43 s and left none of those misses.

Balance stage on ``top-grt-9`` (``top-bal-9``)
----------------------------------------------

.. image:: rau_top_grt9.png

The top after the balance stage (``5_1_grt.odb`` of ``top-bal-9``): the
stage's delay, repair and hold cells sit with the rest in the south strip's
centre and the bank pairs' channels.

The stage (commit faf0c05, 70 minutes,
``5_1_balance.log``)::

  clock balance before: 24184 sinks, 679.0 to 954.4 ps, p1 756.3, p5 782.7, p50 819.6, p95 854.9, p99 885.4
  clock balance: 972 delay cells
  slew repair: 784 nets over the slew or load limit, 766 repaired, 18 clock nets left
  slew repair: 29 nets over the limit after the repair
  memory hold: 165 bank memory inputs padded with 182 delay cells
  [INFO RSZ-0046] Found 1102 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1080 hold buffers.
  clock balance after: 24184 sinks, 792.6 to 930.9 ps, p1 818.7, p5 829.2, p50 848.7, p95 874.1, p99 883.4
  TIMING high slow setup_wns -72.3 setup_tns -2082.2 hold_wns 9.0 hold_tns 0.0
  TIMING high fast setup_wns 150.4 setup_tns 0.0 hold_wns -0.3 hold_tns -0.3
  CELLS 97624 area 17265.3 um2 slvt 2.9%

Against ``top-grt-7``'s balance, the sinks' spread from the 1st to the 99th
percentile is 64.7 ps (117.7 before), the median is 285 ps earlier, and
setup on the global routes went from -739.2 to -72.3 ps. The worst setup
paths are the head broadcast from ``hd_seq`` and ``hd_valid`` to the far
partitions (``u_port7``, -72.3 ps, about 660 ps of wire and buffers over
450 um), drop counters in the register file and a few clock gate enables
behind the core reset synchronizer. The hold repair took 1,080 buffers,
against 3,248 that had left -130.9 ps in ``top-grt-7``. The tree's
insertion is still 793 to 931 ps from the clock source at SS, about 620
to 760 ps from the mux output, over the 600 ps limit.

Detailed route, started (``top-route-4``)
----------------------------------------

Detailed route of the balance stage's database started at 11 threads,
with two other jobs sharing the machine (a Verilator build and a supply
study, load average up to 20 on 15 cores). Its first iteration took
51 min 44 s and ended with 122,438 violations, against 91,591 after 25 min
in the first pass (``top-route-2``, a different placement, alone on the
machine)::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0   2405      0   1477      0    984      0    823      0
  Short                0  15532    843   5900    128   7186    156    794    231   3487    114    578
  eolKeepOut           0  21466      0   7391      0  11158      0   1775      0    928      0     87
  [INFO DRT-0267] cpu time = 08:05:57, elapsed time = 00:51:44, memory = 36499.80 (MB), peak = 39518.11 (MB)

The second iteration had reached 60% with 83,590 violations after 28 min
(41.8 GB) when the run was stopped for this pass to land; it wrote no
database. Violations on M6, V5 and V6 are three to nine times the first
pass's, from the clock nets and the long nets that now use M6 and M7; M2
and M4 carry about 50% more, with 6% more cells. Whether the router
converges on this database is not known yet.

Not done in this pass
---------------------

- Detailed route of ``top-bal-9`` to the end, the route ECO (switched on
  for the top, not yet run there), finish and GDS, sign-off on them, and
  the project's own checks on the routed levels.
- ``make signoff`` from a clean checkout, with its wall time and peak
  memory.
- Shift hold at the top: after the functional D paths are cut in
  sign-off's shift mode (constraints/rau_top_shift.sdc), 5 endpoints from
  ``scan_in`` still miss hold by up to 691.3 ps at SS on the global routes;
  no repair.
- The core tree's insertion: 792.6 to 930.9 ps from the clock source on
  the global routes, about 620 to 760 ps from the mux, over the 600 ps
  limit.
- The top's static drop (5.74% on VDD in ``top-final-1``): its cause and
  the new grid are in runs/rau_top_ir.rst. The grid changed at commit
  054d00f, after this pass's global route, so the second pass's databases
  have the old one and the top's next pass restarts from its floorplan.
