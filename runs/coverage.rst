Line and branch coverage of the RTL
===================================

Coverage is judged by signoff's coverage check, which builds the main
testbench (``rau_tb``) and the directed testbench (``rau_tb_directed``) with
Verilator's line coverage, runs every registered run of both and counts the
RTL under ``rtl/``. It counts both arms of every ``if`` and ``?:`` and every
``case`` item as branches, together with the lines that they and the process
bodies hold. A module's instances count once, and constant functions are not
counted. The bar is 90% of lines and of branches at both levels. CI runs the
check with ``signoff run signoff/NAME.toml --only ...,coverage,...``.

We read the unreached points that the check lists in
``coverage/uncovered.txt`` and answered each one with a directed case written
from the interface specification, or with the reason why no run can reach it.

Unreached points
----------------

An earlier run of the check, on the RTL of 1e07357 with the main bench and the
directed runs ``filter``, ``lanes``, ``classes`` and ``overflow``, left three
points.

- ``port_rx.sv`` line 79, a valid word with no start while no cell is open.
  The specification says that words outside a cell are ignored.
- ``rau_reg_count.sv`` line 19, a counter at 0xFFFF that takes another event.
  The specification says that every counter saturates at 0xFFFF.
- ``rau_rel_queue.sv`` line 37, the arm in which a third descriptor arrives
  while two wait in a release engine queue. ``rau_release`` asserts that no
  queue overflows, so a run that reached it would fail. It stays unreached.

New directed runs
-----------------

Two runs were added to the directed bench for the first two points. Their
expected values come from the register map and the lane and hairpin rules, not
from the RTL. Both are registered in ``signoff/rau_top.toml``, and
``stray_words`` also in ``signoff/rau_port.toml``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``stray_words``
     - Every lane and the hairpin send two valid words with no start before
       their first cell and three between two cells. Both cells leave, and all
       72 DROP counters read 0.
   * - ``saturation``
     - Every lane and the hairpin send 65,535 one-word cells, each cut by the
       next start. Each lane's CRC counter and the hairpin's HDR_BAD counter
       read 0xFFFF. After three more cuts they still read 0xFFFF, a write
       clears them, and two more cuts read 2. The run simulates about 95 us.

The lane and hairpin drivers of the directed bench gained two kinds of queue
entry for this, words with no start and a first word repeated with a start on
each.

Both runs were seen to fail on broken copies of the RTL, built outside the
repository. With the saturation arm of ``rau_reg_count`` removed, the counter
wraps and ``saturation`` fails at the check after the three extra cuts::

   ERROR 81186.300 ns: DROP 0,4 (0x104) reads 0x2, expected 0xffff

With ``port_rx`` passing a word on while no cell is open, ``stray_words``
counts corrected headers that were never sent::

   ERROR 3576.300 ns: DROP 2,7 (0x117) reads 0x1, expected 0x0

With ``rau_hairpin`` writing a row while no cell is open, a cell with an
unknown tag leaves and the next hairpin cell never does. A probe run with
bursts of 1,000, 2,000 and 3,000 cuts read 1,000, 3,000 and 6,000 on every
source, so the crossing of the partition's event counts loses and adds
nothing at one cut per lane cycle.

Results
-------

The first row is from an earlier run of the check on the RTL of 1e07357, and
the others are from clean exports with ``-j 4``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Top level, ``rau_top``
     - Lines
     - Branches
     - Unreached
   * - Before, RTL of 1e07357
     - 1,582 of 1,584 (99.87%)
     - 542 of 545 (99.45%)
     - 3 points
   * - After, 2a00469
     - 1,592 of 1,592 (100%)
     - 546 of 547 (99.82%)
     - ``rau_rel_queue.sv:37``
   * - After, fe52add
     - 1,600 of 1,600 (100%)
     - 548 of 549 (99.82%)
     - ``rau_rel_queue.sv:37``
   * - Main bench alone, fe52add
     - 99.5%
     - 98.7%
     -

The check notes that 28 points in constant functions are not counted, and
that at a release only the design's own bench binds, which gives the last row.
The counts of lines and branches grew with the release engine's change in
51caaaf and the hairpin's in 9bfba22. The check took 190 s on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Partition, ``rau_port``
     - Lines
     - Branches
     - Unreached
   * - 2a00469
     - 373 of 373 (100%)
     - 121 of 121 (100%)
     - none
   * - Main bench alone, 2a00469
     - 98.9%
     - 97.5%
     -

The partition's check took 165 s and leaves 22 points of constant functions
uncounted. It was not run before ``stray_words`` joined its directed runs, and
no partition RTL changed between 2a00469 and fe52add.

Not checked
-----------

- Expression coverage (each term of a condition) is not measured.
- ``saturation`` is registered only at the top. The DROP counters sit in the
  top's register file, and the partition is fully covered without the run.
- The queue overflow arm is not excluded in the configuration, and the
  figures stand well above the bar with it counted.
