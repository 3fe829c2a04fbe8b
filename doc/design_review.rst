Nabarlek-RAU design review
==========================

The plan was reviewed before design work by working concrete cases through it:
ordinary traffic, limits and mode changes, and the budgets. Only faults that
could be shown with a failing case were kept. A second review of the plan added
six cases, DR-16 to DR-21, and the model check of the ordering protocol added
DR-22. Every fix below is now a rule of the plan or of the interface
specification. Runs and cases are those of the top-level testbench, and their
results are kept in the verification plan. An entry marked open has no named
test or run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-1
     - Consecutive grants in one single-port bank stall a read lane. With cells
       spread evenly, one grant in eight meets a busy bank and the egress gives
       0.89 words a cycle, so the backlog grows until slots run out.
     - serious
     - Each context's head bank and slot are kept in flops, and a context whose
       head bank is being read or whose writer is urgent is masked before the
       arbiter. Full rate needs ready cells in two free banks, and a one-bank
       backlog drains at half rate.
     - Runs ``workload`` (``workload_64_contexts``), ``one_context``
       (``dr1_dr7_one_context_window_edge``) and ``hairpin_heavy``
       (``dr1_hairpin_heavy``), each with its throughput figure
   * - DR-2
     - Two staging rows per lane cannot give four consecutive 512-bit words or
       absorb a fall of ``eg_ready``, with about seven rows in flight per lane.
     - serious
     - Staging rows requested against credits. The depth is now 16 rows per lane
       (DR-21).
     - Runs ``workload`` (``workload_64_contexts``) and ``backpressure``
       (``dr2_backpressure_random_and_held``)
   * - DR-3
     - A cell arriving at the new head while the head advances is judged on a
       stale window word, and the context stops.
     - serious
     - Every operation on a context passes one at a time through the release
       engine's pipeline. An operation right behind one of its own context
       takes that one's new head and window write by a forward, and older
       writes have landed before the next read.
     - Run ``ordering`` (``dr3_arrival_during_advance``). Cycle model, which
       fails without the context forward.
   * - DR-4
     - Read-modify-write of a slot-entry word without a write mask loses an
       entry when neighbouring sequences of one context arrive back to back.
     - serious
     - Only the release engine writes slot entries, one operation at a time.
       A read of the word that the execute stage is writing takes the merged
       word by a forward. The window bit is set in the same cycle as the slot
       entry is written.
     - Run ``ordering`` (``dr4_neighbour_slot_entries``). Cycle model, which
       fails without the slot word forward.
   * - DR-5
     - Blind window writes let a duplicate overwrite a slot entry and leak a
       slot, and a late cell written in the cycle of a hole skip appears later
       as a cell 32 ahead.
     - serious
     - Each arrival is checked against the head and both windows after every
       earlier operation on its context. Duplicates and late cells are dropped
       and their slots freed, and an arrival at the head ends a pending hole.
     - Runs ``errors`` (``err_duplicate``) and ``ordering``
       (``dr5_duplicates_from_other_lanes``, ``dr5_late_cell_racing_skip``,
       ``p2_dup_next_cycle``).
       Message model, which fails when the duplicate check reads one stream
       only.
   * - DR-6
     - A core reset alone leaves heads at 0 while sources continue, so every
       later cell is beyond the window until the sequence wraps.
     - serious
     - A head-valid bit per context, cleared by the core reset. The first
       accepted arrival sets the head and broadcasts it.
     - Run ``resets`` (``dr6_core_reset_mid_traffic``)
   * - DR-7
     - The partition filter drops a cell inside the window against its lagging
       copy of the head, and the head then waits out the timeout.
     - serious
     - The filter drops only cells behind its copy. The beyond-window check is
       made at the top.
     - Run ``one_context`` (``dr1_dr7_one_context_window_edge``)
   * - DR-8
     - The 470 ps pulse limit leaves 0.59 ps against ``cclk_a``'s 470.59 ps
       phase, and the tree's rise and fall mismatch can exceed it.
     - serious
     - Matched stages in the core tree, and the switch simulation on the routed
       netlist with SDF at SS and FF, reporting steady-state phases at every
       core register clock pin. A miss is listed with its figure and cause.
     - Rate switch simulation on the routed netlist, open
   * - DR-9
     - The core clock insertion budget does not close with 150 to 200 ps inside
       the partition and 335 to 440 ps of trunk.
     - serious
     - A budget table in the plan (mux 100 ps, trunk 330 ps, partition 100 ps,
       margin 70 ps at SS) and a double-width trunk on M6.
     - Clock insertion and skew script on the routed levels, open
   * - DR-10
     - The 54.6 um gaps between bank pairs break "top channels at most 12 um"
       unless the term is defined.
     - serious
     - The plan defines a channel, and the bank-row gaps and south strip are
       the top's placement areas.
     - Floorplan check in CI (``scripts/check_floorplan.tcl``), which passes on
       the top's first placement (run ``top-place-1``) with the widest channel
       at 10.01 um
   * - DR-11
     - Port budgets checked against the full clock insertion, and the egress
       drawn away from its pins.
     - partly confirmed
     - Budgets count from the mean clock arrival. The hairpin and egress port
       registers sit beside their pins at the south centre.
     - Sign-off timing of ``eg_*`` and ``hp_*`` in ``high`` and ``low``, open
   * - DR-12
     - A bank row write in flight is lost when a read takes the bank, because
       the writer sees ``bw_ready`` two cycles late.
     - minor
     - Reads and writes never meet. The read mux warns each bank two to three
       cycles ahead, and the bank lowers ``bw_ready`` early enough that the
       writer's last two rows land before the read.
     - Run ``ordering`` (``case2_read_before_last_row``)
   * - DR-13
     - ``rrst_n`` alone can still change a register.
     - minor
     - The interface specification states that a write already passed to the
       core completes without an acknowledge.
     - Run ``resets`` (``dr13_register_reset_during_write``)
   * - DR-14
     - ``hp_ready`` stays high for one edge into a core reset.
     - minor
     - Every valid and ready output is gated by its domain's asynchronous
       reset.
     - Run ``resets`` (``dr14_core_reset_in_each_hairpin_word``,
       ``dr6_core_reset_mid_traffic``). Four-state simulation open.
   * - DR-15
     - Context numbers of ``N_CTX`` and above alias onto lower contexts.
     - minor
     - Dropped and counted as HDR_BAD at the partitions and the hairpin input.
     - Run ``errors`` (``dr15_context_n_ctx_and_127``)
   * - DR-16
     - One lost cell, or a lane outage of 32 cells, can leave a context's head
       behind every cell that its source still sends. After the skip, the
       windows are empty, every cell is beyond the window and no hole forms, so
       the context is blocked until the sequence wraps.
     - serious
     - Re-arm. A context whose windows stay empty for HOLE_TIMEOUT cycles after
       a beyond-window drop loses its head-valid bit, and the next accepted
       arrival sets a new head.
     - Run ``errors`` (``case1_rearm_after_lost_cells``). Message model, whose
       liveness check fails without the re-arm.
   * - DR-17
     - A cell's last row can wait in the bank's holding FIFO while reads have
       the bank, and the cell is granted and read before the row is written,
       so the egress sends an old row that no check detects.
     - serious
     - No row waits at a bank any more (DR-12), and the bank's descriptor stage
       keeps each descriptor at least one cycle behind its cell's last row,
       for port and hairpin banks alike.
     - Run ``ordering`` (``case2_read_before_last_row``)
   * - DR-18
     - With head 100 present, cell 132 is judged against a window word read
       before the advance cleared entry 4, and is dropped as a duplicate
       although the advance has put it inside the window.
     - serious
     - Operations on one context are serialized, and an arrival right behind
       an advance takes the new head and the cleared present bits together by
       a forward.
     - Run ``ordering`` (``case3_full_window_at_grant``). Cycle model, which
       fails without the context forward.
   * - DR-19
     - Both arrival paths start one context in the same cycle after a core
       reset, and the later head value wins. An old cell then stands for a
       sequence 32 ahead, and one sequence number arriving on both streams at
       once passes both duplicate checks.
     - serious
     - The hairpin arrival waits while any fabric queue offers the same
       context, and is judged against the fabric arrival's result.
     - Run ``ordering`` (``case4_both_streams_first_arrival``)
   * - DR-20
     - A core reset alone in low rate returns the rate mode to high, so the unit
       moves to ``cclk_a`` while its neighbours stay at 750 MHz and valid/ready
       words are lost or taken twice.
     - serious
     - RATE and the mux selection are reset only when ``crst_n`` and ``rrst_n``
       are low together.
     - Run ``low`` (``case5_core_reset_keeps_low_rate``)
   * - DR-21
     - Eight staging rows per lane cannot keep one word a cycle, because a row
       holds its credit for 11 cycles from request to leave, and the egress gives
       about 0.73 words a cycle.
     - serious
     - 16 staging rows per lane, derived in the plan, section Egress staging,
       with the added flops in the top's cell estimate.
     - Run ``workload`` (``workload_64_contexts``) and its figure
       ``egress_words_per_kcycle``
   * - DR-22
     - Found by the message-level model of the ordering protocol. A re-arm that
       forgets the head lets a late fabric duplicate of a cell that has already
       left set the head back to its own number, so the cell leaves twice.
     - serious
     - The re-arm keeps the head as a floor, and while the head is not valid
       a cell behind the floor is STALE. Only a core reset forgets it.
     - Run ``errors`` (``m1_rearm_late_duplicate``). Message model, which
       fails on the variant without the floor.
