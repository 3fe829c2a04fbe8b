Flow gate of the CI run
=======================

``make flow-ci`` takes the partition from RTL through global placement and
then reads the placed database once per mode with the committed SDC
(``scripts/flow_gate.tcl``). It fails on a constraint that matches nothing
(OpenSTA's "not found" warnings are counted), on an unconstrained endpoint
or unclocked register (``check_timing``), on a macro that is not fixed, off
the manufacturing grid, outside the core, overlapping another or in an
orientation other than R0, MX, MY or R180, and on a supply pin of any cell
that is not on a supply net or a supply net without a grid.

First run
---------

The gate failed on its first run, on two real faults::

  FLOW GATE FAIL high: Warning: There are 2 unconstrained endpoints. {scan_out[0]} {scan_out[1]}
  FLOW GATE FAIL high: supply pin place1345/VDD is not on a supply net

- The functional modes cut ``scan_out`` with ``set_false_path``, which
  ``check_timing`` counts as unconstrained. They now bound it with
  ``set_max_delay`` of one scan period, on the outputs that a stitched chain
  drives.
- Buffers that timing-driven global placement inserts have no supply
  connection until ``global_connect`` runs again, which the stock flow does
  only in its final report. The global and detailed placement hooks now run
  it.

Second run
----------

After both fixes the gate passes in every mode, and the whole target took
6 min 40 s on 8 threads from RTL::

  FLOW GATE PASS high: 6 macros legal, constraints matched, endpoints constrained
  FLOW GATE PASS low: 6 macros legal, constraints matched, endpoints constrained
  FLOW GATE PASS shift: 6 macros legal, constraints matched, endpoints constrained

The message counted each macro twice; it now counts three.

Not checked
-----------

- The gate has no planted bad case of its own; it was seen to fail on the
  two faults above. The floorplan check's planted case is
  ``tests/cases/floorplan_bad.tcl``, which ``make check-floorplan`` runs as an
  expected failure (macro mirrored about x, a lane pin moved to the south
  edge, routing up to M7), and which failed for exactly those three reasons.
- ``check_power_grid`` is not run on the globally placed database, because
  unlegalized cells do not sit on the rails.
