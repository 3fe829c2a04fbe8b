Nabarlek-RAU plan
=================

Nabarlek-RAU is the local hairpin reassembly and ordering unit of the egress
pipe. It takes cells from eight fabric lanes and from the hairpin stream, holds
them in ten SRAM banks and releases every source context's cells in sequence
order on one 512-bit egress port, one word per core cycle. We build it on ASAP7
as eight copies of one hardened port partition under a top level, in a strip of
about 980 x 160 um between the fabric receive block to the north and the egress
pipe to the south.

This plan is the specification. What is seen at the ports and registers, the
cell format and the ordering rules are in the interface specification, which
this plan does not repeat. Integration notes for the chip are kept apart.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 20 16 18

   * - Level
     - Module
     - Instances
     - Sign-off configuration
     - Cells planned
     - Cells, first synthesis
   * - Top
     - ``rau_top``
     - 1
     - ``signoff/rau_top.toml``
     - 32,000 own
     - 69,615 own (run ``top-synth-1``)
   * - Port partition
     - ``rau_port``
     - ``u_port0`` to ``u_port7``
     - ``signoff/rau_port.toml``
     - 20,000 each
     - 10,741 each (run ``port-synth-1``)

The package ``rau_pkg`` holds the sizes. ``N_CTX`` is planned at 64 and may lie
between 32 and 128. It is set once, after the first synthesis, to the value
whose cell counts lie nearest the estimates, and ``rau_port`` reads it from the
package with no parameter override. ``N_CTX`` changes the window and slot-entry
macros and each partition's stale-cell filter, never the bank count or the
throughput. The first synthesis, at ``N_CTX`` = 64, came out far from both
estimates in opposite directions. The partition is about half its estimate,
and the top more than four times its own share. Of the top's 24,108 flops, 8,192 are the egress
staging derived under Budgets. We synthesized both levels at 32, 64 and 128
contexts (the runs' record of the choice of ``N_CTX``). A larger ``N_CTX``
grows the partition toward its estimate (13,157 cells at 128) but the top
further from its own (89,448), because the filter and the top's context flops
grow together, and 32 moves both away (9,554 and 61,557). No value brings both
nearer, so ``N_CTX`` is 64, which also keeps the 50 macros.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 12 18

   * - Clock
     - ``high``
     - ``low``
     - ``shift``
     - Source
     - Reaches
   * - ``cclk_a``
     - 941.18 ps
     - present, deselected
     - off
     - core PLL A
     - glitch-free mux
   * - ``cclk_b``
     - present, deselected
     - 1333.33 ps
     - off
     - core PLL B
     - glitch-free mux
   * - ``lclk0`` to ``lclk7``
     - 1204.82 ps
     - 2409.64 ps
     - off
     - lane SerDes
     - partition p, lane side
   * - ``rclk``
     - 10 ns
     - 10 ns
     - off
     - register port
     - register front end
   * - ``tclk``
     - off
     - off
     - 10 ns
     - test
     - every tree root

The three modes are ``high``, ``low`` and ``shift``. Two chip variants ship on
this one layout, one in each rate, and a chip can also switch between them.

- The core clock leaves a glitch-free mux at the west end. The mux has a gate
  for each source, and each gate's enable passes through a two-flop
  synchronizer in its own clock. One side may start only after the other's
  enable has fallen in the other clock, and a gate opens or closes only while
  its clock is low, so no pulse is ever cut short. One tree serves both rates,
  and the partitions see it on their pin ``cclk``.
- In ``high`` and ``low`` both core clocks are defined, and case analysis on the
  gate enables cuts the deselected source.
- A test mux on ``test_mode`` sits at each tree root: after the glitch-free mux,
  on each ``lclkP`` beside its partition, and on ``rclk``. In ``shift``,
  ``test_mode`` and ``scan_en`` are 1 and ``tclk`` drives every tree. Inside
  ``rau_port`` the clocks are named ``cclk``, ``lclk`` and ``tclk``, and ``tclk``
  is created on both clock pins in ``shift``.
- Setup uncertainty is 3% of each period (28 ps on ``cclk_a``, 40 ps on
  ``cclk_b``, 36 ps and 72 ps on the lane clocks, 300 ps on ``rclk`` and
  ``tclk``) and hold uncertainty is 8 ps, in every mode.

Resets
^^^^^^

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer in its own domain: ``crst_n`` for the core, ``lrst0_n`` to
``lrst7_n`` for the lanes and ``rrst_n`` for the register front end. All other
flops have synchronous resets, so all of them can be scan flops.
``test_mode`` holds the synchronized resets inactive in ``shift``. The valid and
ready outputs (``hp_ready``, ``eg_valid``, ``reg_ack``) are gated by the
asynchronous reset of their domain, so they fall as the reset is asserted.

The effect and minimum length of each reset are specified in the interface
specification, section Resets. Three points of the design follow from them:

- A lane reset alone stops the FIFO's writer and keeps its pointer. The reader
  moves its pointer to the writer's and the gearbox drops the partial cell, so
  no Gray pointer ever steps back while the other side reads it. A core reset
  clears both pointers, through a synchronizer on the lane side.
- A core reset alone clears every head-valid bit, so sources keep their
  numbering through it. The windows are not cleared. A context without a valid
  head treats its window words as empty, and its first accepted arrival
  rewrites the whole word in both streams.
- The RATE register and the mux selection are reset only by the power-up reset,
  which ``rau_clocks`` decides when ``crst_n`` and ``rrst_n`` have been low
  together for 72 ``cclk_a`` cycles, in a register on ``cclk_a`` (``tclk`` in
  test mode, through its own test mux) from which
  every reset of the switch and of RATE is taken, so that a short overlap
  keeps the rate and no runt of the two resets reaches those clears.
  The neighbouring pipes run on the same rate and are not reset with the unit,
  so a core reset alone must not move the unit to the other clock.

Rate switch
^^^^^^^^^^^

Software holds traffic, writes RATE and resumes once CLKSTAT shows the new
clock. The mux stops the old clock in its low phase, waits for the other
enable to fall, and starts the new clock in its low phase. The mux's select
is a core register that takes RATE only while CLKSTAT shows its own
selection, so a second write during a switch waits for it. Cells buffered in
the unit stay and leave in order afterwards. The lane clocks change rate with
the lanes, outside the unit. The procedure for software is in the integration
notes.

Units
-----

The port partition ``rau_port`` contains, in data-flow order:

- ``port_rx`` (lane clock): input register, byte-aligning shifter over a
  two-word window, cell delineation, CRC-32 over 128 bits a cycle in two stages
  (``port_crc32``), and header SEC-DED correction and detection
  (``port_secded``).
- ``port_fifo``: the dual-clock FIFO of 32 words of 138 bits (128 data, 10
  control) in three ``fakeregfile_32x46``, with Gray pointers and two-flop
  synchronizers. It raises ``bw_urgent`` at 16 words.
- ``port_gear`` (core clock): reads the FIFO, pairs lane words into 256-bit
  rows and captures the header.
- ``port_filter``: the stale-cell filter. It keeps a copy of every context's
  head and head-valid bit (``N_CTX`` x 17 flops) from the head broadcast, and
  drops a cell that is behind its copy. The copy lags the true head, so the
  filter judges only "behind". A context of ``N_CTX`` or more is a header error.
- ``port_alloc``: the free mask of the bank's 32 cell slots, the row writes and
  the arrival descriptor, which leaves one cycle after the cell's last row. A
  row that meets a low ``bw_ready`` waits in one pending register.
- ``port_events``: one-cycle event pulses to the top's counters.

The top ``rau_top`` contains:

- ``rau_clocks``: the glitch-free mux (``rau_clk_switch``), the test muxes, the
  reset synchronizers and the power-up reset of the rate mode.
- ``rau_regs``: the ``rclk`` front end (``rau_reg_front``) and, in the core
  domain, the register file and the saturating counters (``rau_reg_count``).
  The request crosses by a two-flop synchronizer and the address and data,
  held by the master, are sampled when it arrives. The acknowledge returns the
  same way.
- ``rau_hairpin``: port registers with a registered ``hp_ready``, an eight-row
  buffer, header SEC-DED, the stale filter, the free lists of banks 8 and 9 and
  the writer, which puts each cell into a hairpin bank that can take it at
  once, the two banks in turn where both can.
- ``rau_bank`` (ten): two ``fakeram_256x128``, the write admission that keeps
  rows clear of reads, and the descriptor stage.
- ``rau_seq``: the macros of the sequence state.
- ``rau_release``: the release engine, described below, with the bit-map
  arbiter (``rau_rel_arbiter``), the descriptor queues (``rau_rel_queue``) and
  the slot free merge (``rau_rel_free``).
- ``rau_readmux``: the two-of-ten read mux, two pipelined 256-bit buses along the
  strip with the same latency from every bank.
- ``rau_egress``: two read lanes (``rau_eg_lane``) with 16 staging rows each,
  clock-gated by row, cells in grant order, and the output register pair
  (``rau_eg_out``).

Sequence state and release
--------------------------

Sequence state
^^^^^^^^^^^^^^

Each stream has one ``fakeregfile_64x64`` of arrival windows. Word c holds
context c's 32 entries, entry e at bits 2e (present) and 2e+1 (lost), and
writes use the bit mask. Each stream also has two ``fakeram_256x64`` of slot
entries. The entry for sequence s of context c is 16 bits ({7'b0, bank[3:0],
slot[4:0]}) at bits 16 s[1:0] + 15 to 16 s[1:0] of word {c, s[4:3]} in macro
s[2]. The ``fakeram_256x64`` has no write mask, so an arrival reads its word and
writes it back with its own entry replaced.

For every context the release engine keeps in flops the head (16 bits), the
head-valid bit, a ready bit, the head cell's bank and slot (9 bits), and a
timer that serves both the hole skip and the re-arm. A grant therefore starts
its read with no slot lookup.

Release engine
^^^^^^^^^^^^^^

The window macros have one read port each and every arrival reads both
streams' words, so all changes of the sequence state pass one at a time
through one pipeline. This is what keeps the state exact, so we state its
rules here.

- Operations are arrivals (from the eight fabric descriptor queues and the
  hairpin queue), advances after a grant, advances over a lost head entry, and
  timer events. Arrivals are picked first, round robin over the nine sources,
  preferring those whose slot macro is free in the next cycle. Context
  operations go when no arrival is waiting, lowest context first.
- The read stage reads the context's window word in both streams and one slot
  word. An arrival reads its own slot word. An advance reads the slot word of
  the next entry in both streams, so the new head cell's bank and slot are
  known when it writes the head.
- The execute stage takes the words from the macros and, in one cycle,
  decides and writes the window bits and the slot entry together. For an
  advance this is the head advance of the requirements, which selects the
  entry from both streams' registered window words, ORs them, increments and
  writes back. The context's new state goes to a write-back register, which
  updates the context's flops a cycle later and forwards the state to the read
  stage meanwhile.
- An operation that directly follows one of its own context takes the leaving
  operation's new head, head-valid bit and timer state instead of the flops,
  and its window write is applied to the words just read. An arrival behind an
  advance therefore sees the new head and the cleared present bits together.
  Older operations need no forward, because their writes have landed before
  the next read.
- When the read stage reads exactly the slot word that the execute stage
  writes, the merged word is forwarded to the next execute stage. The read
  stage waits when it needs a slot macro that the execute stage is writing at
  another word, because the ``fakeram_256x64`` has one port.
- A context operation is never picked for the context in the read stage.
- The hairpin queue waits while any fabric queue offers the same context, so of
  two arrivals of one context in one cycle the fabric one goes first and the
  hairpin one is judged against its result.
- A skip or a lost advance is judged again in the execute stage, since an
  arrival may have filled the head entry after the request was raised.
- A context whose head is not valid treats its window words as empty, and its
  first accepted arrival rewrites both streams' words with the full mask.
- A re-arm clears the head-valid bit but keeps the head value as a floor,
  marked by a per-context bit that only a core reset or the next head clears.
  An arrival behind the floor is STALE.
- A lost cell dropped at the top is neither counted nor freed again, because its
  partition has done both.

Each context has one timer for the hole skip and the re-arm, a 5-bit count of
the ticks of one common prescaler. For HOLE_TIMEOUT = T the prescaler ticks
every ceil(T / 16) cycles, and a timer falls due on a tick chosen from T, at
least T and at most T + ceil(T / 8) cycles after its condition began. For T up
to 16 the period is one cycle and the timer is exact. A timer fires once. An
exact timer for every T would need a 16-bit stamp and a compare per context.
The hole timer starts when the head entry is found empty with a later entry
present and restarts at every head change. The re-arm timer starts at the first beyond-window drop with both
windows empty and stops at any accepted arrival. A due timer waits for its
turn among the context operations, so the interface specification allows a few
cycles more.

The pipeline serves at most one operation a cycle. A cell costs one arrival and
one advance, so the sustained rate of one cell every four cycles needs 0.5
operations a cycle. The peak, with every lane at full speed, is derived under
Budgets.

Decisions from the protocol models
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two Murphi models check the ordering protocol, one at message level and one
cycle by cycle in the shape of the release engine. They decided the following
rules, each shown failing without it:

- The re-arm keeps the head as a floor. With the head forgotten, a context
  whose head had passed N could be re-armed while a fabric duplicate of N was
  still on its way from another lane. The late copy then set the head back to
  N, and N left twice.
- An operation right behind one of its own context takes that one's head,
  head-valid bit and window write by the forward. Without it a duplicate right
  behind the first copy is accepted again and leaks a slot, and an arrival
  right behind an advance is judged against the old head.
- Two arrivals in consecutive cycles that share a slot word need the slot word
  forward, or the second overwrites the first's entry with the old value.
- The arbiter's second stage confirms a grant only while the context is still
  ready. Without the check one head cell is read twice and its slot freed
  twice.
- A skip checks the head entry again when it executes, so an arrival at the
  head that went first cancels it.
- The window bit and the slot entry are written in the same cycle, so the bit
  is never visible first.
- Order and uniqueness per context hold between core resets, since a core reset
  forgets every head and floor while sources keep their numbering.
- Hairpin cells are never lost cells, because the hairpin's CRC is not checked.

A first cycle model of this plan's earlier shape, with one arrival stage per
stream beside a separate advance path, needed four forwards and a stall
whenever both check stages held one context. The single pipeline meets all of
them by construction, which is why the engine is built that way.

Four rules of the engine proved unnecessary for safety in the cycle model: the
hairpin hold, the second check of a lost advance, the full-mask rewrite at a
first arrival and keeping context operations from directly following their own
context. We keep them, because each makes the order at the ports easier to
state or to check.

Arbiter and lanes
^^^^^^^^^^^^^^^^^

A context is offered to the arbiter when its ready bit is set, no lane is
reading its head bank, and that bank's writer has not raised ``bw_urgent``. The
arbiter builds the 4 x ``N_CTX`` vector of Design of DMA Data Stream Arbiter
Based on bit-map Algorithm (Zhu and Hou), section 1.2 and Table 1, with bit
class x ``N_CTX`` + (``N_CTX`` - 1 - c) for context c, and grants the highest
set bit. It takes three cycles. The first registers the eligible vector (ready,
and the head bank neither read nor urgent), the second runs the bit-map search,
and the third looks up the head bank and slot and makes the final lane and bank
checks. A clash found in the third cycle leaves the context ready. A
descriptor that reaches the release engine in cycle 0 waits a cycle in its
queue register, is picked in cycle 1, read in 2, executed in 3 and written
back in 4. A head written back joins the search at once, so the grant comes in
cycle 6 at the earliest. The grant updates its context's ready, advance and
candidate state from a registered copy, a cycle after it leaves, so that the
grant decision drives only the grant register. A granted context therefore
waits 6 cycles before it can be granted again, so one context alone gets at
most 0.67 words a cycle. Every change of a valid head (advance, skip,
or a head set by an arrival) is broadcast to the partitions and the hairpin
filter.

A cell is eight rows of one bank. Lane A and lane B each read one bank at a
time, one row a cycle, so the two lanes give one 512-bit word a cycle. The
egress holds up to two granted cells, and the oldest starts on the first read
lane to go idle, one start a cycle, so cells start in grant order. A lane
requests rows against credits for its 16 staging rows. The egress takes cells in
grant order, so order within a context holds when both lanes carry the same
context. A word leaves as soon as both of its rows are staged. In steady traffic
a cell reaches the head of the order with five or more rows staged, so its four
words leave back to back. When the last row of a cell is requested, the lane
reports it and the release engine frees the slot.

Banks
^^^^^

A bank's macros have one port, and reads come first. The read mux tells each
bank two to three cycles ahead that a read will reach it, and the bank lowers
``bw_ready`` for every cycle that has a read one or two cycles later. A writer
sends at most two rows after it sees ``bw_ready`` low, so no row ever meets a
read at the macro, and none needs holding. The bank asserts that a write and a
read never meet.

A cell's last row is in the macro at the end of the cycle in which the bank
takes it. The arrival descriptor comes in that cycle or later, and the bank's
descriptor stage adds one register, so a cell is never offered to the arbiter
before its last row is written. The hairpin banks work the same way.

A freed slot can be allocated in the cycle after the free reaches its writer.
The free leaves only after the cell's last row read is requested, and the path of
a free to the writer and of the next cell's rows back to the bank is longer
than the path of a read request to the macro, so every read of the old cell
reaches the macro first.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 20 30 20

   * - Macro
     - Count
     - Where
     - Use
     - Clocks
   * - ``fakeregfile_32x46``
     - 24
     - 3 in each partition
     - lane FIFO
     - write lane, read core
   * - ``fakeram_256x128``
     - 20
     - bank row
     - ten 256-bit banks
     - core
   * - ``fakeregfile_64x64``
     - 2
     - bank row centre
     - arrival windows, one per stream
     - core on both ports
   * - ``fakeram_256x64``
     - 4
     - bank row centre
     - slot entries, two per stream
     - core

The table is for ``N_CTX`` = 64, 50 macros in all. At 128 the windows become two
``fakeregfile_128x64`` and the slot entries take four ``fakeram_256x64`` per
stream (54 macros). At 32 the same macros stay, half used. Every macro sits
behind a wrapper in ``rtl/lib``. The kit's models of the register files have
wrong ports, so we keep our own simulation models of all four macros. Every
macro has a typical view only, so timing carries a 10% derate on it, and every
figure that rests on these views is an estimate.

Floorplan
---------

::

   north: fab0 ... fab7, each lane above its partition
   +----+-------+-------+-------+-------+-------+-------+-------+-------+
   |    |  P0   |  P1   |  P2   |  P3   |  P4   |  P5   |  P6   |  P7   |  33 um
   |    +-------+-------+-------+-------+-------+-------+-------+-------+
   |    |               channel 10 um, core clock trunk                 |  10 um
   |    +-------+-------+-------+-------+-------+-------+-------+-------+
   | W  | B0    | B1 H8 | B2 S0 | B3 W0 | W1 B4 | S1 B5 | H9 B6 | B7    |  84 um
   |    |       |       |       |       |       |       |       |       |
   |    +-------+-------+-------+-------+-------+-------+-------+-------+
   |    | read lanes A and B -->  |  release, egress  |  <-- read lanes |  64 um
   +----+---------------------------------------------------------------+
   west: clock mux, register port, scan      south centre: hp_* and eg_*

- Partition p sits in one row at a pitch of about 120 um, with its lane pins on its
  north edge and its bank write pins on its south edge, straight above its bank
  pair Bp. Inside it the three FIFO macros sit in one row across the middle,
  between the lane logic under the north pins and the core logic above the
  bank pins.
- Each bank pair is two ``fakeram_256x128`` mirrored so that their pin edges
  face the 10 um channel between them. The slot stacks S0 and S1 (two
  ``fakeram_256x64`` each, one stack per stream) and the window macros W0 and
  W1 sit in the bank row next to the centre, beside the release engine. The
  hairpin pairs H8 and H9 stand one column further out than the slot stacks,
  beside B1 and B6, which leaves fewer macro columns for the centre's
  east-west wiring to cross. Over a macro only M6 runs east-west, and with
  the hairpin pairs at the centre the top's global route could not remove
  its overflow there (run ``top-grt-2``). The read mux keeps H8 on its west
  bus and H9 on its east bus, each read as a near bank.
- The release engine, the egress staging and the hairpin and egress port
  registers sit in the south strip at the centre, next to the ``hp_*`` and
  ``eg_*`` pins.
- A channel is the space between two partitions, between the partition row and
  the bank row, or inside a bank pair. Each is at most 12 um. The channel
  under the partitions, the channels inside the bank pairs and the south
  strip are the top's placement areas. They hold the bank control, holding
  FIFOs, read-lane pipeline registers and hold buffers of their column.
- Every other gap between two macros of the bank row is a keep-out (a
  placement blockage, with the rows cut under it), and a gap wider than
  40 um keeps a 5.4 um strip at its middle where a repair's buffer can be
  legalized. Over a macro only M6 runs east-west, so logic in those gaps
  reached its neighbours on one layer: with it there, about 2,300 nets
  crossed the B3 column above the south strip against about 1,400 tracks
  (``top-place-11``). The south strip is 64.2 um high, 60 rows more than the
  48 um of the first pass, for the east-west wiring of the centre, about
  4,300 nets across the die's middle.
- Horizontal traffic (head broadcast, descriptors, frees, events, read lanes)
  runs on M4 and M6 in the channel and the south strip, and on M6 over the
  macros, which block only M1 to M4. M7 is the only top layer over the
  partitions, and it runs vertically.
- Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.

Budgets
-------

Partition outline
^^^^^^^^^^^^^^^^^

The outline holds the partition's cells and its three FIFO macros at a starting
utilization of 54%:

  A = (A_cells + 3 x 102.1 um2) / 0.54

Each ``fakeregfile_32x46`` is 6.08 x 16.80 um (102.1 um2). The plan assumed
20,000 cells of 0.126 um2 on average, which gave A = 5,230 um2 and an outline
of 107 x 49 um. The first synthesis (run ``port-synth-1``) has 10,741 cells and
1,965 um2 of instances with the macros, so A = 3,639 um2. We keep the width
near the column pitch, with an aspect ratio of 0.30, and the floorplan gives
110.1 x 33.0 um. The outline is fixed at RTL freeze.

Die
^^^

The die follows from the partition outline (w x h), the bank row and the
strips:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Width
     - um
   * - West strip (clock mux, register port, scan pins)
     - 20
   * - Eight partitions
     - 8 w
   * - Seven channels of 10 um
     - 70
   * - East margin
     - 5

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Height
     - um
   * - North margin
     - 2
   * - Partition row
     - h
   * - Channel
     - 10
   * - Bank row (height of a ``fakeram_256x128``)
     - 84
   * - South strip
     - 64.2
   * - South margin
     - 2

With the planned 107 x 49 um partition and a 28 um south strip the die would
be 951 x 175 um, 5.4:1. With the outline of the first synthesis and a 28 um
strip it was 976.1 x 159.0 um, 6.1:1 (run ``top-place-1``), with its widest
channel at 10.01 um. The release engine, egress and hairpin then crowded the
centre of that strip, and the placed top missed the core period by 62 ps (run
``top-place-3``). With a 48 um strip the die is 975.3 x 179.0 um, 5.4:1, and
the same RTL places within 5% of the period (run ``top-place-3s``). The
partition row is thinner than the bank row, whose 84 um macros set most of
the height. For routing the strip grew to 64.2 um (die 983.936 x 196.291 um,
5.0:1), with the gaps between the bank row's columns kept as keep-outs
(see Floorplan).
Under each 120 um column a bank pair takes 2 x 16.72 + 10 = 43.4 um, and the
two columns next to the centre hold two pairs and a window macro, 6 um apart,
in about 107 um. The bank row holds 434 um of bank pairs, 33 um of slot stacks
and 17 um of window macros, which leaves about 466 um x 84 um of placement
area. With the south strip (951 x 48 um) the top has about 84,000 um2 for its
own cells. Its first synthesis has about 11,800 um2 of standard cells, which
need about 20,000 um2 at 60% density, so the top's size is set by the
partitions, the macros and the wiring, not by its cells.

Channels and strip
^^^^^^^^^^^^^^^^^^

- The channel under the partitions carries the descriptors (29 bits a
  partition), frees (6), ``bw_urgent`` (1), events (8) and the head broadcast
  (23). At the centre column about 4 x 44 + 23 = 199 wires cross it. Its 10 um
  give 208 tracks on M4 and 156 on M6, less the trunk's wide M6 tracks, and M6
  over the bank row adds more, so the wires use about half of what is there.
- The south strip carries the two read lanes, 2 x 256 return bits and about 24
  request bits, so about 540 wires. Its 48 um gave about 1,000 tracks on M4 and
  750 on M6, of which the lanes use about a third. The placed design, though,
  has about 4,300 nets across the die's middle, most of them short nets of the
  release engine, egress and read mux logic (``top-place-11``), which is why
  the strip grew to 64.2 um and the global route reserves less of each layer
  than the platform's quarter.
- Inside a bank pair the 10 um channel holds the macros' M4 pins on both sides
  and about five hold buffers for each input pin (138 per macro), about 0.1
  um2 each, so some 140 um2 in 840 um2.

Latency
^^^^^^^

The requirements set a limit of 32 core cycles, in high rate and without
contention, from the lane clock edge that samples a cell's last word at the pin
to the core clock edge that presents the cell's first egress word. A core
cycle is 0.941 ns and a lane cycle 1.205 ns, or 1.28 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Stage
     - Core cycles
   * - Input register, aligner, CRC in two stages, FIFO write of the last word
       (4 lane cycles)
     - 5.1
   * - Write pointer to the core, two-flop synchronizer
     - 3
   * - FIFO read, gearbox, bank write of the last row
     - 3
   * - Descriptor out of the partition, repeater flop, bank descriptor stage
     - 3
   * - Descriptor queue register, release engine (pick, read, execute,
       write-back), bit-map search, head lookup and grant register, descriptor
       to grant
     - 6
   * - Row request along the strip, macro read, return, rows 0 and 1
       staged, word select, egress register, grant to first word
     - 10
   * - Total
     - 30.1

The budget leaves about two cycles, so no stage may be added on this path
without taking one away elsewhere.
The testbench's latency run measures the figure, and the verification plan
records it.

Egress staging
^^^^^^^^^^^^^^

A staging row holds a credit from its request until its word leaves. At full
rate the egress takes one word a cycle and the lanes take turns, so a cell's
four words leave back to back, two rows a cycle, while its lane brings only
one row a cycle. Word k can leave only once row 2k + 1 is staged, so the first
word leaves only when five rows are staged. Row 0 is requested in cycle 0, returns in
cycle 6 and leaves in cycle 11, when row 4 has been staged. The credits needed
are the request-to-leave time multiplied by one row a cycle:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Part
     - Rows
   * - Request to leave of row 0 (6 cycles of read, 4 more rows staged, egress
       register), at one row a cycle
     - 11
   * - Credit return to the request logic
     - 1
   * - A cell waiting while the other lane's cell sends its four words
     - 4
   * - Staging rows per lane
     - 16

The derivation holds only while cells start on the lanes in grant order. When
each lane owned its own grant, a lane slowed by one credit stall let the other
lane start a later cell first. That cell then waited for the earlier one, its
lane needed 18 credits, and the egress locked at 16 words in 17 cycles. Cells
therefore start in grant order on whichever lane is free.

With eight rows, as first planned, a lane stalls about three cycles in every
eight and the egress gives about 0.73 words a cycle (eight credits over an
11-cycle turn). The 16 rows of two lanes are 8,192 flops in the south strip at
the centre. Each row is loaded through a clock gate instead of an enable mux,
and the word select is a flat AND-OR. With the select logic we estimate 12,000
to 16,000 cells until the first synthesis, and the top's estimate above
includes them.

Throughput
^^^^^^^^^^

One 512-bit word a cycle is one cell every four cycles, 2 rows a cycle, so each
lane must start a new cell every eight cycles with no gap. This needs ready
cells in at least two banks that no lane is reading. A backlog already stored
in one bank drains at up to half rate, one row a cycle, which is 2.6 times one
lane's input (830 / 2 / 1062.5 = 0.39 rows a cycle).

A port bank that its own lane keeps writing gives less. Reads come first, and
the writer makes one row every two cycles and waits while the bank is read, so
each cell costs the bank 8 read cycles and 16 writer cycles. Such a bank gives
at most 8 rows in 24 cycles (0.33 rows a cycle), which is below a lane at full
rate. Sustained load gives each lane an eighth of the egress, 0.25 rows a
cycle, and the bank carries that with margin.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Load, per core cycle
     - ``high``
     - ``low``
   * - Port bank writes (lane rate / 2 / core rate)
     - 0.39
     - 0.28
   * - Fabric arrivals at peak (8 lanes, 16 words a cell)
     - 0.39
     - 0.28
   * - Hairpin arrivals at peak (8 words a cell)
     - 0.125
     - 0.125
   * - Advances at full egress
     - 0.25
     - 0.25
   * - Release engine operations at peak (sum of the last three)
     - 0.77
     - 0.65
   * - Reads of each window macro (one per operation)
     - 0.77
     - 0.65
   * - Writes of the fabric window (fabric arrivals and advances)
     - 0.64
     - 0.53
   * - Accesses of one fabric slot macro (arrival read and write, advance read,
       halved by s[2])
     - 0.52
     - 0.40

Every figure is below one access a cycle, so the macros' single ports are
enough. Sustained input matches the egress, and only bursts reach the peak
rows.

Lane FIFO depth
^^^^^^^^^^^^^^^

Reads take the bank first, so a bank that is read continuously starves its
writer. The writer raises ``bw_urgent`` at 16 words and the arbiter stops
granting that bank. After the level reaches 16, the bank can still be read for
at most 18 cycles: 3 cycles for ``bw_urgent`` to reach the arbiter, the rest of
the cell being read and one cell granted in those cycles. The lane adds at most
830 / 1062.5 = 0.78 words a cycle, 14 words, so the FIFO holds at most 30 of
its 32 words in ``high``, and 26 in ``low`` (0.55 words a cycle).

Core clock
^^^^^^^^^^

Insertion is at most 600 ps and skew at most 100 ps, counted from the mux
output to every register and macro clock pin at both levels, in both rates.
The farthest sink is about 900 um of wire from the mux at the west end, so the
trunk dominates. Its 330 ps over 900 um is 37 ps per 100 um, which needs a
double-width, double-spaced rule on M6 and strong buffers about every 200 um.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path at SS
     - Budget
   * - Glitch-free mux, test mux, root buffer
     - 100 ps
   * - Trunk on M6
     - 330 ps
   * - Inside a partition, pin to register (spread 20 ps)
     - 100 ps
   * - Margin
     - 70 ps
   * - Insertion to a partition register
     - 600 ps

A top register or macro sees the same mux and trunk and then about 60 ps of
top leaves, and the top's tree is delayed to match the partitions, balanced to
each partition pin plus the partition's measured internal latency.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the skew at SS
     - Budget
   * - Spread inside a partition
     - 20 ps
   * - Spread of the top's leaves (macros and top registers)
     - 30 ps
   * - Spread of the eight partition pins after balancing
     - 20 ps
   * - Error of the partition latency used for balancing
     - 10 ps
   * - Margin
     - 20 ps
   * - Skew
     - 100 ps

The same tree carries both rates, so the delays and the skew do not change with
the rate. Lane clocks have at most 350 ps of insertion and 80 ps of skew. Each
enters at the north edge straight into its partition through its test mux, so
almost all of it is inside the partition (about 50 ps for the mux and the
entry, 200 ps of tree, 100 ps of margin, and a spread of 40 ps against 80 ps).

Clock pulse width
^^^^^^^^^^^^^^^^^

No flop may see a pulse shorter than 470 ps. ``cclk_a``'s phases are 470.59 ps
at the source, so the margin is 0.59 ps, and any duty-cycle distortion of the
tree that exceeds it fails the target in steady state. A buffer or gate at SS
has 2 to 8 ps between its rise and fall delays, and these do not cancel unless
the stages are matched. We build the core tree from matched stages, pairs of
inverters of one size, and the switch simulation measures what remains.
``cclk_b``'s
phases are 666.67 ps, a margin of 196.67 ps. The mux itself cuts no pulse at a
rate switch or a core reset, because a gate changes only in its clock's low
phase. The one exception is the assertion of the power-up reset from low rate,
which returns both gates to their reset state at once, so both can be open for
up to one ``cclk_b`` cycle and short pulses can occur. Every flop is then being
reset, so we accept it and do not count it as a miss. The rate switch
simulation runs on the routed netlist with SDF at SS and FF. It reports the
shortest steady-state phase at every core register clock pin apart from the
pulses that the switch itself makes, and a miss is listed with its figure and
cause.

IR drop
^^^^^^^

The limit is 3% per rail for the two levels together, because their drops add
along the path from the bumps to a partition's cells. We give the top 2.0% and
the partition 1.0%. The top carries the whole unit's
current from the M9 bumps through the M8 and M9 mesh and the M7 straps to the
partition pins and its own cells. A partition carries only its own current
from its M6 pins to its M1 rails over at most 33 um.

The top is fed at its bumps, never over all its straps. We assume a bump
array on M9 with VDD and VSS bumps alternating along each row 20 um apart,
so each rail has a bump every 40 um along a row, and rows 40 um apart. Each
bump is a 16 um pad over one M9 strap of its rail, which the IR run models
as three feed points 6 um apart along that strap
(``signoff/rau_top.bumps.toml``, written by ``scripts/bumps.py`` from the
die size). The partition is fed at its M6 block pins. The IR runs use the
specification's macro powers: 1.5 mW for each ``fakeram_256x128``, 1.0 mW for
each ``fakeram_256x64`` and 0.6 mW for each two-port macro, 49.6 mW for the 50
macros, set as ``power.macro_mw`` in each level's configuration.

Port budgets
^^^^^^^^^^^^

Port budgets count from the mean clock arrival at the registers, so the port
registers sit beside their pins and are clocked near that mean. The hairpin
and egress port registers sit in the south strip at the centre. Every partition
output leaves a flop and every input enters one, so the top's path to a
partition pin is a wire with repeaters. The budgets themselves are in the
integration notes.

DFT
---

Scan flops are swapped in by our own script on the database, because the kit
has no scan twin of its default flop and no scan flop with an asynchronous
reset. Each partition has two chains, one on each tree (``scan_in`` and
``scan_out`` bit 0 on the core tree, bit 1 on the lane tree), and partition p
uses bits 2p and 2p + 1 of the top's pins. The top has four chains of its own,
bits 16 to 18 on the core tree and bit 19 on the register tree, which then
passes through one lockup latch to the power-up detector's tree. Chains never cross trees without a lockup latch, never end
on a synchronizer's first stage, and are stitched by placement. Clock gates are
ICG cells with ``SE`` on ``scan_en``. The 20 scan pins are on the west edge.

Timing risks
------------

- The release engine's execute stage, with the head entry select from two
  64-bit words, OR, 16-bit increment and write-back in one cycle.
- The 256-bit arbiter vector. The grant is pipelined over three cycles, the
  head advance is not.
- The confirmed grant's decode and fan-out to every context's ready, eligible,
  candidate and head state. It was the worst path of the top's first two
  placements (run ``top-place-2``, -260 ps at SS in ``high`` with ideal clocks).
  The grant now drives only the grant register, the bank mask and eligible
  vector take the pick that could fire, and the other updates follow from the
  registered grant.
- The read buses, about 450 um on each side, after the macros' 218 ps read plus
  the 10% derate. Far banks read a cycle earlier and pass a register halfway,
  so every bank returns in the same cycle.
- CRC-32 and SEC-DED at the lane clock, and the filter's ``N_CTX``-way head
  select with a 16-bit compare.
- ``eg_ready`` into 512 flops and ``hp_ready`` out of a 256-bit buffer. Both are
  registered, ``eg_ready`` through a pair of output registers.
- Hold at macro pins (50 ps), and in ``shift`` between trees of different
  insertion.

RTL freeze
----------

The RTL freeze candidate is commit 2c98592. Its one change since 9244fd9
puts a core register between RATE and the clock switch's select, which
takes RATE only once CLKSTAT shows the selection before it, so that a
RATE reversed during a switch cannot open both source gates (found by the
free-select proof, now part of ``make formal``). The fifth pass's routed
top is built from 9244fd9's RTL. The changes up to 9244fd9 since the trial
netlist came from the top's placements (runs ``top-place-3`` to
``top-place-5``): the grant drives only its register, a dropped arrival's slot
is freed a cycle after execute, and the hairpin reads its head row through a
one-hot pointer and selects its ready flag among precomputed outcomes. No
RTL changed in the second pass. Its placements with setup repair after
detailed placement read -0.1 ps in ``high`` twice in a row (``top-place-8``,
``top-place-9``); the earlier spread of -35 to -258 ps came from judging
placements before any setup repair.

The die and core of each level (runs ``port-final-8`` and
``top-place-15``; the top's die grew from 983.936 x 180.091 um in the second
pass to 983.936 x 196.291 um in the third, for routing, and is unchanged
since):

=========  =================  ==============================  ==========================================
level      die (um)           core (um)                       utilization
=========  =================  ==============================  ==========================================
rau_port   111.117 x 34.091   0.54 in from every die edge     52.5% at the floorplan, 67% after routing
rau_top    983.936 x 196.291  0.54 in from every die edge     14,912.7 um2 of standard cells placed
=========  =================  ==============================  ==========================================
