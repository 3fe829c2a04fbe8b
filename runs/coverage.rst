Line and branch coverage of the RTL
===================================

``make coverage`` builds the main testbench (``rau_tb``) and the directed
testbench (``rau_tb_directed``) again with Verilator's ``--coverage-line``,
repeats every run of both with the plusargs of ``make test`` and of the
directed bench's registration, and judges the RTL under ``rtl/`` with
``scripts/coverage.py``. The target fails when lines or branches fall under
90% in total, when a run fails, times out or leaves no data, when a tool is
missing, or when the data cannot be read. The bench files, ``sim/macros`` and
the kit's cell models are instrumented too but are not judged.

What is counted
---------------

Verilator places one point on each process body and one on each arm of a
branch. The script adds up every instance and every run, so a module counts
once, and so does a parameterised copy.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Figure
     - Points
   * - Branches
     - Each arm of ``if``, ``else if`` and ``else``, including the unwritten
       ``else`` of an ``if`` that has none, each ``case`` item including
       ``default``, and both arms of every ``?:``, also in continuous
       assignments
   * - Lines
     - Every source line that some point names as its own (the straight-line
       statements of a process body and the statements of each arm). A line
       is reached when any point that names it is reached.

Continuous assignments without ``?:``, declarations and instances are not
lines. Files with no process and no ``?:`` have no points at all and are
listed as such (the clock and memory wrappers, ``rau_clocks``,
``rau_clk_switch``, ``rau_seq`` and ``rau_pkg``).

The script excludes 29 points, each with its reason in the script, and lists
them in the report. An excluded point that a run reaches fails the target,
since its reason is then wrong.

- Seven constant functions in ``port_crc32``, ``port_secded`` and
  ``rau_hp_secded`` (28 points). They fill localparam tables at elaboration
  and never run in simulation.
- The arm of ``rau_rel_queue`` in which a third descriptor arrives while two
  wait. ``rau_release`` asserts that no queue overflows, so a run that
  reached it would fail.

Results
-------

The first full run left two points unreached beyond the exclusions, and both
are rules of the interface specification that no run exercised.

- ``port_rx.sv`` line 79, the valid word with no start while no cell is
  open. The specification says that words outside a cell are ignored.
- ``rau_reg_count.sv`` line 19, a counter at 0xFFFF that takes another
  event. The specification says that every counter saturates at 0xFFFF.

We added two runs to the directed bench for them. Their expected values come
from the register map and the lane and hairpin rules, not from the RTL.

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

Both were seen to fail on broken copies of the RTL built outside the
repository. With the saturation arm of ``rau_reg_count`` removed, the counter
wraps and ``saturation`` reports::

   ERROR 81186.300 ns: DROP 0,4 (0x104) reads 0x2, expected 0xffff

With ``port_rx`` passing a word on while no cell is open, ``stray_words``
counts corrected headers that were never sent (``DROP 2,7 (0x117) reads 0x1,
expected 0x0``). With ``rau_hairpin`` writing a row while no cell is open, a
cell with an unknown tag leaves and the next hairpin cell never does.

The totals below are on the working tree of commit 1e37fea, with the
exclusions applied.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Runs
     - Lines
     - Branches
   * - Main bench, 11 runs
     - 1,576 of 1,584 (99.5%)
     - 538 of 544 (98.9%)
   * - and the directed runs ``filter``, ``lanes``, ``classes``, ``overflow``
     - 1,582 of 1,584 (99.9%)
     - 542 of 544 (99.6%)
   * - and ``stray_words``, ``saturation``
     - 1,584 of 1,584 (100%)
     - 544 of 544 (100%)
   * - ``latency`` alone (planted input)
     - 1,409 of 1,584 (89.0%)
     - 440 of 544 (80.9%)

Without the exclusions the last full run gives 95.6% of lines and 97.7% of
branches. The main bench alone misses FULL and OVERFLOW (``port_alloc.sv``
line 123, ``port_rx.sv`` line 249) and the second entry of the descriptor
queue, which the directed ``filter`` and ``overflow`` runs reach.

Signoff's own coverage check, run on the main bench and the four registered
directed runs, listed the same three points as unreached
(``port_rx.sv:79``, ``rau_reg_count.sv:19``, ``rau_rel_queue.sv:37``). It
counts lines in its own way and gave 99.5% of lines and 98.7% of branches.

Planted inputs
--------------

``make coverage`` also runs ``coverage-bad``, which must see the script fail
on two inputs under ``tests/cases``:

- ``coverage_latency_only.txt`` names the latency run alone, which gives
  ``coverage: FAIL branch coverage 80.9% against 90%`` (exit 1).
- ``coverage_unparsed.dat`` is a Verilator data file whose last line has
  lost its count, which gives ``coverage: FAIL, cannot judge:
  tests/cases/coverage_unparsed.dat:4: unparsed line`` (exit 2).

Wall time
---------

From an empty ``build/coverage``, with the machine shared at a load of 16 on
15 cores, the target took 3 min 35 s on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Time
   * - Both benches, built side by side with 2 jobs each
     - 110 s and 120 s
   * - 17 runs, 4 at a time, ``saturation`` first
     - 85 s, of which ``saturation`` takes 62 s
   * - Report and planted inputs
     - under 2 s

The C++ is compiled at ``-O0``. At ``-Os`` the main bench's sequence, a single
coroutine of 4.3 MB, took 175 s to compile alone, and the whole build
207 s, against 47 s at ``-O0``. The runs are about 2.5 times slower at
``-O0``, which costs less than a minute over all.

Not checked
-----------

- Toggle coverage, which signoff applies to the files without points, is not
  measured by this target.
- Expression coverage (each term of a condition) is not measured.
- ``stray_words`` and ``saturation`` are not yet registered as runs of the
  directed bench in ``signoff/rau_top.toml``, so signoff's bench, coverage
  and mutant checks do not run them. ``saturation`` would add about 20 s per
  pass of the directed runs at ``-Os``, by estimate from the speed of the
  other runs.
