Both levels rebuilt from synthesis, with the top's clock tree changed
=====================================================================

The machine that held the build folder was replaced before the third
pass's global route ended (runs/rau_top_pass3.rst), so both levels were
rebuilt from synthesis with ``make`` from the committed files. The
partition ran at 6 threads, the top at 11.

Partition (``port-final-9``)
----------------------------

Synthesis to GDS took 21 minutes (18:14 to 18:35 on the run's clock) at
6 threads, and the three timing views one session a corner after it. The
flow's final report::

  TIMING high slow setup_wns 115.4 setup_tns 0.0 hold_wns 35.6 hold_tns 0.0
  TIMING high fast setup_wns 231.8 setup_tns 0.0 hold_wns 1.7 hold_tns 0.0
  CELLS 12207 area 2111.7 um2 slvt 3.1%

The whole ``signoff run signoff/rau_port.toml -j 4 --record`` took
15.6 minutes and ends in **SIGNOFF PASS** (27 checks passed; frozen,
antenna, rebuilt, levels, goals, faults and record not applicable)::

  PASS  slack        54 of 54 items passed, 321 s
  PASS  drc          3 of 3 items passed, 846 s
  PASS  mutants      2 of 2 items passed, 935 s
  SIGNOFF PASS rau_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Against ``port-final-8`` (runs/signoff.csv before this run), setup at SS
is +117.7 ps (+118.1), hold at FF +1.7 ps (+10.5), cell area 2,111.7 um2
(2,111.5): the same inputs give a slightly different layout at another
thread count. Hold inside the partition has less margin than before for
the flat timing across the hierarchy, where a block's hold can read a few
ps worse than alone.
