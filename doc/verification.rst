Nabarlek-RAU verification plan
==============================

Nabarlek-RAU's main job is ordering. Every source context's cells must leave
in sequence order, once each, with every drop counted in its class. We verify
it at three levels. Two Murphi models check the ordering protocol and the
release engine's pipeline. A reference model
(``model/rau_model_pkg.sv``) holds the cell format, the sequence rules, the
counters and the register map of the interface specification. A self-checking
top-level testbench (``tb/rau_tb.sv``), written from the specification apart
from the RTL, drives every port and compares the egress and the registers with
the reference model. The sign-off command then runs the testbench on RTL and
netlists, measures coverage and draws mutants.

Testbench
---------

The testbench drives the eight lanes, the hairpin and the register port with
their own bus models (``tb/rau_tb_lane.sv``, ``tb/rau_tb_hairpin.sv``,
``tb/rau_tb_regport.sv``) and takes the egress with ``tb/rau_tb_egress.sv``.
Its traffic generator visits the sources round robin, starting each cycle at
the source after the last one served, so that a context spreads over every lane
and the hairpin. Every egress cell is checked byte for byte and for per-context
order against the reference model. Every run ends by reading all 72 DROP
counters and SKIP_COUNT and comparing them with the model. Each case prints
``CASE name PASS`` or ``CASE name FAIL``, and a run passes when its last line
is ``BENCH PASS``. A watchdog ends a run that hangs.

The testbench clocks its own hairpin source and egress sink from the selected
rate, not from the unit's core clock, so a unit that moved to the wrong clock
shows as lost or doubled words. Its scoreboard was seen to fail once with
``+mutate_expect=1``, which flips one expected bit of the first cell.

The ``ratereverse`` run also watches the unit's core clock and the two enables
of its clock switch. Neither is a port, so ``make sim`` and ``make test`` bind
a probe (``tb/rau_tb_clock_probe.sv``) into the clock block. It fails on a
high or low phase shorter than 470 ps and on both enables high together. The
sign-off bench must not reach inside the design and also runs on netlists, so
it is built without the probe and leaves ``ratereverse`` out, and the run fails
at once if the probe is missing. With the switch's select taken straight from
RATE, the run was seen to fail on both enables high in the forced case, in
reversals 2.25 to 3.75 ns after a write from high rate (seed 0).

The probe also carries the clock block's power-up decision, which no port
shows outside scan. The ``resets`` run's ``power_up_detector_on_test_clock``
case reads it in test mode with ``cclk_a`` held low and ``tclk`` running, and
prints ``CASE power_up_detector_on_test_clock SKIPPED`` where the probe is
absent (the sign-off bench and its netlist runs). With the detector clocked
from ``cclk_a`` alone, as in commit e598fab, the case was seen to fail:
"power-up decision 1 after 80 tclk edges with crst_n and rrst_n low in test
mode, expected 0".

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
       5,000 cycles with ``eg_ready`` high, in the ``workload`` run
     - at least 1,000
   * - ``cell_latency_cycles``
     - Worst cell of the ``latency`` run, from the lane clock edge that samples
       the cell's last word to the core clock edge that presents its first
       egress word, in ``cclk_a`` cycles rounded up
     - at most 32

The ``latency`` run also prints the figure to the last word, on a plain line.
The ``one_context`` and ``hairpin_heavy`` runs print
``one_context_words_per_kcycle`` and ``hairpin_heavy_words_per_kcycle``. The
plan expects at most 667 for one context alone, because a context is granted at
most once every six cycles. Two grants in a row from one bank are 11 cycles
apart, not 8. A lane releases the bank when it requests the cell's last row, 7
cycles after the grant, and the bank mask's register and the three-cycle
arbiter take 4 more cycles before the next grant. A backlog held in one bank
therefore drains at 4 words in 11 cycles (364 per 1,000), not at half rate
(500). No run is limited by this, and we record it without a change. The
``workload`` run gives the switching activity for power.

Runs and cases
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Run
     - Case
     - What it checks
   * - ``workload``
     - ``workload_64_contexts``
     - Eight lanes (45% idle words) and the hairpin (30% idle), 64 contexts,
       random offsets and cells sharing a word, with at most 24 cells in flight
       per source (40 on the hairpin) so that the offered load stays above the
       egress rate
   * - ``latency``
     - ``latency_single_cells``
     - 48 single cells, one at a time, on every lane and at all 16 offsets,
       first cells of contexts and later ones
   * - ``low``
     - ``low_rate_switch_by_register``
     - RATE written to 1 with traffic held, CLKSTAT polled, lanes at 415 MHz,
       then traffic
   * - ``low``
     - ``case5_core_reset_keeps_low_rate``
     - ``crst_n`` alone (64 ns) in mid-traffic at low rate. RATE still reads 1,
       CLKSTAT reads 2 and traffic continues.
   * - ``low``
     - ``reset_overlap_core_first``
     - At low rate, ``crst_n`` low for 64 ns and ``rrst_n`` low for 100 ns from
       1, 5, 10 and 20 ns before ``crst_n`` rises. After each overlap RATE
       reads 1, CLKSTAT 2, and traffic on ``cclk_b`` leaves in order.
   * - ``low``
     - ``reset_overlap_register_first``
     - As above with ``rrst_n`` low for 100 ns first and ``crst_n`` low for
       64 ns from 1, 5, 10 and 20 ns before ``rrst_n`` rises.
   * - ``low``
     - ``power_up_from_low_rate``
     - Every reset low together for 100 ns at low rate: RATE reads 0, CLKSTAT
       1, and traffic resumes at high rate.
   * - ``errors``
     - ``err_crc_lost_cell``
     - Payload corrupted on a lane: CRC counted, the head advances with no
       output, later cells leave
   * - ``errors``
     - ``err_lane_error_flag``
     - Lane error on a middle word: CRC counted, hole skipped after
       HOLE_TIMEOUT (300), SKIP_COUNT
   * - ``errors``
     - ``err_truncated_cell``
     - Cell cut at 100 bytes by the next start: CRC counted, hole skipped
   * - ``errors``
     - ``err_header_single_bit``
     - Single flips of header bits and check bits on lanes and the hairpin:
       HDR_CORR, the header corrected and the check byte as received
   * - ``errors``
     - ``err_header_double_bit``
     - Double flips on a lane and the hairpin: HDR_BAD, hole skipped
   * - ``errors``
     - ``dr15_context_n_ctx_and_127``
     - Contexts 64 and 127 on a lane and the hairpin, and a corrected header of
       context 67: HDR_BAD only
   * - ``errors``
     - ``err_stale``
     - Cells behind the head on lanes and the hairpin: STALE
   * - ``errors``
     - ``err_duplicate``
     - Duplicates from another lane, the same stream and the other stream:
       DUPLICATE per source
   * - ``errors``
     - ``err_beyond_window``
     - 33 and 40 ahead while a hole holds the head: BEYOND, and no re-arm
       because the window is not empty
   * - ``errors``
     - ``err_hole_timeout``
     - Two holes in a row and two skips
   * - ``errors``
     - ``err_hairpin_cut_by_sop``
     - Hairpin cell cut after three words by ``hp_sop``: HDR_BAD, hole skipped
   * - ``errors``
     - ``hairpin_cut_with_banks_full``
     - Banks 8 and 9 filled by 64 hairpin cells held behind missing heads, then
       a cell of another context cut after 1 to 7 words by the next
       ``hp_sop``: DROP 8,3 counts the cut cell and DROP 8,5 the whole one
   * - ``errors``
     - ``hairpin_cut_behind_head``
     - A hairpin cell 0 to 7 behind the head cut after 2 to 7 words by the
       next cell, which leaves: HDR_BAD, never STALE
   * - ``errors``
     - ``case1_rearm_after_lost_cells``
     - Lost header at H, H+1 to H+31 stored, H+32 to H+35 BEYOND, skip, H+280
       BEYOND with empty windows, re-arm after HOLE_TIMEOUT, and H+281 sets a
       new head and leaves
   * - ``errors``
     - ``m1_rearm_late_duplicate``
     - After a re-arm, a late copy of a cell that has already left is STALE,
       and the next cells set the head and leave (DR-22)
   * - ``resets``
     - ``dr6_core_reset_mid_traffic``
     - ``crst_n`` alone (64 ns) in mid-traffic with sources keeping their
       numbering. ``eg_valid`` and ``hp_ready`` low at once, a hairpin cell held
       through the reset and taken at the first ready, a register write at the
       first ``rclk`` edge after release, lane cells from the eighth lane edge.
   * - ``resets``
     - ``rst_lane_alone_mid_traffic``
     - Lane resets of lanes 0, 3 and 6 alone (64 ns) in mid-traffic. Cells that
       never arrived are sent again with their numbers, and everything else
       leaves.
   * - ``resets``
     - ``rst_lane_first_cell_after_release``
     - A cell whose start word is sampled at the fourth lane edge after the
       lane reset ends
   * - ``resets``
     - ``dr13_register_reset_during_write``
     - ``rrst_n`` (100 ns) at each of eight ``rclk`` offsets of a PRIO write:
       ``reg_ack`` low at once, the old or the new value, and the next access
       at the first edge after release
   * - ``resets``
     - ``dr14_core_reset_in_each_hairpin_word``
     - ``crst_n`` asserted after each of the eight words of a hairpin cell:
       ``hp_ready`` low at once, no count
   * - ``resets``
     - ``rst_all_together``
     - All resets together (100 ns) in mid-traffic: RATE 0, CLKSTAT 1, and
       accesses right after
   * - ``resets``
     - ``power_up_detector_on_test_clock``
     - With ``cclk_a`` held low in test mode, the power-up decision (read
       through the clock probe) falls after 80 ``tclk`` edges of both resets
       low and rises after 80 with both high; then a power-up and traffic on
       all lanes. Skipped without the probe
   * - ``resets``
     - ``rst_core_with_lane_clock_stopped``
     - On lanes 0, 2, 5 and 7, 5, 6, 7 and 4 corrected headers, 6, 7, 4 and
       5 cut cells and three flagged cells, so that each lane count takes
       every Gray code with bit 2 set, and on lane 0 five cells lost to a full
       FIFO while ``cclk_a`` is held low. The lane's counters read as the
       model expects. Then the lane reset, its clock stopped low, a core reset
       of 64 to 94 ns 300 to 1,000 cycles later, the clock restarted and the
       lane released. Every counter of the lane reads 0, and clean cells leave
       after.
   * - ``rateswitch``
     - ``rateswitch_high_to_low_buffered``
     - Cells held in the unit by the egress, traffic held, RATE written to 1,
       CLKSTAT polled, lanes to 415 MHz and traffic resumed, with no cell lost
       or reordered
   * - ``rateswitch``
     - ``rateswitch_low_to_high_buffered``
     - The same back to high rate
   * - ``ratereverse``
     - ``ratereverse_high_low_high``
     - Cells held in the unit and traffic held, then RATE written to 1 and to
       0 back to back. CLKSTAT ends at 1, RATE reads 0, and traffic resumes
       at that rate with no cell lost or reordered.
   * - ``ratereverse``
     - ``ratereverse_low_high_low``
     - The same from low rate, RATE written to 0 and to 1
   * - ``ratereverse``
     - ``ratereverse_three_writes``
     - RATE written to 1, 0 and 1 back to back from high rate
   * - ``ratereverse``
     - ``ratereverse_forced_across_switch``
     - Port writes land about 130 ns apart, after the switch has ended, so
       the probe forces the switch's rate input back 0 to 9 ns after a write
       lands, in 0.125 ns steps, from both rates. The same value is then
       written through the port. CLKSTAT and RATE end at it, and traffic
       resumes as above.
   * - ``backpressure``
     - ``dr2_backpressure_random_and_held``
     - ``eg_ready`` random at 50%, held low 3,000 cycles, random at 10%, held
       low 1,500 cycles, random at 80%. ``eg_valid`` and the word are held until
       taken, and no row is lost.
   * - ``regport``
     - ``regport_reset_values``
     - Every register after power-up
   * - ``regport``
     - ``regport_write_read``
     - Read-only writes ignored, unlisted bits 0, PRIO patterns, unmapped
       addresses, and ``reg_ack`` rising and falling within 8 ``rclk`` cycles
   * - ``regport``
     - ``regport_counters_clear_on_write``
     - A HDR_BAD on every source, then each counter and SKIP_COUNT cleared by a
       write
   * - ``regport``
     - ``regport_prio_bitmap_order``
     - Ten class-0 filler cells fill the staging behind a held egress, then
       five competitors of random classes wait in the other five banks. Once
       ``eg_ready`` rises they leave in class order, lowest context first,
       ahead of the remaining fillers.
   * - ``ordering``
     - ``case4_both_streams_first_arrival``
     - 30 fresh contexts with fabric cell h and hairpin cell h+1, the hairpin
       start swept over 30 cycles. Cell h leaves first or is STALE. Then 16
       pairs with one number on both streams, of which exactly one copy leaves
       and the other is counted once.
   * - ``ordering``
     - ``dr3_arrival_during_advance``
     - Cell h+1 on lane 1 started 0 to 11 lane cycles after cell h on lane 0,
       on 12 contexts. Both leave in order.
   * - ``ordering``
     - ``dr4_neighbour_slot_entries``
     - 16 neighbouring numbers of 4 contexts from all lanes at once, sharing
       slot words, with the data checked
   * - ``ordering``
     - ``dr5_duplicates_from_other_lanes``
     - Duplicates from a second and a third lane while the head waits, then 40
       new cells on that lane with no FULL, so no slot leaks
   * - ``ordering``
     - ``dr5_late_cell_racing_skip``
     - With HOLE_TIMEOUT at 64, the head cell sent 58 to 73 cycles after the
       next one. It is taken, or STALE with a skip. Then 32 more cells, which
       all leave.
   * - ``ordering``
     - ``case3_full_window_at_grant``
     - Head 100 missing and 101 to 131 present, then 100, and 132 started 0 to
       7 lane cycles later. Cell 132 leaves after 131 or is BEYOND, never
       DUPLICATE.
   * - ``ordering``
     - ``case2_read_before_last_row``
     - 60 cells on one lane at full rate with ``eg_ready`` at 70%, so one bank
       is read back to back while it is written, then 60 hairpin cells, every
       byte checked
   * - ``ordering``
     - ``p2_dup_next_cycle``
     - One cell from two lanes whose copies reach the release engine in
       consecutive cycles, on four contexts. One copy leaves, the other is
       DUPLICATE, and no slot leaks.
   * - ``ordering``
     - ``p3_one_context_back_to_back_grants``
     - 16 cells of one context held behind a missing head cell, then the head
       cell, so 17 cells are granted back to back and each leaves exactly once
   * - ``one_context``
     - ``dr1_dr7_one_context_window_edge``
     - One context from all lanes and the hairpin, each cell sent at the edge
       of the window, with no BEYOND
   * - ``hairpin_heavy``
     - ``dr1_hairpin_heavy``
     - The hairpin at full rate and the lanes 85% idle
   * - ``hairpin_rate``
     - ``hairpin_rate_below_half``
     - High rate, HOLE_TIMEOUT 256, 64 contexts within 31 of their last
       released cells, the hairpin offered 0.6 words a cycle and each lane
       busy in 30% of its 830 MHz cycles. Over 5,000 cycles after 3,000, the
       hairpin is taken in full and the egress carries what the inputs bring.


Models
------

``make model`` runs the two Murphi models outside CI with Rumur on 4 threads,
and ``make model-selftest`` runs six broken variants (``model/murphi/bad``), each
of which must fail with the error that its patch names. A model that runs past
five minutes is cut down.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - What it holds
   * - ``release_messages.m``
     - The ordering protocol at message level. Arrivals on both streams with
       duplicates, late and lost cells, lagging filter copies, hole skips, the
       re-arm with its floor, head advances, slot frees and a core reset with
       the head-valid bits.
   * - ``release_pipeline.m``
     - The release engine cycle by cycle, with one pick, read and execute pipeline
       for both streams and the context operations, the forward of head,
       head-valid bit and window write to the next operation of a context, the
       slot word forward, the two-stage grant with its ready check, the lost,
       advance and timer requests and the hairpin hold. It also compares every
       arrival's judgement on its pipelined copy with one on the tables as
       they stand.

Both models check that every slot is referenced exactly once, that every
present window entry names its own cell, that the released cell is the stored
one, that release order per context rises strictly between core resets, that
no entry is present in both streams, that a context without a valid head has
empty windows, and that every source can always send a new number again.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run on a clean export of d402f7f
     - Result
   * - ``release_messages``
     - pass, 999,708 states, 57 s
   * - ``release_pipeline``
     - pass, 1,727,692 states, 19 s
   * - ``release_messages-no-floor``
     - fails as intended, "context released out of order" (DR-22)
   * - ``release_messages-no-rearm``
     - fails as intended, liveness "every source can send again" (DR-16)
   * - ``release_messages-own-stream-duplicate``
     - fails as intended, "entry in one stream only" (DR-5)
   * - ``release_pipeline-no-context-forward``
     - fails as intended, "arrival judged on a stale copy" (DR-3, DR-18)
   * - ``release_pipeline-no-ready-recheck``
     - fails as intended, "read of a free slot"
   * - ``release_pipeline-no-word-forward``
     - fails as intended, "slot owned exactly once" (DR-4)

What the models decided is written into the plan, section Decisions from the
protocol models. They leave out the following:

- Both models hold one context. With two, neither finished in five minutes on
  4 threads, and neither found an error before it stopped. Contexts share only
  slots, read lanes and the arbiter, and that sharing is left to the
  testbench's 64-context workload.
- Sequence numbers are ages behind the source, with a window of four entries
  and six live numbers in the message model and two and three in the cycle
  model. The wrap of the 16-bit number and cells delayed by half the sequence
  space are not modelled.
- The message model has one descriptor in flight per partition, two
  partitions and the hairpin, two slots per bank and one read lane. A filter
  copy may drop any cell behind the last broadcast head, or not. Lane resets,
  FIFOs, bank writes and egress staging are absent.
- The cycle model has one fabric queue head and one hairpin queue head instead
  of nine queues, two slots per bank, one slot word per stream and context and
  one read lane. The arbiter is a free choice among ready contexts, and the
  timers fire at any point once their condition holds. Macro port conflicts,
  the read stage's stall on a claimed slot macro, the head broadcast and the
  filters are left out, since they only delay an operation.
- Each run has one core reset, and liveness is checked once it is spent.

The cycle model's two counterexample shapes are testbench cases of the
``ordering`` run, ``p2_dup_next_cycle`` and
``p3_one_context_back_to_back_grants``.

Mutants and coverage
--------------------

Mutants run in CI from the first landing whose testbench passes, and a
survivor is answered with a better test. Coverage of 90% of lines and branches
joins CI at RTL freeze.

Left out of the testbench
-------------------------

- Order per context across a core reset is not checked, because the reference
  model forgets the context at the reset.
- FULL is provoked only on the hairpin (``hairpin_cut_with_banks_full``), and
  OVERFLOW only in ``rst_core_with_lane_clock_stopped``, where ``cclk_a`` is
  held low for about 150 ns out of reset. The interface neither allows nor
  forbids a stopped core clock, and with the clocks in range a lane cannot
  overflow. Elsewhere the testbench keeps at most 24 cells per lane and 40 for
  the hairpin in the unit, so both counters must read 0.
- A cell is sent only when it lies within 32 of the oldest cell of its context
  not yet seen at the egress, which assumes the slowest head.
- A hole skip is accepted no earlier than one HOLE_TIMEOUT per skip after the
  later cell was handed to its source, since the arrival time inside the unit
  is not visible.
- The latency is measured with ``eg_ready`` high and one cell in the unit at a
  time.
- The workload, latency, low, resets, rate switch, rate reversal and
  backpressure runs spread the lane clocks over a lane period, and the directed
  runs use one phase.
- The clock probe sees the zero-delay RTL, with time in 1 ps steps, so
  ``cclk_a``'s 470.59 ps phase reads as 471 ps. The 0.59 ps margin is judged
  only by the rate switch simulation on the routed netlist.

Other checks
------------

Some targets are checked outside the testbench:

- the rate switch simulation on the routed netlist with SDF at SS and FF, both
  directions, for the 470 ps pulse limit and for cells (DR-8);
- the clock script on the routed levels for insertion and skew (DR-9);
- the floorplan check in CI for channels, utilization, pin sides and layers
  (DR-10), which passes on the top's first placement (run ``top-place-1``);
- sign-off timing of the port budgets (DR-11);
- a scan shift simulation through every chain;
- a short four-state simulation in Icarus in which no control output is unknown
  after reset (DR-14).

Results
-------

We ran every testbench run with ``make test`` on clean exports of commits
aef01eb, 423b124, fc20544, f400ced, 93ecb38, b9390f2 and 614a796, and on
9303100, with seed 0. At 9303100, the latest, all 11 runs and all 41 cases pass
and ``make test`` passes, and every run also passes with ``+seed`` 1 and 2. The
figures are those of 9303100, and where 614a796 differs it is given in
parentheses.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Result
     - Figures
   * - ``workload``
     - pass
     - ``egress_words_per_kcycle`` 1,000, against a goal of at least 1,000.
       With ``+seed`` 1 and 2 the run also gives 1,000.
   * - ``latency``
     - pass
     - ``cell_latency_cycles`` 29, against a limit of 32, and 35 cycles to the
       last word
   * - ``low``
     - pass
     -
   * - ``errors``
     - pass
     -
   * - ``resets``
     - pass
     -
   * - ``rateswitch``
     - pass
     -
   * - ``backpressure``
     - pass
     -
   * - ``regport``
     - pass
     -
   * - ``ordering``
     - pass
     -
   * - ``one_context``
     - pass
     - ``one_context_words_per_kcycle`` 642 (218), and 632 and 655 with
       ``+seed`` 1 and 2 (217 and 216)
   * - ``hairpin_heavy``
     - pass
     - ``hairpin_heavy_words_per_kcycle`` 504 (501)

Up to 93ecb38 the sustained workload gave 941 words per 1,000 cycles on seeds
0 and 1, although the testbench keeps 14 to 20 cells per lane in the unit. Each
read lane owned its own grant, so a lane slowed by a credit stall let the other
lane start a later cell first, and the egress locked at 16 words in 17 cycles.
Since b9390f2 cells start in grant order on whichever lane is free, and the
goal is met on seeds 0 to 3.

Up to 614a796 one context alone reached only 218. The traffic generator then
visited the sources in a fixed order, 0 to 8, every cycle. A context held at
the edge of its window lets in one new number for each cell that leaves, and
that number went to the first source with room, nearly always lane 0. Lanes 0
and 1 carried almost the whole context and 75% of its cells sat in bank B0, so
the run measured that bank and not the grant spacing. A port bank that its own
lane keeps writing spends 8 read cycles and 16 writer cycles on each cell (the
plan, section Throughput), and its lane FIFO raises ``bw_urgent`` at 16 words,
which masks the bank at the arbiter (section Lane FIFO depth). B0 therefore
gave at most one cell in 24 cycles. With 75% of the cells there this bounds the
run at 222, and a trace showed B0 read or its writer busy on 98% of the cycles.
The unit follows its plan here. The stimulus did not follow the run's own plan
of one context from all lanes and the hairpin.

Since 9303100 the generator starts each cycle at the source after the last one
served, and one context gives 642. That is the plan's six-cycle grant loop
(section Arbiter and lanes), with some grants one or two cycles later because
context operations go only when no arrival is waiting (section Release
engine). In a trace of the same generator the grants came 6.2 cycles apart on
average, which allows about 645.

The hairpin-heavy run gives 575 (504 before the writer's repair). The hairpin
source is valid on every cycle. Each hairpin word is written once and read
once, so the two single-port hairpin banks carry at most one hairpin word a
cycle, half the egress rate. The writer reaches less, because reads take a
bank first and a cell's rows stay in one bank. A new cell goes to a bank that
can take it at once, so the writer no longer waits for a bank under a read
while the other one is free. Rate sweeps of the ``hairpin_rate`` run's load
on that RTL took the hairpin in full up to 0.64 words a cycle with the lanes
busy in 30% of their 830 MHz cycles, and up to 0.72 with the lanes idle, and
a source offered on every cycle settled at 0.69 and 0.73. The gap to half the
egress rate is listed as open in the README. The latency depends on the lane phases, which the latency run spreads
over a lane period. The models' results are given above. Mutants, coverage and
the checks outside the testbench have not run yet in a recorded run. Flow
results are in ``runs/``.
