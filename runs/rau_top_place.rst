rau_top: first synthesis and placement
======================================

The top was synthesized with the partition as a black box and placed on the
floorplan of the plan: eight partitions under the north edge at their
abstract's width plus 10 um, each bank pair centred under its partition with
its pin edges facing, the hairpin pairs, slot stacks and window macros in the
four centre columns, and the south strip for the release engine and egress.
Timing below is the project's own report (``make timing-top STAGE=3_place``)
with ideal clocks, placement parasitics and the partition's timing view from
its placed database.

.. image:: rau_top_place.png

Synthesis
---------

The first synthesis gave 69,615 cells, the latest 70,884, against 16,000
planned and 48,000 allowed by the size check (1.5 times the specification's
32,000). Of 24,108 flops, the egress holds 8,817 (16 staging rows of 256 bits
a lane), the hairpin writer 4,057 and the release engine 4,019. The memories
are 20 ``fakeram_256x128``, 4 ``fakeram_256x64`` and 2 ``fakeregfile_64x64``.

Floorplan
---------

From the partition's abstract (110.139 x 33.042 um)::

  [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 976.112 159.042 ) um

The floorplan check passes on pin sides (2,027 ports), macro orientations
(34) and channels, the widest being 10.01 um. Placement leaves the design at
49% of the core::

  Design area 75925 um^2 49% utilization.

The top's logic crowds the four centre columns and the south strip under
them, and the global placer's routing estimate is poor there::

  [INFO GPL-0042] Number of overflowed tiles: 112732 (23.70%)

Timing view of the partition
----------------------------

The first top timing used partition views written in ``shift``, where one
clock reaches both partition clock pins. ``write_timing_model`` then related
lane inputs to the core clock pin and core inputs to the lane clock pin::

  cclk_a -679.7 fab7_data[74] -> u_port7
  lclk0  -457.0 hd_seq[11]$_DFF_P_ -> u_port0

The views are now written in ``high`` with the scan paths left free
(``SDC_VIEW``), and the same placement reads:

=====================  ======  ==========  ============  =========
views                  mode    setup WNS   setup TNS     hold WNS
                               SS (ps)     SS (ps)       FF (ps)
=====================  ======  ==========  ============  =========
written in shift       high    -679.7      -1,007,277    -0.5
written in high        high    -240.2      -231,003      -0.5
written in high        low     +140.2      0             -0.5
=====================  ======  ==========  ============  =========

The placement itself was optimized against the wrong views, so a run from
synthesis with the corrected views will differ.

Release engine
--------------

In ``high`` 1,702 endpoints fail, with a median of -146 ps, nearly all in
``u_release``. The worst path starts at the registered grant context and ends
at a context's ready flag::

  u_release.grant_ctx[0]$_DFFE_PN_/QN (SDFHx1_ASAP7_75t_L)   112.0
  place29707/Y (BUFx5_ASAP7_75t_L)                  33 loads  302.4
  _081227_/Y (XNOR2x2_ASAP7_75t_R)                            733.1
  place23985/Y (BUFx6f_ASAP7_75t_L)                 19 loads  961.7
  u_release.ready_q[30]$_SDFFE_PN0P_/D                       1124.6
                                                   -240.2   slack (VIOLATED)

The grant context is decoded and compared with all 64 contexts and then
updates every context's ready, arbiter-eligible, candidate and head state in
one cycle, about 25 levels with two high-fanout nets. That is an RTL matter
and has been reported to the RTL authors with the list of failing registers;
the hairpin free-list search misses by up to 93 ps for the same reason. The
placed top is therefore about 25% over the core period in ``high``, well short
of the 5% aimed for at this stage, and meets ``low``.

Second placement
----------------

A second run from synthesis (RTL of 00:10 UTC, in which the release engine
registers a one-hot grant) used the corrected views and the synchronizer
marking. The floorplan check now passes, chains included::

  scan swap: 23944 flops swapped, 12 synchronizer flops kept
  scan: scan_out[16] has 7955 flops
  scan: scan_out[19] has 78 flops
  FLOORPLAN CHECK PASS rau_top

In ``high`` at SS the worst slack is -259.8 ps and the total -57,147 ps (from
-231,003 ps), with FF hold at -0.5 ps. The worst path now runs from
``u_release.grant_onehot[42]`` to ``u_release.cand_onehot_q[62]``, still in the
grant-to-candidate update, so the release engine stays about 28% over the
core period. The routing estimate is unchanged (23.65% of tiles overflowed).

Not checked
-----------

- ``shift`` was not timed on either placement, nor ``low`` on the second.
- In the first placement the scan swap took ``u_clocks.enable_a`` and
  ``enable_b``, second stages of the glitch-free mux's synchronizers, for
  plain flops, because synthesis names a stage after the wire it drives::

    FLOORPLAN CHECK FAIL rau_top: scan flop u_clocks.enable_a$_SDFF_PN1_ is on no chain

  Synthesis now marks every ``rau_sync2`` flop by its source line, the swap
  keeps the marked ones, and the stitcher stops on any scan flop outside its
  clock roots; the second placement passes.
- No clock tree; hold figures are with ideal clocks.
- Memory and partition timing rests on typical-only memory views and an
  abstract of the placed partition, so every figure here is an estimate.

Third placement
---------------

The grant now drives only the grant register (commit 1e07357). The bank mask
and the eligible vector take the pick that could fire, ready, advance and the
next candidate follow from the registered grant a cycle later, the class is
kept one-hot so that the search starts from one AND, the read stage looks up
context state through a one-hot context, and the hairpin's ready and count
select precomputed outcomes by the late pop. A run from synthesis with the
same floorplan and partition views as the second placement (variant ``rtl2``,
69,971 synthesized cells) reads:

=====================  ==========  ============  ==========
run                    setup WNS   setup TNS     hold WNS
                       SS (ps)     SS (ps)       FF (ps)
=====================  ==========  ============  ==========
top-place-2, high      -259.8      -57,147       -0.5
top-place-3, high      -62.3       -3,453        -0.3
top-place-3, low       +318.1      0             -0.3
=====================  ==========  ============  ==========

The failing flops by register (worst slack, count) are the drop-free
registers (``u_free.drop_q`` -62.3 ps, 8; ``drop_slot_q`` -52.1 ps, 50), then
the execute and write-back head registers near -35 ps and a handful above
-31 ps. The worst path runs from the arrival's entry mask through the
duplicate check and the accept decision into the drop free::

  u_release.data_arrival_bits[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   134.9
  _079607_/Y (OA21x2_ASAP7_75t_L)                                   630.2
  u_release.u_free.drop_q[5]$_SDFF_PN0_/D                           952.2
                                                         -62.3   slack (VIOLATED)

The drop free now leaves from a register a cycle after execute (commit
51caaaf), which removes these 58 endpoints. The same accept decision also
sets the slot macro's write enable, -59.7 ps against the macro's 50 ps setup,
through an AND2x2 that drives 25.5 fF of wire (131 ps). Placement does no
timing repair, so that path is left to the repair after the clock tree. The
next flop paths are at -35 ps, within 4% of the period.

The placement picture is unchanged in its shape: the release engine, egress
and hairpin fill the centre of the south strip and the bank-row gaps beside
the centre columns, and 23.9% of the routing estimate's tiles overflow there.

.. image:: rau_top_place3.png

Taller south strip
------------------

The same RTL was placed once more with a 48 um south strip (variant ``s48``),
which brings the die to 975.3 x 179.0 um, as tall as the plan's 180 um:

=========================  ==========  ============  ==========  ==========
run                        setup WNS   setup TNS     hold WNS    tiles
                           SS (ps)     SS (ps)       FF (ps)     overflowed
=========================  ==========  ============  ==========  ==========
top-place-3, 28 um strip   -62.3       -3,453        -0.3        23.9%
top-place-3s, 48 um strip  -46.3       -3,072        -8.4        21.3%
=========================  ==========  ============  ==========  ==========

The worst flops are now the read stage's one-hot context (-46.3 ps, 64 flops,
from a fabric queue head through the pick and the context decode) and the
distance class (-43.6 ps), with the hairpin's ready next at -31.8 ps. Setup is
within 5% of the core period at SS in ``high``; ``low`` has +334.1 ps. The
taller strip stays (commit f186c1a): the centre logic spreads down the strip
and the slot macro's write enable is no longer among the worst paths. The
routing estimate still overflows about a fifth of its tiles in the centre,
which the global route after the clock tree must settle. Both variants ran
before the drop-free change of commit 51caaaf.

.. image:: rau_top_place3s.png

Fourth placement
----------------

The base placement for the full pass (run ``top-place-4``) was built by
``make place-top`` from synthesis at 51caaaf (drop free a cycle later), with
the 48 um strip, the flow's new placement steps (port buffers on the scan
outputs, the clock mux gates pulled beside their pins) and the partition views
written from its global-routed tree. Its synthesis has 70,333 cells of the
top's own.

=========================  ==========  ============  ==========  ==========
run                        setup WNS   setup TNS     hold WNS    tiles
                           SS (ps)     SS (ps)       FF (ps)     overflowed
=========================  ==========  ============  ==========  ==========
top-place-3s, high         -46.3       -3,072        -8.4        21.3%
top-place-4, high          -258.1      -13,544       -46.3       21.0%
top-place-4, low           +122.4      0             -46.3       21.0%
top-place-4, shift         +553.4      0             -46.3       21.0%
=========================  ==========  ============  ==========  ==========

The release engine's paths stay as in ``top-place-3s``, but the hairpin writer
came out spread over a longer distance, and its pop decision, from the read
pointer's decode through four wire buffers, now misses by 258 ps into the
buffer's ready flag, its count and the cell registers::

  u_hairpin.read_ptr[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)     65.2
  place29346/Y (BUFx3_ASAP7_75t_L)                  46 loads    154.2
  wire32073/Y (BUFx4f_ASAP7_75t_L)                              538.7
  u_hairpin.ready_q$_SDFF_PN0_/D                               1147.6
                                                     -258.1   slack (VIOLATED)

Commit 9bfba22 reads the head row's flags through a one-hot read pointer and
a registered not-empty flag, which takes the decode and its 46-load net off
that path. The hold figure at FF is new with the views of the partition's
tree, whose boundary arcs now carry its clock latency; the repair after the
top's tree handles it. The floorplan check passes on this placement (widest
channel 10.01 um). The clock tree and global route of the full pass run on
this placement, since the next one was not ready in time.

Fifth placement
---------------

The hairpin change of 9bfba22 was placed in variant ``h2`` (run
``top-place-5``, 69,887 synthesized cells), with the same floorplan, flow and
views as ``top-place-4``:

=========================  ==========  ============  ==========  ==========
run                        setup WNS   setup TNS     hold WNS    tiles
                           SS (ps)     SS (ps)       FF (ps)     overflowed
=========================  ==========  ============  ==========  ==========
top-place-4, high          -258.1      -13,544       -46.3       21.0%
top-place-5, high          -113.7      -3,354        -46.3       20.6%
top-place-5, low           +266.8      0             -46.3       20.6%
=========================  ==========  ============  ==========  ==========

The writer's pop is off the list. The worst path now enters at ``hp_valid``
and runs through the accept into the occupancy adder and compare of the
buffer's ready flag, -113.7 ps, since the port's 470 ps input budget leaves
the other half of the period for them. Commit 9244fd9 works out every outcome
of the pop and of the word taken ahead, so that both only select one. The
release engine's execute paths follow at -82.1 ps (the head entry select into
the arbiter's fresh bank register) and -72.7 ps (the write-back slot), which
read -35 ps in ``top-place-3s`` on the same RTL of the engine. Those paths
move by about 50 ps from one placement to the next, so this record takes the
best of the runs as the measure of the RTL and the repair after the tree as
its margin. A placement of 9244fd9 (variant ``h3``) was started but is not
recorded here.

Sixth placement
---------------

The hairpin port fix of 9244fd9 was placed in variant ``h3`` (run
``top-place-6``, 69,628 synthesized cells), with the same floorplan, flow and
views:

=========================  ==========  ============  ==========  ==========
run                        setup WNS   setup TNS     hold WNS    tiles
                           SS (ps)     SS (ps)       FF (ps)     overflowed
=========================  ==========  ============  ==========  ==========
top-place-5, high          -113.7      -3,354        -46.3       20.6%
top-place-6, high          -115.5      -6,802        -46.3       20.7%
top-place-6, low           +264.9      0             -46.3       20.7%
=========================  ==========  ============  ==========  ==========

The hairpin is off the list. The worst paths now run from the second window
macro's read data into the execute stage's distance class and head entry
mask (-115.5 ps), the head advance forward that the plan names as the first
timing risk. In ``top-place-3s`` the same RTL of the release engine read
-35 ps there, so the window macros' distance to the release engine's read and
execute registers decides it. These macros sit in the centre columns, 84 um
tall, while the engine is placed in the strip below them. The next round
should either register the window words at the macro before the execute
stage or keep the engine's read and execute registers beside the window
macros with a region, and judge it again at placement. Hold at FF (-46.3 ps)
comes from the partition views with their tree latency and is left to the
repair after the top's tree.

Setup repair at placement
-------------------------

The next placement (``top-place-7``, RTL 14c3133, same release engine as
9244fd9) moved the two window macros to the foot of the bank row, where their
read data pins sit just above the release engine, and stood the core 0.54 um
in from the die edge (die 983.936 x 180.091 um, from the partition's new
abstract of 111.117 x 34.091 um). It read -204.4 ps, on a path that had not
been worst before::

     3   22.8  289.8  171.2  171.2 ^ u_release.e_mask_head[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    24   22.8  143.8   81.3  892.9 ^ place23040/Y (BUFx2_ASAP7_75t_L)
                            -204.4   slack (VIOLATED)

An x1 scan flop drives 23 fF with a 290 ps slew, and a BUFx2 drives the 24
select pins of the next execute registers. The placement stages of the flow
repair only slew and load; setup repair came first after the tree. Every
figure of the earlier placements was thus taken before any setup repair,
which is why they moved by 50 to 200 ps from one placement to the next on
whichever path the placer left long. A trial of ``repair_timing -setup`` on
that database took it to -2.1 ps (TNS -9.7 ps) with 227 resized cells (60
upsized, 166 to a faster threshold) and 5 buffers::

  [INFO RSZ-0094] Found 203 endpoints with setup violations.
  [INFO RSZ-0051] Resized 227 instances: 60 up, 1 up match, 0 down, 166 VT

The repair now runs after detailed placement (``flow/lib/post_detail_place.tcl``).
The same placement (``top-place-8``) was then redone from global placement
with the scan enable tree (``flow/lib/scan_enable.tcl``): ``scan_en`` reaches
its 24,520 loads through six levels of LVT buffers grouped by location and 25
repeaters, instead of the chain of about 80 repair buffers, and ``test_mode``
is buffered by placement as ``scan_en`` was::

  scan enable: 24520 loads, 6 levels, 1135 buffers, 25 repeaters

.. image:: rau_top_place7.png

=========================  ==========  ============  ==========
run                        setup WNS   setup TNS     hold WNS
                           SS (ps)     SS (ps)       FF (ps)
=========================  ==========  ============  ==========
top-place-7, high          -204.4      -13,177       -48.1
top-place-7, low           +176.1      0             -48.1
top-place-7, shift         -79.4       -125          -48.1
top-place-8, high          -0.1        -0.1          -48.1
top-place-8, low           +380.4      0             -48.1
top-place-8, shift         +586.3      0             -48.1
=========================  ==========  ============  ==========

``top-place-8`` is within the 5% aim in ``high`` (the aim allows about
-47 ps), with 77,653 cells, 14,443 um2 of cells and 0.2% SLVT. Its worst
path is a register-port path in ``rclk`` at -0.1 ps. The hold figure comes
from the partition's views taken at global route, whose clock latency the
top has not yet matched; it is repaired after the top's tree. Not checked at
this stage: flat timing and the top's synthesis, which is unchanged at
69,628 cells.

The top was placed once more (``top-place-9``) after the SDC gained the
bound on the switch synchronizers and the flow's new nets got names of their
own, from synthesis with the same RTL. It read the same -0.1 ps in ``high``,
+380.3 ps in ``low`` and +578.1 ps in ``shift``, with 77,679 cells and 0.1%
SLVT, so the 5% aim now holds from one placement to the next.

.. image:: rau_top_place9.png
