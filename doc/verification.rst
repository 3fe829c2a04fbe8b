Nabarlek-RAU verification plan
==============================

Nabarlek-RAU's main job is ordering: every source context's cells must leave
in sequence order, once each, with every drop counted in its class. We verify
it at three levels. Two Murphi models check the ordering protocol and the
release engine's pipeline before and beside the RTL. A reference model
(``model/rau_model_pkg.sv``) holds the cell format, the sequence rules, the
counters and the register map of the interface specification. A self-checking
top-level testbench (``tb/rau_tb.sv``), written from the specification apart
from the RTL, drives every port and compares the egress and the registers with
the reference model. The sign-off command then runs the testbench on RTL and
netlists, measures coverage and draws mutants.

Figures
-------

The testbench prints two figures that the specification's goals judge.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Figure
     - Definition
     - Goal
   * - ``egress_words_per_kcycle``
     - Egress transfers times 1,000, divided by the core cycles of a window of
       at least 4,000 cycles with ``eg_ready`` high, in the sustained workload
       run (all lanes and the hairpin, 64 contexts, ``high``)
     - at least 1,000
   * - ``cell_latency_cycles``
     - Worst cell of the latency run (``high``, no contention), from the lane
       clock edge that samples the cell's last word to the core clock edge that
       presents its first egress word, in core cycles rounded up
     - at most 32

Only the latency run prints ``cell_latency_cycles``. The one-context and
hairpin-heavy runs print their own throughput figures for DR-1. The sustained
workload also gives the switching activity for power.

Runs
----

The testbench has at most twelve runs, together under 40 seconds, each with a
watchdog. The table is filled from the testbench as its runs are settled.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it covers
     - Result
   * - ``workload``
     - Sustained traffic on all lanes and the hairpin over 64 contexts in
       ``high``, the throughput figure and the power activity
     - not yet run
   * - ``latency``
     - Single cells with no contention, the latency figure
     - not yet run
   * - ``low``
     - Traffic in ``low``
     - not yet run
   * - ``errors``
     - Every drop class and the lost cell, hole skip and re-arm
     - not yet run
   * - ``resets``
     - Each reset alone in mid-traffic and at its minimum length, resets
       together, and an access in the first cycle after each reset
     - not yet run
   * - ``rateswitch``
     - The rate switch both ways with traffic held and cells buffered
     - not yet run
   * - ``backpressure``
     - ``eg_ready`` random and held low for long stretches
     - not yet run
   * - ``regport``
     - The four-phase handshake, reset values, counters and priority order
     - not yet run
   * - ``ordering``
     - Races on one context: arrivals against advances, both streams, duplicates
       and late cells
     - not yet run
   * - ``one_context``
     - One context sprayed over all lanes (DR-1)
     - not yet run
   * - ``hairpin_heavy``
     - Hairpin-heavy traffic (DR-1)
     - not yet run

Directed cases
--------------

Open until the testbench's case list is settled.

Models
------

Open until the models' findings are recorded.

Mutants and coverage
--------------------

Mutants run in CI from the first landing whose testbench passes, and a
survivor is answered with a better test. Coverage of 90% of lines and branches
joins CI at RTL freeze. Neither has run yet.

Left out
--------

Open.
