Nabarlek-RAU interface
======================

Nabarlek-RAU takes cells from eight fabric lanes and one hairpin stream and
sends each source context's cells, in sequence order, on one 512-bit egress
port. A register port on its own clock holds the priority classes, the rate
mode, the hole timeout and the drop counters. This document specifies what is
seen at the ports of ``rau_top`` and of the port partition ``rau_port``, and
the register map. The plan gives the structure behind it.

The package ``rau_pkg`` sets ``N_CTX`` = 64 source contexts and ``SEQ_W`` = 16.
Widths below that depend on ``N_CTX`` are given for 64, with ``CTX_W`` =
log2(``N_CTX``) = 6.

Top-level ports
---------------

Every data port is sampled or launched on the rising edge of the clock in its
row. The module header lists the ports in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cclk_a``
     - in
     - 1
     -
     - Core clock for high rate, 1.0625 GHz from core PLL A
   * - ``cclk_b``
     - in
     - 1
     -
     - Core clock for low rate, 750 MHz from core PLL B
   * - ``crst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``lclk0`` to ``lclk7``
     - in
     - 1
     -
     - Lane word clock of lane p, 830 MHz or 415 MHz in high rate, 415 MHz in
       low rate
   * - ``lrst0_n`` to ``lrst7_n``
     - in
     - 1
     - async
     - Lane reset of lane p, active low
   * - ``fab0_data`` to ``fab7_data``
     - in
     - 128
     - ``lclkP``
     - Lane word, byte k at bits 8k+7 to 8k
   * - ``fab0_sb`` to ``fab7_sb``
     - in
     - 10
     - ``lclkP``
     - Lane sideband (see Fabric lanes)
   * - ``fab0_valid`` to ``fab7_valid``
     - in
     - 1
     - ``lclkP``
     - Lane word valid
   * - ``hp_data``
     - in
     - 256
     - core
     - Hairpin word, byte k at bits 8k+7 to 8k
   * - ``hp_sop``
     - in
     - 1
     - core
     - First word of a hairpin cell
   * - ``hp_valid``
     - in
     - 1
     - core
     - Hairpin word valid
   * - ``hp_ready``
     - out
     - 1
     - core
     - Hairpin word taken when high; flop output, low in core reset
   * - ``eg_data``
     - out
     - 512
     - core
     - Egress word, byte k at bits 8k+7 to 8k
   * - ``eg_sop``
     - out
     - 1
     - core
     - First word of an egress cell
   * - ``eg_valid``
     - out
     - 1
     - core
     - Egress word valid; low in core reset
   * - ``eg_ready``
     - in
     - 1
     - core
     - Egress word taken when high
   * - ``rclk``
     - in
     - 1
     -
     - Register port clock, 100 MHz
   * - ``rrst_n``
     - in
     - 1
     - async
     - Register front end reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``rclk``
     - Four-phase request
   * - ``reg_we``
     - in
     - 1
     - ``rclk``
     - Write when high, read when low
   * - ``reg_addr``
     - in
     - 10
     - ``rclk``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``rclk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``rclk``
     - Four-phase acknowledge; low in register reset
   * - ``reg_rdata``
     - out
     - 32
     - ``rclk``
     - Read data, valid while ``reg_ack`` is high
   * - ``tclk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects ``tclk`` at every clock tree root; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable; 0 in functional use
   * - ``scan_in``
     - in
     - 20
     - ``tclk``
     - Scan chain inputs, bits 0 to 15 for the partitions (two each), 16 to 19 for the top
   * - ``scan_out``
     - out
     - 20
     - ``tclk``
     - Scan chain outputs in the same order; tied to 0 in the RTL and stitched in the flow

Cell format
-----------

A cell is 256 bytes. On every bus, byte i of a word sits at bits 8i+7 to 8i, so
byte 0 is in the least significant bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bytes
     - Content
   * - 0 to 7
     - Header H, a 64-bit little-endian value (byte 0 is H[7:0]). The context
       is H[6:0] and the sequence number H[23:8]. H[7] and H[63:24] are
       reserved, carried unchanged and not checked.
   * - 8
     - SEC-DED check byte C over H
   * - 9 to 251
     - Payload
   * - 252 to 255
     - CRC-32 over bytes 0 to 251, stored little-endian (byte 252 is CRC[7:0])

The header code is an odd-weight-column (Hsiao type) (72,64) code. Data bit i
of H has an 8-bit check column v(i):

- for i = 0 to 55, the i-th 8-bit value of weight 3 in increasing order, so
  v(0) = 0x07, v(1) = 0x0B, v(2) = 0x0D, v(3) = 0x0E, v(4) = 0x13 and so on up
  to v(55) = 0xE0;
- for i = 56 to 63, in turn 0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F and 0x57.

Check bit j has the column 1 << j. C is the XOR of v(i) over every set bit i of
H. The receiver forms the syndrome S as the received C XOR the C computed from
the received H and acts on it as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Syndrome
     - Result
   * - S = 0
     - Clean header
   * - S = v(i) for some i
     - Bit i of H is inverted back. The header counts as corrected.
   * - S of weight 1
     - The check byte was hit and H is used as received. The header counts as
       corrected.
   * - Any other S
     - Uncorrectable header

The CRC uses the IEEE 802.3 polynomial 0x04C11DB7, reflected in and out, an
initial value of 0xFFFFFFFF and a final XOR of 0xFFFFFFFF, which is the value
that zlib's ``crc32()`` returns. It covers the header and check byte as
received, before any correction. Lanes check it and the hairpin does not.

Egress sends the cell with the header as corrected and every other byte as
received, CRC bytes included.

Fabric lanes
------------

Each lane delivers one 128-bit word per ``lclkP`` cycle in which ``fabP_valid``
is high. There is no backpressure. Invalid cycles may appear anywhere, between
cells and inside one.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Sideband bit
     - Meaning
   * - ``fabP_sb[0]``
     - Start. Byte 0 of a cell is in this word.
   * - ``fabP_sb[4:1]``
     - Byte offset (0 to 15) of the cell's byte 0 in this word, valid when
       start is set
   * - ``fabP_sb[5]``
     - Lane error. Every cell that owns a byte of this word is dropped, so a
       word that ends one cell and starts the next drops both.
   * - ``fabP_sb[9:6]``
     - Reserved, ignored

A cell takes 16 valid words at offset 0 and 17 at offsets 1 to 15. The word that
holds a cell's last bytes may also start the next cell, with the offset of the
byte after the old cell's last byte. Bytes before a start offset that belong to
no cell are ignored, as are words outside a cell.

A start while a cell is incomplete drops the incomplete cell and starts the new
one. A cell that loses a word to a full lane FIFO is dropped and counted as
OVERFLOW, and a cell cut short by a new start is dropped and counted as CRC.
Every other cell is judged at its end, in this order, and counted in the first
class that applies:

1. An uncorrectable header, or a context of ``N_CTX`` or more after correction,
   is HDR_BAD.
2. A lane error on any of its words is CRC.
3. A sequence behind the partition's copy of the head is STALE.
4. A CRC failure is CRC, and the cell is passed to the top as lost, with or
   without a slot. A lost cell holds its place in its context's sequence and
   advances the head with no output.
5. No free slot in the partition's bank is FULL.

A cell that passes all five goes to the top. A corrected header with a context
below ``N_CTX`` is also counted as HDR_CORR, whatever happens to the cell later.

Hairpin input
-------------

A hairpin cell is eight 256-bit words, bytes 0 to 31 first, with ``hp_sop`` on
the first. A word is transferred at a rising core clock edge where ``hp_valid``
and ``hp_ready`` are both high, and every transferred word is taken. The unit
reads ``hp_data`` and ``hp_sop`` only in transfer cycles, so the source may
change them, or lower ``hp_valid``, while ``hp_ready`` is low. ``hp_ready`` is a
flop output and can fall in any cycle. The words of one cell may have gaps.

The header is checked as on a lane and the CRC is not. A word with ``hp_sop``
set while a cell is incomplete drops the incomplete cell, counted as HDR_BAD,
and starts the new one. A word with ``hp_sop`` low and no cell open is taken and
ignored. Every other hairpin cell is counted in the first class that applies:
HDR_BAD for an uncorrectable header or a context of ``N_CTX`` or more, STALE for
a sequence behind the hairpin filter's copy of the head, and FULL when neither
hairpin bank has a free slot. A cell that passes is written whole to bank 8 or
9. The writer takes a bank with a free slot that can take the first row at
once, a bank with no read granted before one with a read granted, and the bank
after the one it used last before the other. When neither can take the first
row at once, it waits for the bank after the one it used last, or for the
other bank when that one is full. Reads take a bank ahead of the writer, so
outside a core reset ``hp_ready`` is low only while reads of banks 8 and 9
hold up the writer and the eight-row buffer behind the port has filled.

Egress output
-------------

A cell leaves as four 512-bit words, bytes 0 to 63 first, with ``eg_sop`` on the
first. A word is transferred at a rising core clock edge where ``eg_valid`` and
``eg_ready`` are both high. Once ``eg_valid`` is high it stays high, with
``eg_data`` and ``eg_sop`` unchanged, until the transfer. The one exception is
``crst_n``, which lowers ``eg_valid`` at once. ``eg_ready`` may change in any
cycle, and ``eg_valid`` does not wait for it. The four words of a cell are sent
in order and no word of another cell comes between them, but ``eg_valid`` may be
low between them. ``eg_sop`` is low while ``eg_valid`` is low, except until the
second core clock edge after ``crst_n`` falls, and ``eg_data`` then carries no
meaning.

Ordering and drops
------------------

Both streams carry the same per-source sequence numbers, so the rules below are
kept per context over both streams together. The unit keeps for each context a
head (16 bits), a head-valid bit and, per stream, a window of 32 entries. Entry
e of a window stands for the sequence number s with s mod 32 = e, and holds a
present bit and a lost bit.

Arrival
^^^^^^^

An arrival is a cell of context c and sequence s that has passed the checks of
its lane or of the hairpin input. With d = (s - head[c]) mod 65536, it is judged
as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Condition
     - Outcome
     - Counted as
   * - head-valid clear after a re-arm, and d >= 32768 against the kept head
     - Dropped
     - STALE
   * - head-valid clear, otherwise
     - Accepted. The head is set to s and made valid.
     -
   * - d >= 32768 (behind the head)
     - Dropped
     - STALE
   * - 32 <= d < 32768 (beyond the window)
     - Dropped
     - BEYOND
   * - d < 32 and entry s mod 32 present in either stream
     - Dropped
     - DUPLICATE
   * - otherwise
     - Accepted
     -

An accepted arrival sets the present bit of its entry in its own stream, and
the lost bit too for a lost cell. A lost cell that the top drops is not counted
again, because the partition has already counted it as CRC. Every other dropped
cell is counted exactly once, in the class of the first check that it fails.
A partition may drop a cell that is behind its copy of the head before it
reaches the top, and counts it as STALE.

Release
^^^^^^^

A context is ready when its head-valid bit is set and its head entry is present,
and not lost, in either stream. The arbiter grants one ready context at a time.
The granted cell leaves on the egress, the head advances by one and the entry is
cleared. A head entry that is present and lost advances the head with no output.

Each context has a priority class from 0 to 3 in its PRIO register, and class 3
is highest. Among the contexts eligible in one cycle, the highest class wins
and ties go to the lowest context number, as in the bit-map method of Design of
DMA Data Stream Arbiter Based on bit-map Algorithm (Zhu and Hou), section 1.2
and Table 1. A context waits while the bank that holds its head cell is being
read or while that bank's writer is short of room, so a lower class can be
granted first. A context of the highest class can hold off every other while it
stays ready. A checker of priority order must place the competing cells in
different banks that no lane is reading.

Within a context, cells leave in sequence order, each once, from the first
accepted arrival after a core reset on. A core reset forgets every head, so a
copy of a cell that left before it can leave again after it. Across contexts
the order is the arbiter's.

Hole skip
^^^^^^^^^

A hole is a head entry that is empty in both streams while some other entry of
the context is present in either stream. When a hole has lasted HOLE_TIMEOUT
core cycles, the head advances by one and SKIP_COUNT is incremented. The skip
takes effect at least HOLE_TIMEOUT cycles after the hole began, and at most
HOLE_TIMEOUT + ceil(HOLE_TIMEOUT / 8) + 8 cycles after it when the release
engine has nothing else to do. It comes later by one cycle for each arrival,
and each operation of a lower context, that the engine serves first. Further arrivals at
other entries do not restart the hole. An arrival for the head entry ends it,
and the timer starts again at the next hole, so every skip moves the head by
exactly one entry. A cell that arrives after its entry was skipped is STALE.
HOLE_TIMEOUT = 0 turns the skip off.

Re-arm
^^^^^^

A context can lose 32 or more consecutive cells, for example through one lost
header followed by a hole skip while the window was full. Its head then lies
behind every cell that the source still sends, so every cell is BEYOND and no
hole ever forms. The unit therefore clears the head-valid bit of a context
whose windows are empty in both streams, from the first BEYOND drop on, for
HOLE_TIMEOUT core cycles, with the same timing as the skip. Any accepted
arrival in that time cancels the re-arm. Clearing the bit is not broadcast.

The head value is kept as a floor. While the head-valid bit is clear after a
re-arm, a cell behind the kept head is STALE, so a late copy of a cell that has
already left cannot restart the context behind its own releases. The next cell
at or ahead of the kept head sets the head, and the context resumes from
there. Only a core reset forgets the floor. HOLE_TIMEOUT = 0 also turns the
re-arm off.

Interleaving
^^^^^^^^^^^^

Arrivals reach the top from eight partitions and the hairpin, and the time of
each is not visible at the ports. The outcome is always that of taking the
arrivals, advances and skips one at a time in some order in which each
partition's cells and the hairpin's cells keep their own order. Section Where
requests meet gives the order where the cycle decides it.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``rclk``.

1. The master drives ``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``,
   and raises ``reg_req`` at the same edge or later.
2. The unit raises ``reg_ack``. For a read, ``reg_rdata`` is valid and stable
   while ``reg_ack`` is high.
3. After it samples ``reg_ack`` high, the master lowers ``reg_req``. It holds
   ``reg_we``, ``reg_addr`` and ``reg_wdata`` until then.
4. The unit lowers ``reg_ack``. The master raises the next request only after it
   samples ``reg_ack`` low.

``reg_ack`` rises within 8 ``rclk`` cycles after ``reg_req`` is sampled high, and
falls within 8 ``rclk`` cycles after ``reg_req`` is sampled low, in both rates.
The register file sits in the core domain. The request crosses into it through
a two-flop synchronizer and the address and data are sampled there, qualified
by it. An access to an unmapped address is acknowledged, a read returns 0 and a
write is ignored.

Registers
^^^^^^^^^

Addresses are word addresses. Bits not listed read 0 and ignore writes. RC
means that the register is read-only and that any write clears it to 0. Every
counter is 16 bits wide and saturates at 0xFFFF.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - INFO
     - RO
     - 0x5241_0840
     - [7:0] ``N_CTX``, [15:8] number of partitions (8), [31:16] 0x5241
   * - 0x001
     - RATE
     - RW
     - 0 at power-up
     - [0] rate mode, 0 for high rate (``cclk_a``) and 1 for low rate
       (``cclk_b``). Reset only when ``crst_n`` and ``rrst_n`` are low
       together, never by a core reset alone.
   * - 0x002
     - CLKSTAT
     - RO
     -
     - [0] ``cclk_a`` selected, [1] ``cclk_b`` selected. Both read 0 while the
       mux changes over.
   * - 0x003
     - HOLE_TIMEOUT
     - RW
     - 1024
     - [15:0] hole and re-arm timeout in core cycles, 0 for never
   * - 0x004
     - SKIP_COUNT
     - RC
     - 0
     - [15:0] hole skips
   * - 0x010 + k
     - PRIO k
     - RW
     - 0
     - k = 0 to ``N_CTX``/16 - 1. Bits [2i+1:2i] hold the class of context
       16k + i.
   * - 0x100 + 8s + c
     - DROP s,c
     - RC
     - 0
     - [15:0] cells of source s dropped in class c, or for c = 7 the corrected
       headers. Sources 0 to 7 are the partitions and 8 is the hairpin.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - c
     - Class
     - Cells counted
   * - 0
     - STALE
     - Behind the head, at a partition, at the hairpin input or at the top
   * - 1
     - DUPLICATE
     - Entry already present in either stream
   * - 2
     - BEYOND
     - 32 or more ahead of the head
   * - 3
     - HDR_BAD
     - Uncorrectable header, context of ``N_CTX`` or more, or a hairpin cell cut
       short by ``hp_sop``
   * - 4
     - CRC
     - CRC failure (the cell is passed on as lost), lane error, or a lane cell cut
       short by a start
   * - 5
     - FULL
     - No free slot in the source's banks
   * - 6
     - OVERFLOW
     - Cells that lost a word to a full lane FIFO
   * - 7
     - HDR_CORR
     - Header corrected and kept (not a drop)

The hairpin counts only classes 0, 1, 2, 3, 5 and 7, so DROP 8,4 and DROP 8,6
always read 0. A counter can be incremented twice in one cycle, once by its
partition and once by the top, and counts both.

Resets
------

Each clock domain has its own active-low reset. Assertion takes effect at once,
without a clock, and release passes through a two-flop synchronizer in its own
domain. ``test_mode`` holds every synchronized reset inactive. The clock of a
domain must run for the whole minimum length of its reset, because most flops
have synchronous resets.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Minimum
     - Effect when asserted alone
   * - ``crst_n``
     - 64 ns
     - Every buffered cell is discarded, every head-valid bit is cleared and
       every register but RATE, counters included, returns to its reset value.
       ``hp_ready`` and ``eg_valid`` go low at once, so a cell partly sent on the
       egress is cut short. The partitions' FIFOs are flushed on both sides and
       each lane's cell in progress is dropped without a count. The clock
       selection and RATE are kept.
   * - ``lrstP_n``
     - 64 ns
     - Partition p's FIFO is flushed. Its cell in progress and any cells whose
       words are still in the FIFO are dropped without a count, though a
       corrected header among them may already have counted as HDR_CORR. A
       cell whose last word is sampled 24 or more lane cycles before
       ``lrstP_n`` falls, with the unit otherwise idle, is kept. A cell whose
       words have all left the FIFO is still written and posted, and cells
       already passed to the top stay valid and are released.
   * - ``rrst_n``
     - 100 ns
     - The front end of the register port is cleared and ``reg_ack`` goes low at
       once. A read in progress is abandoned. A write whose request already
       reached the core completes there without an acknowledge, so the
       register holds either its old or its new value. The register file keeps
       its contents.
   * - ``crst_n`` and ``rrst_n`` together
     - 100 ns overlap
     - Power-up. As ``crst_n`` alone, and RATE returns to 0 and the clock mux
       selects ``cclk_a``. An overlap shorter than 65 ns is no power-up: the
       two resets act as each does alone. An overlap from 65 to 100 ns may
       act either way.

The minimum lengths cover the longest chain that each reset must clear, at the
slower clock of each domain:

- ``crst_n`` must reach the lane side of each FIFO through a synchronizer (3 lane
  cycles at 415 MHz, 7.2 ns), and the cleared write pointer must come back
  through the core-side synchronizer (3 core cycles at 750 MHz, 4.0 ns). The
  reset takes 4 more core cycles to spread through the top's and the
  partitions' pipelines (5.3 ns). That is 16.5 ns, and 64 ns leaves a factor of
  almost four.
- ``lrstP_n`` stops the FIFO's writer. The core side must see this through its
  synchronizer (3 core cycles at 750 MHz, 4.0 ns) and then move its read pointer
  to the writer's last word, which comes through the write-pointer synchronizer
  (another 4.0 ns). The lane side's reset synchronizer and its four pipeline
  stages need six lane cycles under reset (14.5 ns). That is 22.5 ns against
  64 ns.
- ``rrst_n`` clears the front end's request at once. The core sees the request
  fall within 3 core cycles (4.0 ns) and drops its acknowledge, which must then
  read low through the front end's synchronizer (3 ``rclk`` cycles, 30 ns)
  before the front end leaves reset. That is 34 ns against 100 ns.
- At power-up the mux also stops ``cclk_b`` and starts ``cclk_a``, 3 cycles of
  each (6.8 ns). It runs before the core pipelines can clear, so the core chain
  becomes 23.3 ns, within the 100 ns that ``rrst_n`` needs anyway.
- A power-up is decided on ``cclk_a``, which runs through every power-up (on
  ``tclk`` while ``test_mode`` is high, through a test mux of the detector's
  own, so that scan reaches its flops): each
  reset crosses into ``cclk_a`` through a two-flop synchronizer, and the unit
  takes a power-up once both have been seen low on 72 consecutive ``cclk_a``
  edges (67.8 ns), into a register from which the mux and RATE take their
  reset. Each synchronizer may see a change one edge early or late, so an
  overlap shorter than 69 periods (64.9 ns) is never taken and one of 74
  periods (69.6 ns) or more always is. The gap up to 100 ns is margin, so that
  a power-up never fails on it, and below 65 ns the two resets are free to
  meet, as a core reset does that falls while the register port is being
  reset. The decision ends up to 5 ``cclk_a`` cycles after the earlier reset
  rises (two synchronizer stages, one of them possibly late, the record of
  overlaps and the register), and until then it holds the core's reset too.

No port accepts a transfer while the logic behind it is in reset, and a port may
be used at the first edge at which it is out of reset:

- ``hp_ready`` is low from the assertion of ``crst_n`` until at least two core
  edges after its release, and rises within 8 core cycles of the release, or
  within 13 after a power-up, since the power-up decision can hold the core's
  reset for up to 5 cycles after ``crst_n`` rises.
- ``eg_valid`` is low from the assertion of ``crst_n`` and rises only for a cell
  that arrived after the reset.
- ``reg_ack`` is low from the assertion of ``rrst_n``. A request that is high
  when the reset ends, or rises at the first ``rclk`` edge after it, is served
  within 10 ``rclk`` cycles of the end of the reset.
- A lane takes a cell whose start word arrives at the fourth ``lclkP`` edge after
  ``lrstP_n`` rises, or later. After ``crst_n`` rises, a lane takes a cell whose
  start word arrives 8 ``lclkP`` edges after it, or 12 after a power-up, or
  later. Earlier words may be ignored without a count. In a power-up the
  decision can hold the core's reset for up to 5 ``cclk_a`` cycles after
  ``crst_n`` rises (4.7 ns, a late synchronizer stage included), whichever
  reset rises first, since it ends at most that long after the earlier one.
  That is under 4 cycles of the fastest lane clock (830 MHz), so the lane's own
  chain starts at most 4 ``lclkP`` edges later.

The core side of the register handshake is reset only at power-up, so a core
reset alone leaves the handshake intact:

- no access starts in the core while ``crst_n`` is asserted, and a request that
  is pending when the core reset ends is served within 10 ``rclk`` cycles of
  the end of the reset;
- an access that has already started in the core completes and is
  acknowledged, and a write to a register that the core reset clears is
  overridden by the reset;
- ``reg_ack`` never falls while ``reg_req`` is high, and never rises without a
  request.

Rate switch
-----------

Software changes the rate by a write to RATE with traffic held, as the
integration notes describe. The mux stops the old core clock low, waits, and
starts the new one, so no core flop sees a pulse shorter than 470 ps. Cells
buffered in the unit stay and are released in order after the new clock starts,
and a cell partly sent on the egress continues with its next word. Registers and
counters keep their values. CLKSTAT shows the new selection once the new clock
runs. A RATE written during a switch reaches the mux only after that, so
the last value written is the rate that the unit ends on. The lane clocks
change rate with the lanes, outside the unit.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource in one cycle, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Requests
     - Outcome
   * - An arrival and a head advance or hole skip of one context
     - The release engine takes them one at a time, and the second sees the
       head and both windows as the first wrote them. An entry that an advance
       clears is therefore free for the arrival that follows.
       Arrivals are taken before advances and skips that wait in the same
       cycle, so the order is free from the ports. With head 100 present and
       granted, cell 132 is BEYOND if it is taken before the advance and
       accepted after it, and a checker that does not control the order must
       accept either. The head lags the last released cell of its context by
       at most one advance, so a cell within 31 of the last released one is
       never BEYOND.
   * - Two arrivals of one context and stream whose slot entries share one word
     - Both entries are written, each once. The second arrival sees the word
       as the first wrote it, forwarded when they follow each other directly,
       so neither entry is lost. The order among partitions is free.
   * - Two arrivals of one context from both streams in one cycle
     - The fabric arrival is judged and applied first, and the hairpin arrival
       is judged against the result. With the head-valid bit clear, the fabric
       cell sets the head. With the same sequence number on both, the hairpin
       cell is DUPLICATE.
   * - Arrivals of one context from several partitions in one cycle
     - The order is free. Each partition's own cells keep their order.
   * - A read and a write of one bank
     - They never meet. The bank lowers ``bw_ready`` two cycles ahead of every
       read, so the writer has stopped when the read reaches the macro. A cell
       is not offered to the arbiter until its last row is in the macro, so a
       read never returns a row older than the cell.
   * - Two lanes and one bank
     - Never. A context whose head bank is being read is not granted.
   * - A register write and traffic
     - A PRIO write applies from the next grant after the write reaches the
       core. A HOLE_TIMEOUT write applies to the timers that start after it. A
       timer already running fires within 31 x ceil(HOLE_TIMEOUT / 16) cycles
       of the write, counted with the new value, so software changes
       HOLE_TIMEOUT with traffic held. A write of 0 stops the timers already
       running, and a nonzero write times a hole already open from the write.
       A write to a counter clears it, and an event in the same core cycle is
       lost. A read returns the value of the core cycle in which the request
       is sampled. An event reaches its counter within 32 core cycles of the
       word that decides it, later by one cycle for each operation that the
       release engine serves first. A RATE write is only defined with traffic
       held.
   * - A rate switch with cells buffered
     - The cells stay and leave in order after the switch. No cell is lost or
       reordered.
   * - A free and an allocation of one slot in one cycle
     - The allocation uses the free mask from before the free, so the slot is
       taken at the earliest in the next cycle. Every read of the old cell
       reaches the macro before the first write of a new cell to that slot.
   * - A head broadcast and a cell at a partition's or the hairpin's filter
     - The filter drops only cells strictly behind its copy of the head, and while
       the head is valid a copy never leads it. A cell that passes on an old copy is
       judged again at the top and counted once, as STALE or not at all.
   * - Two increments of one counter
     - Both count.

Partition boundary
------------------

``rau_port`` is instantiated eight times as ``u_port0`` to ``u_port7`` and reads
``N_CTX`` from the package. Every core-side output leaves a flop and every input
enters one inside the partition.

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 8 64

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cclk``
     - in
     - 1
     -
     - Core clock
   * - ``lclk``
     - in
     - 1
     -
     - Lane clock
   * - ``crst_n``
     - in
     - 1
     - ``cclk``
     - Synchronized core reset, active low
   * - ``lrst_n``
     - in
     - 1
     - ``lclk``
     - Synchronized lane reset, active low
   * - ``ln_data``
     - in
     - 128
     - ``lclk``
     - Lane word from ``fabP_data``
   * - ``ln_sb``
     - in
     - 10
     - ``lclk``
     - Lane sideband from ``fabP_sb``
   * - ``ln_valid``
     - in
     - 1
     - ``lclk``
     - Lane word valid from ``fabP_valid``
   * - ``bw_valid``
     - out
     - 1
     - ``cclk``
     - Bank row write
   * - ``bw_addr``
     - out
     - 8
     - ``cclk``
     - {slot[4:0], row[2:0]}
   * - ``bw_data``
     - out
     - 256
     - ``cclk``
     - Row r holds cell bytes 32r to 32r + 31
   * - ``bw_ready``
     - in
     - 1
     - ``cclk``
     - Low in every cycle that a read of the bank follows within two cycles.
       After it falls, at most two more rows may be sent.
   * - ``bw_urgent``
     - out
     - 1
     - ``cclk``
     - Lane FIFO at least half full (16 words). The top grants no new read in
       this bank.
   * - ``arr_valid``
     - out
     - 1
     - ``cclk``
     - Arrival descriptor, a one-cycle pulse after the cell's last row is sent
   * - ``arr_ctx``
     - out
     - ``CTX_W``
     - ``cclk``
     - Context
   * - ``arr_seq``
     - out
     - 16
     - ``cclk``
     - Sequence number
   * - ``arr_slot``
     - out
     - 5
     - ``cclk``
     - Slot of the cell in this partition's bank
   * - ``arr_lost``
     - out
     - 1
     - ``cclk``
     - Lost cell. The partition has already freed its slot.
   * - ``fr_valid``
     - in
     - 1
     - ``cclk``
     - Slot free, a one-cycle pulse
   * - ``fr_slot``
     - in
     - 5
     - ``cclk``
     - Slot to free
   * - ``hd_valid``
     - in
     - 1
     - ``cclk``
     - Head broadcast
   * - ``hd_ctx``
     - in
     - ``CTX_W``
     - ``cclk``
     - Context of the new head
   * - ``hd_seq``
     - in
     - 16
     - ``cclk``
     - New head
   * - ``ev_valid``
     - out
     - 8
     - ``cclk``
     - One-cycle event pulse per class c at bit c, several bits at once allowed
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - As at the top
   * - ``scan_in``
     - in
     - 2
     - ``tclk``
     - Chain 0 on the core tree, chain 1 on the lane tree
   * - ``scan_out``
     - out
     - 2
     - ``tclk``
     - Tied to 0 in the RTL and stitched in the flow

The partition's descriptors are at least 8 core cycles apart, and the top sends
at most one free per cycle. The partition frees a slot itself for a lost cell
and for any cell that it drops after allocating. The top broadcasts a head
after every change with the head-valid bit set, that is after a grant, a lost
advance, a skip or a head set by an arrival. A partition's copy starts invalid
after a core reset and becomes valid at the first broadcast for its context.
