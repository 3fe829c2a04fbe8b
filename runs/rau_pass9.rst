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
