Both levels laid out again for the RTL repairs
=============================================

The RTL repairs change both levels: the partition's event counts after a
core reset with a lane clock stopped (commit 961f302), and at the top the
hairpin writer's bank choice, the class of a hairpin cell cut short by
``hp_sop`` and the power-up decision of the clock switch. The machine
that held the earlier build folders was replaced, so both levels are
built from synthesis with ``make`` from the committed files, in a new
build folder.

Partition (``port-final-13``)
-----------------------------

Built at 961f302 with 8 threads: synthesis to GDS in 32 minutes (18:10 to
18:42 on the run's clock), then the three timing views one session a
corner. The flow's final report::

  TIMING high slow setup_wns 113.8 setup_tns 0.0 hold_wns 35.2 hold_tns 0.0
  TIMING high fast setup_wns 232.1 setup_tns 0.0 hold_wns 9.9 hold_tns 0.0
  CELLS 12168 area 2111.7 um2 slvt 3.1%

The whole ``signoff run signoff/rau_port.toml -j 6 --record`` took about
24 minutes and ends in **SIGNOFF PASS** (27 checks passed; frozen,
antenna, rebuilt, levels, goals, faults and record not applicable)::

  PASS  slack        54 of 54 items passed, 512 s
  PASS  drc          3 of 3 items passed, 1168 s
  PASS  mutants      2 of 2 items passed, 1433 s
  SIGNOFF PASS rau_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Against ``port-final-9`` (runs/signoff.csv before this run), setup at SS
is +113.3 ps (+117.7), hold at FF +9.9 ps (+1.7), 10,725 synthesized
cells (10,729), cell area 2,111.7 um2. The bench figures that the
partition's run records come from the top's testbench on the top's RTL
of that commit, before the hairpin repairs.

.. image:: rau_port_final13.png

Our own checks on ``port-final-13`` (``make check-clock-tree-port
check-flat-timing-port scan-shift-port SCAN_STAGE=6_final``): the core
tree reaches its 2,113 sinks in 107.5 to 159.1 ps at SS (skew 51.6 ps;
``port-final-9`` 105.5 to 159.4), the lane tree its 794 sinks in 124.6 to
138.2 ps; flat timing passes in every mode and corner (setup +113.3 ps
at SS, hold +9.9 ps at FF); both scan chains shift through.

Top: trial of the repaired RTL (``top-place-22``, ``top-cts-16``)
------------------------------------------------------------------

The top was started before the power-up decision's RTL was final, from a
snapshot of it (commit 76ca3be on the layout branch), so that the flow's
changes for the new RTL could be judged at placement and global route.
The final RTL also holds the core reset's synchronizers in reset until a
power-up decided after ``crst_n`` has risen ends (one AND gate ahead of
two reset synchronizers), which this trial lacks; the next pass lays out
the final RTL from synthesis. A placement of the hairpin repairs alone
(items of the writer and the cut cell's class, ``top-place-22a``) ran
beside it for comparison.

Synthesis gives 69,807 cells in its own count (69,457 for the RTL freeze
candidate). Two flow changes were needed for the detector:

- Scan stitch stopped at global placement: "73 scan flops reach none of
  the roots". The detector's shift register and decision flop run on
  ``cclk_a`` ahead of the test mux, so no chain can take them. Synthesis
  now marks the flops clocked straight from ``cclk_a`` (``_noscan``), and
  the scan swap leaves them plain, as it does the synchronizer stages
  (89 flops kept, 24,231 swapped).
- On ``cclk_a`` ahead of the switch, the tree builder gave the detector's
  77 registers a tree of their own and delayed the switch's gate to it,
  so the core tree came 70 ps later on the placement estimate::

    without the detector (top-place-22a): 24199 sinks, 581.5 to 768.1 ps, p50 671.4, p95 707.3
    detector on the net:                  24199 sinks, 624.8 to 869.4 ps, p50 737.6, p95 777.7
    detector behind its own buffer:       24199 sinks, 541.6 to 786.2 ps, p50 654.4, p95 694.5

  The detector's registers are now root registers, detached before the
  tree like the switch's synchronizers and put back behind one BUFx8 at
  their centre (flow/rau_top/root_buffer.tcl).

The SDC bounds the decision register's paths to the reset synchronizers
that it clears by one core period and drops their removal check, as for
the reset ports, since those synchronizers release through their own two
flops.

The detailed placement's repair ended at +0.8 ps in ``high`` at SS
(``top-place-22``; +1.5 ps for ``top-place-22a``).

The tree step (``top-cts-16``), with the detector's registers behind
one BUFx12f beside the clock pin (the first try, with the buffer at the
registers' centre 220 um away, left their wire on the switch's gate and
gave 615.3 to 859.9 ps before the balance, and a try before it stopped
on EST-0104 since the buffer was made after the estimate)::

  clock balance tree step before: 24199 sinks, 549.7 to 794.3 ps, p1 586.7, p5 596.8, p50 662.5, p95 702.6, p99 730.5
  clock balance tree step after:  24199 sinks, 643.1 to 793.8 ps, p1 650.4, p5 659.5, p50 681.5, p95 699.4, p99 722.9
  setup repair: final +0.566 ps (high, SS, placement estimate)
  hold repair: 2122 hold buffers, final +15.0 ps
  SHIFT HOLD slow -384.7 ps, fast -78.0 ps (before the global route's shift step)

Setup met after the tree step for the first time (the seventh pass's
``top-cts-14`` ended at -30.6 ps), with p95 of the sinks 12 ps earlier,
but with 2,122 hold buffers against 812; why hold repair needed more was
not read. Global route had started when this record was written and its
result is not in it. None of this trial's flow changes (the ``_noscan``
mark, the root register buffer, the SDC for the decision register) has
landed, since they need the detector's RTL, which has not landed either.

Not run on the top this time: detailed route, finish, sign-off and our
own checks; the README's top figures stay those of the seventh pass.
