rau_top: first routed pass
==========================

The top was routed to the end and written to GDS for the first time, on
``top-grt-4``'s global route (placement ``top-place-14``, tree ``top-cts-6``)
with the flow at commit 614a796. It is the dirty first pass that the
closure work starts from: every sign-off item and every check of our own
ran on it, and most of the timing and clock items miss.

.. image:: rau_top_final.png

M4 of the routed top (macro outlines in green). The centre of the south
strip, from about 280 to 700 um, is wired solid on M4, as is the area over
the bank row's middle macros.

Detailed route (``top-route-3``)
--------------------------------

The stage ran with ``DETAILED_ROUTE_END_ITERATION = 10`` on 12 threads and
repeated ``top-route-2`` exactly up to its end (91,591 violations after the
first iteration, 1,800 after the tenth, 1,058 after the eleventh). It took
2 h 49 min, 877% of a core and 43.0 GB at peak, and wrote the database.

The 1,058 violations of ``5_route_drc.rpt``, by kind and layer:

=====================  =====   =====  =====
kind                   count   layer  count
=====================  =====   =====  =====
end-of-line keep-out   434     M2     403
short                  219     M4     284
metal spacing          172     M3     244
end-of-line spacing    111     V3     49
cut spacing            60      M5     28
recheck                51      other  50
cut short              11
=====================  =====   =====  =====

798 of them lie in x 540 to 570 um, y 30 to 70 um, the area below bank 4's
low memory named in ``top-route-2``, and 173 more in x 280 to 320 um,
y 20 to 60 um.

.. image:: rau_top_route_hotspot.png

M2 to M4 over x 500 to 620 um, y 20 to 80 um, with bank 4's pair and the
window macros at the top edge.

We counted the global route guides of ``top-grt-4`` through the hot spot
(x 545 to 565 um, y 35 to 65 um, a scratch script). 3,104 nets cross it.
Most run east and west: 542 nets of 100 to 300 um and 314 of 20 to 100 um
pass through without a pin there, and 790 more have a pin inside and leave
sideways. The cells cover 55% of the area, against 52% at x 400 to 420 um,
42% at the centre (x 480 to 500 um) and 30% at x 600 to 620 um. So the hot
spot is an east-west corridor of the south strip, at the foot of the
bank 4 channel where the banks' read data (64 nets from bank 4, 45 from
bank 3 and 34 from bank 5 pass it) turn towards the read mux, with the
strip's densest placement under it. The next floorplan must spread that
placement east (the strip at 600 um is 30% full) or carry part of the
east-west traffic on M6 over the bank row.

Finish and GDS
--------------

The flow's final report stopped on its ground check::

  [WARNING PSM-0038] Unconnected shape on net VSS at (454.464um, 65.331um) - (458.406um, 65.349um), layer: M1.
  [ERROR PSM-0069] Check connectivity failed on VSS.

The tap cell step cuts the four rows under the bank row's halo around
each macro, which left a piece 3.9 um wide between bank 3's high memory and
the first window macro. No ground strap on M5 crosses it, and placement had
put seven cells on it (39 instances with the fillers and end caps). For this
pass the report was run again with the flow's ground check left out on the
command line (``GND_NETS_VOLTAGES=``, ``flow/rau_top`` unchanged), so that
the GDS and sign-off could run; sign-off's ``grid`` and ``lvs`` report the
same open. The top's grid step now removes row pieces shorter than the
straps' 5.4 um pitch before it builds the grid (commit fa83ddb): on
``top-place-14``'s tap cell database it removed 171 pieces of 3.9 um and
less. That change is not yet routed.

The flow's own report after its extraction, in ``high``::

  TIMING high slow setup_wns -570.6 setup_tns -282396.9 hold_wns -246.5 hold_tns -30302.5
  TIMING high fast setup_wns -372.4 setup_tns -2764.7 hold_wns -259.9 hold_tns -192452.3

The finished top has 91,753 instances besides fill and taps (26 memories, 8
partitions, 24,257 flops, 23,974 repair buffers), 16,383.5 um2 of standard
cells, die 983.936 x 196.291 um and core 982.856 x 195.211 um.

Areas of this pass:

==========  ===================  =====================  ============================
level       die (um)             core (um)              standard cells
==========  ===================  =====================  ============================
rau_port    111.117 x 34.091     3,623.33 um2           52.5% of the core at the
                                                        floorplan, 67% routed
rau_top     983.936 x 196.291    982.856 x 195.211      16,383.5 um2 besides fill
                                                        and taps
==========  ===================  =====================  ============================

Sign-off (``top-final-1``)
--------------------------

``signoff run signoff/rau_top.toml -j 6 --record`` on this database and GDS
(signoff 1.6d):

==============  ========  ==================================================
check           verdict   what failed
==============  ========  ==================================================
lock, structure PASS
design, bench   PASS
placement       PASS
equiv           PASS      final netlist against the synthesized one
coverage        PASS
power           PASS
gatesim         PASS      22 of 22
macros          PASS
parasitics      PASS
corners         PASS
size            OPEN      64,520 cells of the top's own against 48,000
grid            FAIL      VSS: 43 pins cut off on the short row piece
crossings       FAIL      entries that name the mux enables miss the
                          netlist's names (see below)
ir              OPEN      VDD 5.74% (limit 2%), VSS not in one piece
rtl             FAIL      84 registers' next states differ from the RTL
                          (``u_release.head_q[1][*]``,
                          ``u_release.timer_count_q[1][*]`` and others)
electrical      FAIL      slew and load at every mode and corner: no repair
                          after global route
slack           OPEN      setup -570.6 ps at SS in ``high``; hold -259.9 ps
                          at FF
lvs             OPEN      99 shorts (the router's violations), 1 open (VSS)
drc             OPEN      152 markers in 9 rules on 396 of 1,980 windows
routing         OPEN      the router's violations, by rule and layer
==============  ========  ==================================================

Sign-off's deck ran on 396 of the die's 1,980 windows, as it samples a die
this large, and found 152 markers, all in the two areas where the router
left its violations::

  fail rule/M4.S.2: 64 of 'Min. horizontal spacing between M4 : 40nm' at (555.36, 56.27) ...
  fail rule/M4.S.1: 42 of 'Min. vertical spacing between M4 : 24nm' at (551.64, 50.78) ...
  fail rule/M4.AUX.3: 28 of 'M4 may not bend' at (551.59, 55.63) ... (303.38, 48.86) ...

The deck ended 99 minutes into the run, at six jobs. The run had not ended
when this record was written: after 1 h 55 min its timing audit in
``shift`` at SS was still running, so the table above has every check that
had reported by then, and ``runs/signoff.csv`` has no top figures yet.

The crossings check matches ``[[crossing]]`` entries against register
names. The glitch-free mux's enables are named
``u_clocks.enable_a$_SDFF_PN1__sync2`` in the netlist (the synthesis script
marks every synchronizer stage with ``_sync2``), so the entries
``u_clocks.enable_a`` and ``u_clocks.enable_b`` matched nothing and the
mux's crossings were reported as unlisted; the entry for the partitions'
inputs also matched nothing, since the partition's Liberty times those
inputs against its clock pins. This check had not run on a top netlist
before. With the enables named by pattern (``u_clocks.enable_a*``) in both
entries and the partition-input entry removed, ``signoff run --only
crossings`` on the same netlist passes 13 of 13 items.

The rtl check's 84 registers are a naming fault, not a functional one. The
release engine's heads and hole counters (``head_q``, ``timer_count_q``, one
word per context) reach synthesis as memories with 64 writes at constant
addresses. The coarse step's port sharing merged those writes into two
32-word ports, and after memory mapping each register took the name of its
port's word: the netlist's ``head_q[1][b]`` holds context 32's head, bit b.
The check pairs registers by name, so it compared context 32 with the RTL's
context 1, and the registers that read context 1's head (``e_head``,
``cand_next_high_q`` and others) were left unmatched; contexts 2 to 63,
which have no name on the netlist side, it matched by function and proved.
A trace of every one of the 1,344 head and counter flops of ``1_2_yosys.v``
to its context decode agreed. Synthesis now maps memories word by word
before the coarse step (``RAU_SYNTH_MEMORY_WORDS = 1`` at the top): a scratch
synthesis of the top keeps ``head_q[0..63][*]`` and ``timer_count_q[0..63][*]``
and gives 69,448 cells against 69,628. It is not yet laid out, so the check
cannot pass before the next pass. Listing the registers as retimed would
have put 1,344 registers on random runs for a move that never happened.

Checks of our own
-----------------

Run with ``make own-checks TOP_STAGE=6_final PORT_STAGE=6_final``, ``make
scan-shift-top xprop SCAN_STAGE=6_final`` and ``make switch``:

==============================  =========================================  =======
check                           figure                                     verdict
==============================  =========================================  =======
core clock, flat, from the mux  SS 554.0 to 1,102.3 ps, skew 548.4;        MISS
                                FF 345.9 to 876.5 ps, skew 530.5 (both
                                rates)
core clock, by level at SS      top's registers 689.5 to 1,102.3;
                                partitions' 554.0 (``u_port1``) to 805.2
                                (``u_port7``); memories 564.5 to 815.8
lane clocks, flat               SS 212.0 to 247.6 ps, skew 15.6 to 17.5    PASS
flat timing, ``high`` SS        setup -629.3 ps flat, -570.6 hierarchical  MISS
flat timing, ``high`` FF        hold -259.9 ps, 4,815 endpoints            MISS
flat timing, ``shift`` SS       hold -555.4 ps flat, -356.7 hierarchical   MISS
SLVT share                      2.2% of the top's cells, 2.6% of the unit  PASS
floorplan, channels, pins       both levels                                PASS
scan shift, routed netlists     all 20 top chains                          PASS
four-state reset                synthesized and routed netlists            PASS
rate switch, SDF at SS and FF   shortest low phase 350.1 ps at SS,         MISS
                                357.5 ps at FF (limit 470), in steady
                                state; the mux's own registers 460.9 ps
==============================  =========================================  =======

The core tree is the main miss. Read flat, the partitions' registers
arrive 554 to 805 ps after the mux at SS, in the order of the chain that
runs east under them, so the post-tree balance, judged on placement
estimates, did not hold on the routed wires. The top's own registers spread
from 690 to 1,102 ps, as the global routes had shown (``top-grt-4``), and
its long chains of buffers shorten the low phase by 130 to 190 ps between
the mux and the registers. Flat timing is up to 59 ps worse than the
hierarchical figure in setup and 199 ps worse in shift hold, because the
partitions' flops sit at different points of that spread than their timing
views assume.

Not done in this pass
---------------------

- No route ECO at the top (``RAU_ROUTE_ECO = 0``): slew, load, setup and
  hold are as the router left them.
- The 1,058 routing violations stay, and the GDS carries them.
- The rate switch simulation checks pulses on the routed clock network; cell
  order and loss across the switch are checked on the RTL only.
- ``make signoff`` was not run from a clean checkout.

Next pass
---------

- Floorplan: spread the south strip's placement east of bank 4 (it is 30%
  full at 600 um) or lift east-west traffic to M6 over the bank row, judged
  on the detailed router's first iterations in the corridor; the grid step's
  removal of short row pieces runs from there on.
- Core tree: route its nets first and balance on those routes rather than on
  placement estimates, with fewer and stronger stages between the mux and
  the registers, so that the spread, the insertion and the low phase all
  move towards their limits together.
- Repair after global route or on the routed database (the route ECO
  stage), for slew, load and hold, once the tree holds.
- Shift hold: a repair that the legalizer can place, after the tree.
