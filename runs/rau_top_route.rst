rau_top: clock tree and routing
===============================

The top was not routed in this round. We ran the new clock tree stage three
times: twice on a copy of the second placement (run ``top-place-2``, release
engine RTL of 00:10 UTC) in a trial folder, and once on the current placement
in the flow's own folder (RTL 51caaaf, 48 um south strip), which was stopped
during its timing repair. The stage detaches
the 28 memory clock pins before the tree, hangs each on the leaf net of its
nearest register afterwards, delays each partition clock pin until its arrival
plus the partition's own latency meets the top registers, and then reads the
SDC again and repairs timing. Timing is the flow's own, with placement
parasitics, so every figure here is an estimate.

Views of the placed partition
-----------------------------

The first trial read the partition views written from its placed database,
where the clocks were ideal. Their ``cclk`` pin carries every register of the
partition, 531.9 fF, and the tree builder drove four of them from one leaf
buffer::

     4 1640.4  382.6  151.1  986.0 ^ clkbuf_5_31_1_core_clk/Y (BUFx24_ASAP7_75t_L)
              6206.7 2071.1 3057.1 ^ u_port7/cclk (rau_port)

Its latency balancer then added 1,384 delay buffers to ``cclk_a`` to meet that
arrival. A top tree can only be built on views of a partition whose own tree
exists. The views are now written from the partition's routed tree, where the
pin is 10 fF and the view carries the internal latency as a clock tree path
(204 to 222 ps at SS).

Core clock mux
--------------

The same path shows the gates of the glitch-free mux and the test mux spread
by global placement, with three wire buffers between the two NAND gates of the
test mux::

     1   10.5  180.9   34.3  266.1 v u_clocks.u_core_test_mux.u_nand0/Y (NAND2x2_ASAP7_75t_R)
     1   14.9   25.0   51.4  317.6 v wire35024/Y (BUFx12f_ASAP7_75t_SL)
     1   14.3   25.4   41.7  359.3 v wire35023/Y (BUFx6f_ASAP7_75t_SL)
     1   14.4   25.6   40.3  399.6 v wire35022/Y (BUFx6f_ASAP7_75t_SL)
     1    2.5  229.0   44.0  443.6 ^ u_clocks.u_core_test_mux.u_nand_out/Y (NAND2x2_ASAP7_75t_R)

The tree's root is thus 444 ps from ``cclk_a`` at SS, against the plan's 100 ps
for mux, test mux and root buffer. The global placement hook of the top now
pulls the seven gates of both muxes together beside the west clock pins
(``flow/rau_top/clock_cells.tcl``), and detailed placement legalizes them. The
next top placement carries the change.

Views of the routed tree
------------------------

With the new views the latency balancer added 215 delay buffers to ``cclk_a``
instead of 1,384, and the partition pins were lined up by one to three delay
cells each::

  clock balance: u_port0_cclk 2 delay cells, 1302.4 ps against 1298.4 ps
  clock balance: u_port7_cclk 3 delay cells, 1300.2 ps against 1298.4 ps

==========================  ==================  ==================
figure at SS, late derate   placed views        routed-tree views
==========================  ==================  ==================
delay buffers on cclk_a     1,384               215
top register mean arrival   4,095 ps            1,298 ps
partition pin + latency     3,495 to 4,696 ps   1,289 to 1,315 ps
lane pin + latency          705 to 744 ps       413 to 460 ps
==========================  ==================  ==================

The arrival of about 1.3 ns is more than twice the specification's 600 ps of
insertion, so the core tree does not meet its target in this form. Most of it
is the mux path above and the latency balancer, which delays the free
registers to the deepest clock-gated branch (the top has 356 clock gates). In
this OpenROAD build ``-balance_levels`` is obsolete, ``-delay_buffer_derate``
is never read by the command's Tcl wrapper, and ``-no_insertion_delay`` turns
the balancing off but left the core tree at 827 to 2,085 ps on the placed
views. The lane clocks reach 413 to 478 ps, over the 350 ps limit, of which
about 200 ps is inside the partition.

The trial's lane balance kept the partition pins where they were and left the
top's lane reset registers 20 ps later. The balance script now takes those
registers into the target, so the partition pins are delayed to them.

Current placement
-----------------

The current placement carries the clock cell move (``clock cells: 7 gates of
the core clock mux beside the clock pins``). Its tree came out as the trial's,
with 252 delay buffers on ``cclk_a`` and the top registers at 1,301 ps mean at
SS, and the repair after the tree started from::

  [INFO RSZ-0099] Repairing 1377 out of 1377 (100.00%) violating endpoints...
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -726.176 |  -151932.0 |  -153661.0 |   1377 | u_clocks.u_switch.u_gate_a.u_icg/ENA

The worst endpoint is the enable of the glitch-free mux's ``cclk_a`` gate. Its
synchronizer flops sit on ``cclk_a`` ahead of the mux, and the latency balancer
delays them to the core tree behind the mux, so the enable reaches the gate
about one tree later than the gate's own clock. Those four flops (and their
``cclk_b`` twins) must stay at the root of their source clock, out of the
balancing. The run was stopped there, and no tree database was written.

==========================  ==================  ==================
figure at SS, late derate   trial copy          current placement
==========================  ==================  ==================
delay buffers on cclk_a     215                 252
top register mean arrival   1,298 ps            1,301 ps
partition pin + latency     1,289 to 1,315 ps   1,288 to 1,301 ps
worst setup after the tree  -608 ps             -726 ps
==========================  ==================  ==================

Moving the mux gates did not shorten the tree, so most of the 1.3 ns lies in
the tree builder's levels and balancing behind the mux, not in the mux.

Not checked
-----------

- No global or detailed route, GDS or sign-off run of the top.
- Hold after the tree was not judged on either placement.
- The core tree's insertion and skew are estimates from placement parasitics.
- The top's scan enable still passes a serial chain of slew buffers.

Second pass: a core tree by hand
--------------------------------

The stock tree was run twice more on the placement of this pass
(``top-place-8`` and its rerun with the switch constraint), with the
switch's enable synchronizers and their power-up resets taken off the tree
and put back at the root of their source clock (``RAU_ROOT_REGISTERS``). The
first try matched only the first stage of each synchronizer: the second,
named ``u_clocks.enable_a``, still sat in the balanced tree, and repair
started at -662.7 ps on ``u_gate_a.u_icg/ENA``. With both stages at the
root, the worst path moved to the rate select into the first stage, launched
from the core tree and captured at the root, a whole tree later. The SDC now
bounds the first stages of the switch and CLKSTAT synchronizers by one
period without latency, as it already did between the two sources, and the
formal proof of the switch (``make formal``) holds with those stages
metastable.

The stock tree then reached the top's registers 1,124 to 1,206 ps after
``cclk_a`` at SS, and repair started at -525.2 ps on a clock gate enable
(``_109775_/ENA``): the latency balancer puts the gates high in the tree and
pads the free registers, so an enable launched at a leaf reaches its gate
hundreds of picoseconds after the gate's clock. Trials on copies of the
placement, measured from the mux output with placement parasitics:

=====================================  ==================  ===========
tree                                   all core sinks, SS  spread, SS
                                       (ps)                (ps)
=====================================  ==================  ===========
stock                                  686 to 1,184        498
H-tree, 16 columns, repeaters 120 um   718 to 898          180
skip list fixed (escaped brackets)     533 to 832          299
columns split at 12 fF, balanced       546 to 769          223
repeaters every 125 um                 546 to 701          155
same, trunk estimated on wide M6       413 to 571          158
=====================================  ==================  ===========

Causes read from the paths: the stock balancer put 13 delay buffers in
series (408 ps) at the root of the free registers; a skip list with escaped
brackets reached the tree builder doubled, so 36 gated nets got stock trees
under the hand trunk; ``-repair_clock_nets`` buffers any skipped wire over
about 130 um; and the east partition's pin is about 980 um of wire from the
mux, about 0.48 ps/um on M5, so it lands near 610 ps whatever the topology.
Only a double-width M6 trunk, estimated as such, brought every sink under
600 ps, and the skew stayed over 100 ps in every trial.

The flow now builds the core tree by hand (``flow/rau_top/clock_tree.tcl``,
``column_balance.tcl``), the row "repeaters every 125 um" above with taps
under every clock gate as in the partition::

  clock tree core_clk: 5338 registers on 512 taps, 28 memory pins on 16 taps, 232 gates, 64 branches, 59 wide gates, 16 columns, trunk at 45.968 um, 3 feed repeaters, 8 partition pins
  clock balance: u_port0_cclk 13 delay cells, 783.9 ps against 793.9 ps
  clock balance: u_port7_cclk 0 delay cells, 871.6 ps against 793.9 ps

The registers' mean arrival is 793.9 ps after ``cclk_a`` at SS (1,206 ps with
the stock tree), and the east partition's registers arrive 78 ps after it.
Repair after the tree started at -309.2 ps and ended at -60.5 ps setup (16
memory write data pins of the slot stacks) with 6,107 hold buffers, and the
shift hold pass added 1,969 more.

With the shift hold pass, every tree takes ``tclk``, and the register port's
data into the core tree missed hold by up to 612.8 ps at 704 endpoints (the
register tree is short, the core tree about 600 ps long). The pass inserted
1,969 buffers around the register port in the west strip, and detailed
placement could not legalize them (``DPL-0036``). The top now skips that
pass, and its shift hold misses stay open.

Global route (``top-grt-2``) started on the tree's database at 10:18 and was
still running extra iterations to remove overflow at the 17th of 30 an hour
later, when it was stopped to leave the machine to the partition's sign-off
and CI. The placement picture (``runs/rau_top_place9.png``) shows why: the
release engine, egress staging and hairpin crowd the four centre columns
and the centre of the south strip, while the east and west ends hold little
but their bank pairs, and the tree's 6,107 hold buffers went mostly into the
same area. The next placement should spread the egress lanes under their
banks (a region for each lane's staging) or lower the density in the centre
before routing is tried again.

Not checked in this pass: routing, extraction, GDS and the whole sign-off
of the top; the core tree on routed wires; the lane trees at the top.

Third pass: a floorplan for routing
-----------------------------------

The second pass's global route (``top-grt-2``) was still removing overflow
after an hour. Its congestion report, binned at 40 x 20 um, put almost all of
the 27,000 units of overflow at x = 440 to 600 um, horizontal, over the whole
height of the bank row. Counted on its placed database, 4,131 nets cross
x = 470 um; 3,177 of them are under 100 um long, nets of the logic that
global placement put into the gaps between the centre macros (hairpin pairs,
window macros, B3 and B4). Those macros block M1 to M4, so over them only M6
runs east-west, about 900 tracks in the 84 um row against some 2,000 nets
there. Each step below was judged by global route on a copy of the placed
database, three rip-up rounds with four or five threads
(``build/scratch/ana/grt_try.tcl``, not part of the flow), reading the
overflow that remained:

==========================================  ================  ===========
floorplan (run)                             horizontal        total
                                            overflow (M2,     overflow
                                            M4, M6)
==========================================  ================  ===========
second pass, tree built (``top-cts-2``)     140,500           144,314
hairpin pairs beside B1, B6 (top-place-10)  77,000            81,738
bank row kept free but a centre opening     67,700            71,822
  (top-place-11)
whole bank row kept free, 64 um strip       42,100            102,943
  (top-place-13)
same, layer reserves 0.15/0.10/0.05         7,600             66,929
==========================================  ================  ===========

- ``top-place-10`` moved the hairpin pairs one column out. The logic then
  filled the centre of the bank row between the window macros and still
  crossed the B3 and B4 columns beside it.
- In ``top-place-11`` every gap between bank row macros but the pair channels
  and a centre opening became a placement blockage. Global placement reads no
  blockage: about 10,000 cells stood inside them after it. The rows are now cut
  under each keep-out as well, and a gap wider than 40 um keeps a 5.4 um strip
  at its middle; even so, one wire buffer of the placement repair sat 30 um
  from a legal row, past detailed placement's stock 27 um, which is raised in
  the configuration. The opening at the centre filled with read mux and
  release logic, and 2,313 nets with every pin above the south strip crossed
  the B3 column, against about 1,400 tracks there (M6 over the row plus the
  channel).
- ``top-place-13`` closed the opening and grew the south strip from 48 to
  64 um. Its horizontal overflow fell to 42,100, but 58,000 units of vertical
  overflow appeared over the partitions: at 64.0 um the one row between the
  partition row and the north edge fell inside the partitions' 1 um halo, so
  the lane inputs' buffers went under the partitions and each lane net
  crossed a partition on M7. The strip is now 64.2 um, 60 rows more than 48,
  which puts the partition row back where it was against the north edge.
- With the platform's reserve of a quarter of every layer lowered to 0.15
  on M2 and M3, 0.10 on M4 and M5 and 0.05 on M6 and M7
  (``flow/rau_top/route_layers.tcl``), the same placement kept 7,600 units of
  horizontal overflow after three rounds.

The table of runs carries these trial figures, after three rounds, in its
overflow column for ``top-place-10`` to ``top-place-14``; only
``top-grt-3`` is the flow's own global route.

.. image:: rau_top_place11.png

Shift
-----

With every tree on ``tclk`` in shift, the register port's data into the core
tree missed hold by up to 613 ps (``top-cts-2``). The shift step now delays
the ``tclk`` input of the register test mux and of each lane test mux by
``HB4xp67`` cells until its tree's sinks (the lanes: each partition's lane pin
plus its fast view's 67 ps) meet the core tree's registers at their early
arrival (``flow/rau_top/shift_balance.tcl``), and keeps the wire from
``tclk`` to the test muxes from later repair. Two lessons from the trials:

- Balanced in the tree step's session, against a probe clock in the
  functional SDC, the lane pins read 760 ps there and 892 ps at the fast
  corner's late arrival in the shift SDC, where hold is judged; the shift
  hold pass then found 1,574 endpoints (worst -600.7 ps at
  ``u_port0/ln_data[100]``) and inserted 8,106 buffers, which detailed
  placement could not all legalize (``top-cts-4``, on ``top-place-11``). The
  balance therefore runs in the shift hold session, with the shift SDC read.
- Even balanced at their mean, the trees keep the derate between early and
  late arrival over some 600 ps of clock path that they do not share, about
  130 ps at FF, so cross-tree paths in shift still miss hold. The top's shift
  hold repair is off (``RAU_SHIFT_HOLD_REPAIR = 0``) and those misses stay
  open in the pending list.

Global route on the new floorplan
---------------------------------

``top-place-14`` (south strip 64.2 um, bank row kept free, die 983.936 x
196.291 um) placed at +0.1 ps in ``high`` after setup repair, and its tree
step (``top-cts-6``) read +0.2 ps setup after repair and -19.3 ps hold at
the hairpin's input registers (``u_hairpin.in_data``), which the repair
could not mend. The tree step added 9,344 hold buffers (91,719 cells after
it, against 80,540 placed; 6,107 in ``top-cts-2``); its hold repair
started from -181.7 ps at the hairpin's input registers over 7,069
endpoints. Where the buffers went was not counted. The core tree reaches the top's registers at 806 ps after
``cclk_a`` at SS on the mean and ``u_port7``'s registers at 904 ps (98 ps
late; the east partition is the farthest sink); the shift step put 3 to 14
delay cells on each lane test mux and 12 on the register test mux, and its
shift hold figures were -460.9 ps at SS and -89.7 ps at FF: balanced at the
fast corner's early arrival, the delay cells grow more than the core tree's
wires at SS.

The flow's global route (``top-grt-3``, 14 threads) then ended with no
overflow after 14 extra rounds, in 1,550 s: 5,161 units of horizontal
overflow after round 5, 214 after round 10, none at the end. Total wire
2,857,615 um; usage M2 20.7%, M3 17.3%, M4 24.0%, M5 12.4%, M6 33.3%,
M7 3.8%::

  [INFO GRT-0096] Final congestion report:
  Total         24168064       4456212           18.44%             0 /  0 /  0

.. image:: rau_top_place14.png

The hold left at the hairpin's inputs after the tree (read again on the
tree's database with placement parasitics, ``u_hairpin.in_data[45]``):
``hp_data`` is referred to a register near the core tree's mean arrival,
``eg_data[10]`` at 467.4 ps at FF, while the hairpin's input registers hang
on a west column that the column balance delayed by three cells, 559.8 ps
at FF's late arrival. Two ``HB4xp67`` hold buffers left -15.9 ps, and a
third would cost about 100 ps at SS against 95.3 ps of setup slack, so the
repair, which aims 15 ps past zero (``HOLD_SLACK_MARGIN``), stopped. A
smaller delay cell would meet both at the routed database's ECO.

The stage did not end: after the route, its ``repair_design`` on the
global routes (``-slew_margin 20 -cap_margin 20``) had worked through
64,000 of 98,562 nets in 45 minutes, 2,109 buffers inserted, with some
batches of 1,000 nets taking ten minutes, and it was stopped, so no
``5_1_grt.odb`` was written. The stage now skips that repair
(``SKIP_INCREMENTAL_REPAIR = 1``); slew and load are left to signoff's
electrical check and to an ECO on the routed database. The stage was
started again on the same tree database (``top-grt-4``).

``top-grt-4`` repeated the route exactly (the same congestion after rounds
5 and 10, no overflow at the end, 2,857,615 um of wire) and wrote its
database after 1,654 s in all, 5.9 GB at peak. Detailed route was started
on it (``top-route-1``, 13 threads) at the end of this pass.

Timing on the global routes
---------------------------

Read on ``top-grt-4``'s database with global-route parasitics in ``high``
(``make timing-top STAGE=5_1_grt``), with no repair after the route::

  TIMING high slow setup_wns -496.3 setup_tns -132503.0 hold_wns -214.2 hold_tns -20767.6
  TIMING high fast setup_wns -299.4 setup_tns -1951.5 hold_wns -233.0 hold_tns -138585.4

The worst setup path runs from the release engine to the slot stack S0's
write data (``u_release.forward_slot_q[1]`` to ``u_seq.u_slot0_1.u_mem``),
with 563 ps in one buffered wire, and launches 1,003 ps after ``cclk_a``
where placement parasitics gave about 806 ps for the core tree. The worst
hold paths (-233.0 ps at FF) are register to register inside the release
engine. So the tree built against the M5 estimate for clock wires
(``set_wire_rc -clock -layer M5``) lands elsewhere on the global routes,
and the skipped repair leaves long data wires unbuffered. The next pass
must route or estimate the core tree's wires as they will be built
(layers and rules for the trunk) before it balances the tree, and repair
on the global routes in a way that ends (the stage's own repair took over
45 minutes for two thirds of the nets).

Detailed route (``top-route-1``, 13 threads) started on ``top-grt-4``'s
database at 17:24 UTC. Its first pass had reached 60% with 51,078
violations at 17:46, when this pass ended and the run was stopped; no
routed database was written.

Fourth pass
===========

The core tree on the global routes
----------------------------------

The tree's cells were read twice with ``flow/lib/clock_wires.tcl`` (late
arrival at SS in ``high``, in ps; ``make clock-wires-top STAGE=4_cts`` and
``STAGE=5_1_grt``): on ``top-cts-6``'s database with placement parasitics,
where the tree was balanced, and on ``top-grt-4``'s with the global routes'
parasitics. Over the 1,257 clock gates and taps that drive
more than two pins, the arrival at their loads (output arrival plus the
largest wire delay to a load):

============================  =====  =====  =====  =====  ======
parasitics                    min    5%     50%    95%    max
============================  =====  =====  =====  =====  ======
placement (``top-cts-6``)     751    786    809    837    923
global routes (``top-grt-4``) 918    928    976    1081   1319
============================  =====  =====  =====  =====  ======

So the tree lands about 167 ps later on the global routes and its spread
from 5% to 95% triples, from 51 to 153 ps. The largest changes are the wires
of clock gates that drive 32 registers spread along the bank row's foot,
which had been judged on a Steiner estimate at M5's resistance::

  cell                 wire on placement   wire on global routes  loads
  core_clk_gate_47_3   33.3                196.6                  32 (bank_rd_data)
  core_clk_gate_46_3   29.4                188.5                  32 (bank_rd_data)
  core_clk_branch_54   15.1                163.1                  12 taps
  core_clk_gate_44_2   33.3                162.8                  32 (bank_rd_data)
  core_clk_gate_50_3   20.7                120.7                  22 (u_release)

and the trunk and column nets, each a few tens of ps longer. The worst hold
path on the global routes (-233.0 ps at FF) is the scan link between two
``u_release.forward_word_q`` registers, one on tap 428 (559 ps at FF) and
one on tap 423 behind ``core_clk_branch_54`` (877 ps at FF). The next tree
must balance on wires estimated as the router builds them: taps under each
clock gate whose registers spread more than a tap's reach, and the branch
and gate nets judged on the global routes of the clock nets (route them
first, then balance), or held to higher layers by a rule.

Detailed route (``top-route-2``)
--------------------------------

The flow's detailed route (``do-5_2_route``, 12 threads) ran again on
``top-grt-4``'s database from 18:12 UTC. Violations after each iteration,
from its log:

=========  ==========  ======================
iteration  violations  minutes (iteration)
=========  ==========  ======================
0          91,591      25
1          33,702      28
2          30,982      18
3          9,237       18
4          5,305       11
5          3,892       8
6          3,232       9
7          2,806       9
8          2,438       11
9          1,800       about 9
10         1,058       about 9
11         694         about 10
12         549         about 14
13         420         about 12
14         373         about 12
=========  ==========  ======================

It was stopped at 21:39 UTC in its sixteenth iteration, after 3 h 38 min
(661% of a core on average, 42.2 GB at peak), since at about 11% fewer
violations an iteration it could not end in this pass; no routed database
was written. The stage now stops after 16 iterations
(``DETAILED_ROUTE_END_ITERATION``), so that it always writes a database,
with any violations left to sign-off's DRC. The report after iteration 5
(``5_route_drc.rpt-5``) places most of the 3,892 violations in one area,
x 545 to 565 um and y 35 to 65 um, in the south strip just below bank 4's
low memory (545.5 to 562.2 um), and a second one below bank 3's pair
channel (x 435 um); by layer M2 1,234, M4 1,135, M3 963; by kind
end-of-line keep-out 1,599, short 1,031, metal spacing 492, end-of-line
spacing 373, cut spacing 264. From iteration 12 on, each iteration spent
most of its time on the last few workers, at one or two threads.

The area is not short of pin room: on ``top-grt-4``'s database it holds 230
to 310 connected pins per 5 x 5 um, where the south strip's 90th percentile
is 306, and its cells are both egress lanes (388), hold and repair buffers
(178), the scan enable tree and the read mux halves. So the violations come
from the wires that cross it, which global route, at a reserve of 0.15 on
M2 and M3 (``flow/rau_top/route_layers.tcl``), packed closer than the
detailed router can use them beside the cells' pins. The next pass needs
either more reserve there (a region adjustment under the bank row's middle)
or less traffic through it (the egress lanes' share of the strip).

A global route trial on ``top-cts-6``'s database (six threads, three rip-up
rounds, the flow's layer reserves, a scratch script) with the reserve on M2
and M3 raised to 0.4 over x 380 to 620 um and y 30 to 70 um left 14,540
units of overflow after the three rounds, against 8,725 without it (171
and 177 s). Its congestion report gave a total capacity of 43.0 million
against 24.2 million without the region, which was not explained, so the
figure is a hint only: the area's traffic has little room to move to.

Route ECO
---------

Timing after the detailed route is to be repaired by a scripted stage on
the routed database, ``flow/lib/route_eco.tcl``: read the extracted
parasitics for each corner, repair slew and load, setup and hold in
``high``, legalize the new, resized and moved cells with every other cell
held, remove the wires of their nets and route those again, place the
fillers and write the routed database that the finish stage reads. It is
off at the top for now (``RAU_ROUTE_ECO = 0``) since there is no routed top
database yet. Trials on the partition's routed database (``port-final-5``'s
``5_3_fillcell.odb``, two threads, a scratch folder):

- With the extraction in the same session, the ECO's detailed route (two
  nets to route after one slew repair) reported 176,999 violations a third
  of the way into its first iteration, then "checkConnectivity break" on 642
  untouched nets, and crashed (exit 139), with and without the incremental
  global route around the repair. A detailed route of the same database with
  no extraction before it started with no violation.
- With the extraction in a session of its own (``flow/lib/extract.tcl``)
  and the ECO reading its SPEF, the ECO's route went 7, 1, 1, 0 violations
  over four iterations and the slack stayed where it was (+122.3 ps setup at
  SS, +13.0 ps hold at FF, before and after). ``make`` now extracts the filled
  database in its own session before the ECO.

Tree trial with short taps (``top-cts-7``, ``top-grt-5``)
---------------------------------------------------------

A trial in a scratch folder, on ``top-place-14``'s database (three threads
for the tree, global route as in ``top-grt-4``): each tap's and each
branch's loads held to a half-perimeter of 40 and 80 um
(``RAU_TREE_TAP_SPAN``, ``RAU_TREE_BRANCH_SPAN``), and the tree estimated at
M3's resistance in its session. The tree then had 554 register taps and 92
branches, against 512 and 64, and the column balance aimed at 1,018.7 ps at
SS, against 806. The tree step's repair left -19.3 ps setup and -136.2 ps
hold (10,656 endpoints, 1,330 hold buffers); shift hold -590.3 ps at SS and
-141.6 ps at FF. Global route ended with no overflow after 16 extra rounds
(47 min on three threads, 2,888,110 um). On the global routes, with the
same measure as above:

==============================  =====  =====  =====  ======  ======
gates and taps, global routes   5%     50%    95%    max     largest tap wire
==============================  =====  =====  =====  ======  ======
``top-grt-4`` (tree as built)   928    976    1081   1,319   196.6
``top-grt-5`` (short taps)      1071   1147   1299   1,472   26.5
==============================  =====  =====  =====  ======  ======

and timing in ``high`` (``flow/lib/report_timing.tcl``)::

  TIMING high slow setup_wns -656.4 setup_tns -276761.1 hold_wns -229.2 hold_tns -84374.1
  TIMING high fast setup_wns -402.2 setup_tns -7342.0 hold_wns -223.7 hold_tns -622233.4

So the taps' own wires are short now, but the nets above them took the
delay: the wide gates' nets to their taps, which the tree step's clock net
repair had buffered with wire buffers of 130 to 176 ps on the global
routes, and the trunk's column nets (``core_clk_trunk_3_10``, 23 loads,
161 ps). The registers spread 228 ps from 5% to 95% instead of 153. The
limits stay in the tree script but are off (empty) in the configuration;
the next tree must rebuild the levels above the taps (a gate's taps on
their own repeated branches, columns with fewer loads) before they help.
The tree step of the committed script, with the limits empty, was run once
more on ``top-place-14``'s database (eight threads, scratch folder): it
built the same tree as ``top-cts-6`` (512 taps, 64 branches, 59 wide gates)
and its repair ended on the same lines, +0.207 ps setup and -19.328 ps hold
at ``u_hairpin.in_data[45]``.
