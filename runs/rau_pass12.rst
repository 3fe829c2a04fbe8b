Power-up detector under scan and on a clock tree of its own
===========================================================

In ``top-final-7`` the power-up detector's 73 flops (``overlap[71:0]``
and ``power_rst_n``) hung with the switch's synchronizers on one buffer
on ``cclk_a`` (``root_buffer_1_net``, 81 clock pins, 587 ps of clock
slew on the extracted routes). Sign-off's slack item failed minimum
pulse width on those pins in every mode and corner (worst -113.4 ps at
SS), and the project's scan shift check failed on the 73 flops, which
``cclk_a`` reached around the test muxes. This pass mends both and
takes the top again through placement, the tree step and global route.
It does not reach the detailed route: the last finished layout stays
``top-final-7`` (RTL 7de78c2, flow 8f85e04, runs/rau_pass11.rst).

RTL and testbench
-----------------

Commit 2281aa7 gives the detector its own test mux (``u_power_test_mux``:
``cclk_a``, or ``tclk`` while ``test_mode`` is high); its two reset
synchronizers, the overlap record and the decision register run on the
mux's output. Test mode already holds every reset that the decision
drives inactive, so shifting through the detector resets nothing. The
behaviour at the ports is unchanged: ``make test`` passes all 13 runs,
with the ``low`` run's overlap cases (1, 5, 10 and 20 ns in both orders,
and the power-up from low rate).

The ``resets`` run gains ``power_up_detector_on_test_clock`` (commit
6699f3d): in test mode, with ``cclk_a`` held low and ``tclk`` running,
the decision must fall after 80 ``tclk`` edges of both resets low and
rise after 80 edges of both high; then a power-up and traffic on all
lanes. The decision is no port, so the case reads it through the clock
probe that ``make sim`` binds into the clock block, and the sign-off
bench, which has no probe and also runs on netlists, prints the case as
skipped. On e598fab's RTL, in a worktree with the new bench, it fails:
"power-up decision 1 after 80 tclk edges with crst_n and rrst_n low in
test mode, expected 0".

``signoff run signoff/rau_top.toml --only
lock,design,bench,coverage,mutants`` passes on 45b21ad (5 of 5 items;
the main bench alone at 75.0% of the control mutants).

CI failure at the previous stop
-------------------------------

The previous stop's CI failed in ``make formal-bad``: the planted bad
case that forms the power-up reset from ``crst_n || rrst_n`` is a patch
of ``rau_clocks.sv``, which no longer applied once the detector took
``power_clk``, and the target stopped without a word. The patch is
rewritten for the new RTL and the target now says when a patch does not
apply (commit 15d4cb5); all three bad cases fail as planted. A
clean-clone trial of ``.ci/run`` on 6699f3d showed that step as the
only failure (8 of 9 passed, 24 min 28 s).

Flow changes
------------

- Tree step (commit 45b21ad): a hand-built tree for the detector's clock,
  as for the core clock: taps of ``RAU_TREE_BUFFER`` over the flops, a
  branch buffer at their centre, and a feed buffer beside the mux with a
  repeated wire to the branch. The tree builder is kept off the
  detector's nets and off ``cclk_a``; in a small trial it had cloned the
  mux's output gate for every flop and delayed ``cclk_a`` to balance
  the clones against the switch's gate. The root buffer on ``cclk_a``
  (``flow/rau_top/root_buffer.tcl``) is no longer placed; the script
  stays in the tree, last run at 8f85e04 (``top-final-7``).
- Scan: synthesis no longer marks ``cclk_a`` flops as unscanned, so the
  detector's flops become scan flops, and ``RAU_SCAN_JOIN`` puts them on
  chain 19 with the register tree's.
- Scan and clock cells (commit 34a6ecf), from ``top-place-25`` and
  ``top-cts-19`` below: chain 19 takes the register tree's flops first,
  then the detector's behind a lockup latch (``DLLx1``, open while the
  register tree's clock is low, on that tree's root net); placement
  moves the switch's eight root registers beside the clock pins with
  the switch's gates; the SDC bounds the latch's link into the
  detector's flops by one scan period in the functional modes, where
  the latch runs on ``rclk`` and the flops on ``cclk_a``, and sign-off
  lists it as a crossing.

First placement and tree step (``top-place-25``, ``top-cts-19``)
-----------------------------------------------------------------

From 45b21ad, 8 threads. Chain 19 held 151 flops (78 of the register
tree and the detector's 73); placement ended at **+1.9 ps** at SS in
``high`` with 82,126 cells.

``make scan-shift-top SCAN_STAGE=3_place`` failed::

  FAIL rau_top: chain 19 crosses from u_clocks.u_reg_test_mux to u_clocks.u_power_test_mux at u_clocks.overlap[33]$_DFF_P_ without a lockup latch

The stitch ordered the chain by clock nets in serpentine order, so it
passed between the two trees wherever their flops met. In test mode both
trees take ``tclk``, but through different muxes and trees, and the
check asks for a lockup latch at each such crossing.

The tree step built the detector's tree as planned::

  clock tree u_clocks.power_clk: 77 registers on 8 taps, 0 feed repeaters
  [WARNING CTS-0042] Skipping root net cclk_a, specified by the user...

The detector's flops stand at x 121 to 125 um, y 82 to 88 um; the feed
buffer beside the mux drives 112 um of wire (21 fF) to the branch, and
the flops' clock slew is at most 12.0 ps at SS on the placement estimate,
at 193 ps of latency. ``make pulse-width-top STAGE=4_1_cts`` read no
pulse width violation at SS or FF (worst slack 539.0 ps at SS, on a
lane reset synchronizer). The setup repair ended at +0.4 ps.

But the switch's root registers on ``cclk_a`` now hung on the pin's own
net: four of them stood 255 um from the pin, beside the detector, and
the pin's wire (48.8 fF) gave their clock pins **621.6 ps** of slew at
SS, and the switch's gate 191.8 ps. The core tree's sinks came 80 to
90 ps later than in ``top-cts-18`` (581.7 to 801.0 ps before the column
balance, against 503.8 to 708.1 ps). Placement now moves those
registers beside the pins (commit 34a6ecf), and the run was stopped
after the tree step for the second placement below.

Partition rebuilt (``port-final-15``)
-------------------------------------

The scan stitch is an input of the partition's placement too, so
``make`` laid the partition out again from placement at 34a6ecf (8
threads, about 17 minutes to the views). It has no joined tree and no
lockup latch, and its final report is that of ``port-final-13`` to the
figure::

  TIMING high slow setup_wns 113.8 setup_tns 0.0 hold_wns 35.2 hold_tns 0.0
  TIMING high fast setup_wns 232.1 setup_tns 0.0 hold_wns 9.9 hold_tns 0.0
  CELLS 12168 area 2111.7 um2 slvt 3.1%

Its GDS was not written again in this pass (``grt-top`` does not need it).

Second placement (``top-place-26``)
-----------------------------------

From 34a6ecf, 8 threads. The stitch and the clock cells print::

  scan stitch: chain 19 on u_clocks.u_reg_test_mux.u_nand_out, 151 flops, 1 lockup latches so far
  clock cells: 11 gates of the clock muxes beside the clock pins
  clock cells: 8 root registers beside the clock pins

Placement ends at **+1.1 ps** at SS in ``high`` with 82,182 cells.
``make scan-shift-top SCAN_STAGE=3_place`` passes: 24,304 scan flops of
the top's own (73 more than before), all 20 chains load and unload
without an error, and chain 19 runs from the register tree to the
detector's tree through its one latch::

  chain tree                                  length inverted latches measured compared errors  verdict
     19 u_clocks.u_reg_test_mux/u_clocks.u_power_test_mux     151        1       1      151    15999      0  PASS
  SCAN SHIFT PASS rau_top

Tree step (``top-cts-20``)
--------------------------

32 minutes. The detector's tree is that of ``top-cts-19`` (77 registers
on 8 taps). With the root registers beside the pins the core tree's
sinks are back where ``top-cts-18`` had them, before and after the
column balance's 601 delay cells::

  clock balance tree step before: 24199 sinks, 511.1 to 723.0 ps, p1 541.7, p5 549.2, p50 613.3, p95 645.7, p99 681.5
  clock balance tree step after: 24199 sinks, 591.1 to 723.0 ps, p1 598.7, p5 606.8, p50 623.2, p95 645.1, p99 677.5

(``top-cts-18``: 503.8 to 708.1 ps before, 583.0 to 703.4 ps after;
``top-cts-19``: 581.7 to 801.0 ps before.) The setup repair started
from 285 endpoints and ended at **+0.4 ps**; the hold repair added
2,651 buffers at 3,878 endpoints (89,675 cells). The shift step before
global route reads shift hold -299.3 ps at SS and -181.1 ps at FF,
which the shift step after global route repairs.

``make pulse-width-top STAGE=4_1_cts`` reads, on the placement
estimate, a worst clock slew of **55.1 ps** at SS on the 83 clock pins
of the switch's synchronizers and the detector (``u_sync_a``'s first
stage), against 621.6 ps in ``top-cts-19`` and 587 ps on
``top-final-7``'s extraction; the detector's own flops see at most
12.0 ps. OpenROAD's pulse width check covers only the kit's pulse
width arcs without a condition, which on this top are the 32 lane reset
synchronizers' (worst slack +538.9 ps at SS); the scan flops' and most
plain flops' arcs carry a condition. For them the kit's table asks
about the clock slew itself above 40 ps (``SDFHx1`` at SS: 40.0 ps at 5
to 20 ps of slew, 80.6 ps at 80 ps, 321.0 ps at 320 ps), so at 55 ps of
slew the required width is about 55 ps against ``cclk_a``'s half
period of 470.6 ps. Sign-off's slack item, which failed these pins on
``top-final-7``, needs a routed database and was not run in this pass.

.. image:: rau_top_cts20.png

The top after the tree step of this pass (``4_cts.odb`` of
``top-cts-20``, ``make picture``).

Global route (``top-grt-19``)
-----------------------------

No overflow after **14 extra iterations in 1 h 24 min 25 s** (6.3 GB,
mostly on one thread), where ``top-grt-18`` needed 14 and 44 min 28 s.
Total wire 2,767,465 um (``top-grt-18``: 2,721,471 um). The congestion
reports after 5 and 10 extra iterations were not read in this pass.

Balance step (``top-bal-16``)
-----------------------------

The core tree's sinks on the global routes before the balance: 610.1
to 743.7 ps (p50 652.8, p95 675.3; ``top-bal-15``: 604.6 to 741.5 ps),
353 delay cells; the slew repair met 473 nets over the slew or load
limit and left 15.

The balance step was still in its memory hold padding when this record
was committed, so it had written no database; it was stopped there,
with the shift step after it not run. No timing of the global routes is
recorded for this pass.

Left open
---------

- Detailed route, route ECO and finish of this pass; sign-off's whole
  run (pulse width in its slack item among it) and the project's own
  checks on a routed database of it (scan shift, clock trees, flat
  timing, rate switch, four-state run).
- Every open item of ``top-final-7`` (runs/rau_pass11.rst) stands:
  setup -35.7 ps at SS on one clock gating check, flat setup -90.3 ps
  and hold -4.8 ps, 8,068 route violations with drc and lvs, 840 slew
  pins at SS, the core tree 565.9 to 709.2 ps with 143.3 ps of skew,
  and the rate switch's 409.4 ps low phase.
- Sign-off's crossings item has not run on a netlist with the lockup
  latch, so its listing of ``scan_lockup_*`` is untried.
