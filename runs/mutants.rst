Surviving mutants of the top and the partition
==============================================

signoff's mutant check draws 30 mutants over all modules and 20 more in
control logic, and counts a mutant as caught when a run of the main bench or
of the directed bench fails on it. The CI run of both levels on 0ecc768 left
four survivors at the top and one in the partition. We worked out from the
interface specification what a user would see if the unit behaved as each
mutant does, and either wrote a directed run that checks that behaviour or
showed why no input can tell the mutant from the design.

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - Survivor
     - Mutant
     - Outcome
   * - top 4 (all)
     - ``rau_rel_arbiter.sv:115``, ``granted_valid`` inverted in
       ``granted_valid & granted_onehot[c]`` (eligible vector)
     - Caught by the new run ``held_grant``
   * - top 21 (all)
     - ``rau_mem_win.sv:13``, ``r_valid`` stuck at 1 at ``ren_in`` of
       ``u_seq.u_win0``
     - Equivalent, extra window reads whose data is never used
   * - top 22 (all)
     - ``rau_rel_queue.sv:43``, ``tail_q[7]`` inverted in
       ``g_fabric[2].u_queue``
     - Equivalent in use, a fabric queue never loads its second entry
   * - top 99 (control)
     - ``port_filter.sv:56``, next value of ``head_valid`` stuck at 1 in
       ``u_port1.u_filter``
     - Caught by the new run ``reset_copies``
   * - partition 4 (all)
     - ``port_gear.sv:87``, bit 2 of the reset value of ``cell_seq``
       inverted
     - Equivalent, the reset value is never read

Each mutant was applied to a copy of the RTL under ``build/mutants``, with a
plusarg that switches it on, and the directed bench was built on that copy
with Verilator. The Yosys netlist that signoff mutates applies an operator
mutant to one bit of a vector, so we read the bit from signoff's
``mutated.v``. Survivor 4 changes the term of context 38 only, and survivor 99
the head copy of context 62 in partition 1.

Priority order while both lanes are taken
-----------------------------------------

The arbiter keeps its choice in the grant stage while both read lanes are
taken, and a better context found meanwhile replaces it. With survivor 4 the
held context drops out of the eligible vector two cycles after it is picked,
so the grant stage swaps between it and the next context in bit-map order
every three cycles. When a lane frees during the second half of that period,
the lower context is granted first, which breaks the order that the
specification gives (highest class first, lowest context within a class).

``held_grant`` holds the egress, fills both read lanes and both held grants
with filler cells from the hairpin and from lanes 6 and 7, and then sends one
cell of each of six other contexts on lanes 0 to 5. Each of these waits in its
own port bank, which no lane reads, as the specification requires of a
priority check. The egress is then released and the six cells must leave in
bit-map order of their PRIO classes. The fillers span four banks, because a
started cell keeps its bank busy until its rows are issued, and with fewer
banks two of the six cells were granted on arrival.

A single context is exposed only when it is the held choice, a lower context
waits behind it and a lane frees in the wrong half of the period. With the
egress running freely the lanes free in pairs a cycle apart, so only every
other cell of a round is held. The run therefore has 64 rounds. Round k takes
the contexts of ranks k to k + 5 in bit-map order as rivals and the next four
as fillers, so every context waits at every place of the order, and the rounds
vary the filler count, the release time and the gaps in ``eg_ready`` (0 to 3
cycles). The rival order of every round is computed from the PRIO classes and
context numbers alone.

Head copies after a core reset
------------------------------

A core reset clears every head-valid bit, and the first arrival of a context
after it sets the head to its own sequence number, whatever the number was
before. Every partition and the hairpin keep a copy of each head from the
broadcast, and the copies must start invalid too. With survivor 99 the copy
of one context in one partition stays valid through the reset with its old
head, so a first arrival behind that head is dropped as STALE by that
partition and never leaves.

``reset_copies`` lets one cell of every context leave, so each copy holds the
head one past that cell. It then runs nine rounds of a core reset followed by
the same cell of every context, each round from another source, so that every
copy of every context meets a first arrival behind its old value. Every cell
must leave and every STALE counter must read 0. The ``lanes`` run sends such
a cell only for contexts 0 to 55, each from one lane, so it reaches 56 of the
576 copies.

Equivalent mutants
------------------

Survivor 21 reads the window of stream 0 in cycles where the read stage is
empty. The window data is used only in the execute stage of the next cycle,
and every decision there (arrival, advance, skip, re-arm, and with them every
window, slot, head, timer and event write) is qualified by ``e_valid``. That
bit is set only when the read stage held an operation, and then ``r_valid``
was already high. No register keeps ``win_rdata``. The extra reads change the
macro's output in cycles whose execute stage is empty, so only power changes.

Survivor 22 inverts sequence bit 1 of a descriptor that passes through the
second entry of the port 2 queue in the release engine. A fabric queue loads
that entry only when a second descriptor of its port arrives while the first
still waits. A partition posts at most one descriptor every 16 core cycles,
because a cell is 16 FIFO words and the gearbox reads one a cycle. The
arrival pick serves the eight ports and the hairpin round robin. A picked
arrival stalls in the read stage for at most one cycle, and only when the
arrival ahead of it is of the same stream and uses the same slot macro with
another word. The hairpin is the other stream, so neither its pick nor the
one after it stalls, and with all eight other sources waiting the hairpin
is never the last pick before the port. A port's first descriptor therefore
waits at most 15 cycles, eight other picks and seven stall cycles, one of
which may belong to an operation already in the read stage, and is taken
before the second arrives. A probe on the copy of the RTL printed every tail load of
every queue in the runs ``filter``, ``lanes``, ``classes``, ``overflow`` and
``stray_words``. The ``overflow`` run, which keeps every arrival on one slot
macro at low rate with all lanes and the hairpin busy, loaded the hairpin
queue's tail four times and no fabric queue's tail, and the others loaded
none.

Partition survivor 4 changes the reset value of ``cell_seq`` from 0 to 4. Its
value matters only at a cell's end, where the descriptor takes it and the
stale filter's result, computed from it, is used, and a cell ends only while
``cell_open`` is set. A core
reset clears ``cell_open`` one cycle after ``cell_seq`` is reset, since the
gearbox's flush follows the reset by a register, and in that cycle the flush
already blocks every word, so no cell ends. ``cell_open`` is set again only
by a first word, which loads ``cell_seq`` from the header. The reset value
therefore never reaches an output.

Results
-------

We ran the top's mutant check as ``signoff run build/mutants/rau_top.toml
--only mutants -j 4``, with the two new runs added to the directed bench's
plusargs in that copy of the configuration. Each run took about 13 minutes,
and in each one every run passed with no mutant on. One mutant of the draw
was replaced after signoff's proof showed it equivalent.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - All modules
     - Control logic
   * - CI on 0ecc768 (from its list of survivors)
     - 27 of 30
     - 19 of 20
   * - ``held_grant`` in four rounds and ``reset_copies``, 4f1db40
     - 27 of 30 (90.0%)
     - 20 of 20 (100%)
   * - ``held_grant`` in 64 rotating rounds and ``reset_copies``, 5d5af0f
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
   * - ``held_grant`` in 64 rounds by rank and ``reset_copies``, 874331c
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)

The bars are 85% and 70%. With the design's own bench alone the figures are
76.7% and 75.0%, which is what binds at a release, since an extra bench does
not count there. The survivors left are 21 and 22, both equivalent in use.

The first version of ``held_grant`` had four rounds with fixed rivals. It
failed on our copy with the mutant applied to every context (17 errors), but
passed on signoff's, because context 38 was never among its rivals. We then
applied the mutant to each context alone on our copy and counted the contexts
for which the run fails:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Version of ``held_grant``
     - Contexts caught
   * - 64 rotating rounds, no gaps in ``eg_ready``
     - 16 of 64
   * - 64 rotating rounds with gaps (5d5af0f)
     - 60 of 64
   * - 64 rounds by rank with gaps (874331c)
     - 63 of 64

Without gaps the second cell of each pair of lanes is granted at once, so few
contexts are ever held. The rotating rounds missed contexts 44, 51, 53 and 63,
all of class 0 and among the eight lowest in bit-map order, behind which a
lower rival rarely waited. By rank, every context but 63 fails in two or three
rounds. Context 63 is the lowest of all and cannot be overtaken, so the mutant
on it delays its grant but never changes the order. In 874331c signoff's
mutant (context 38) fails in rounds 23 and 26. In 5d5af0f it failed in round
34 alone, with the same four errors as on our copy::

   ERROR 15350.361 ns: round 34: context 58 (class 2) left as rival 2, expected context 38 (class 2)
   ERROR 15350.361 ns: round 34: context 38 (class 2) left as rival 5, expected context 47 (class 1)

``reset_copies`` caught survivor 99 in both runs. On our copy with the
mutant::

   ERROR 7172.859 ns: 1 cells still held after 3000 cycles
   ERROR 7172.859 ns: cell tag 255 ctx 62 seq 16128 never left
   ERROR 7426.300 ns: DROP 1,0 (0x108) reads 0x1, expected 0x0

All eight directed runs pass on the design. ``held_grant`` simulates 28 us in
about 4.5 s and ``reset_copies`` 16 us in about 2 s.

Not checked
-----------

- The equivalence of survivors 21, 22 and partition 4 rests on the reasoning
  above and on the probe runs. No formal proof was run, and the tail probe
  covered the directed runs only, not the main bench.
- ``held_grant`` cannot catch the mutant on context 63, which is the lowest in
  bit-map order, as explained above.
- The new runs are registered only in the copy of the configuration under
  ``build/mutants``. ``signoff/rau_top.toml`` and ``signoff/rau_port.toml``
  still list the earlier directed runs.
- The partition's mutant check was not repeated. Its only survivor is
  equivalent, and ``reset_copies`` adds a check of the partition's head
  copies.
- The new runs were started from random state only in signoff's runs, on its
  netlist without assertions. Our Verilator build of the RTL stops at time 0
  with ``+verilator+rand+reset+1``, on the immediate assertions in the CHECKS
  section of ``rau_hairpin.sv``, which run before the first reset.
