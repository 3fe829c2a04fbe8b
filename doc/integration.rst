Nabarlek-RAU integration notes
==============================

Nabarlek-RAU is one of the four reassembly and ordering units of the egress
pipe. It is a hard block of about 980 x 160 um between the fabric receive block
on its north edge and the egress pipe on its south edge. Each of its eight
partitions takes one fabric lane from directly above, and the hairpin input and
egress output leave the south edge at the centre. The register port, the scan
pins and the core clock inputs are on the west edge. These notes give what the
chip must provide around the unit. The ports, registers and reset lengths are
specified in the interface specification, and the structure in the plan.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 24 18 40

   * - Port
     - Source
     - Frequency
     - The chip provides
   * - ``cclk_a``
     - core PLL A
     - 1.0625 GHz
     - Running whenever it is selected, during a power-up reset and during
       any rate switch. 50% duty cycle at the pin (see below).
   * - ``cclk_b``
     - core PLL B
     - 750 MHz
     - Running whenever it is selected, during a power-up reset and during
       any rate switch
   * - ``lclk0`` to ``lclk7``
     - lane SerDes word clock
     - 830 MHz or 415 MHz in high rate, 415 MHz in low rate
     - One per lane, asynchronous to everything else. Clean edges, or the
       lane held in reset while the clock is absent or changes rate, a core
       reset included.
   * - ``rclk``
     - register bus
     - 100 MHz
     - Running while software uses the register port
   * - ``tclk``
     - tester
     - 100 MHz
     - Scan shift only, with ``test_mode`` = 1

The unit selects between ``cclk_a`` and ``cclk_b`` itself, with a glitch-free
mux at its west end, and its hairpin and egress ports are synchronous to the
selected clock. The ingress pipe that drives the hairpin input and the egress
pipe that takes the output must run on the same rate, from the same PLL, with
their clocks balanced to the unit's port registers within the port budgets
below.

The requirements allow no pulse shorter than 470 ps at any flop. ``cclk_a``'s
phases are 470.59 ps, so the unit's tree has 0.59 ps for all of its duty-cycle
distortion (the plan, section Clock pulse width). Any duty-cycle error of the
PLL or of the chip's clock route to the ``cclk_a`` pin counts against the same
0.59 ps, so the chip should deliver ``cclk_a`` at 50% with the smallest error
that it can, and state it.

The lane clocks are not switched by the unit. When the lanes change rate, the
fabric receive block changes ``lclkP`` and the chip holds ``lrstP_n`` low across
the change unless the SerDes guarantees a clean switch.

Rate switch
-----------

Software changes the rate with traffic held. Buffered cells stay in the unit
and leave in order afterwards.

1. Stop the sources. The ingress pipe stops offering hairpin words, and the
   fabric stops sending cells on every lane.
2. Let the egress drain if an empty unit is wanted. This is optional, because
   buffered cells survive the switch.
3. Have the egress pipe hold ``eg_ready`` low, so that no word is transferred
   while the clock changes.
4. Write RATE (0 for ``cclk_a``, 1 for ``cclk_b``) and wait for its
   acknowledge. Both core clocks must be running.
5. Read CLKSTAT until the bit of the new clock is 1 and the other is 0.
   A RATE written again before then is held and reaches the switch once
   CLKSTAT shows the selection in progress, so the last value written wins
   and both source gates are never open together (``make formal`` proves
   this with RATE free to change at any time).
6. Move the ingress and egress pipes to the new rate, and the lanes with their
   lane resets as above.
7. Release ``eg_ready`` and restart the sources.

A RATE write with traffic running is not defined at the hairpin and egress
ports, because the neighbours would run on the other rate for a while. The
unit's own state stays consistent, so no cell inside it is lost or reordered.

Reset sequencing
----------------

Every reset is active low, asserted asynchronously and released
synchronously inside the unit. Each clock must run for the whole minimum length
of its reset (64 ns for ``crst_n`` and each ``lrstP_n``, 100 ns for
``rrst_n``), because most flops have synchronous resets.

- At power-up, hold ``crst_n``, every ``lrstP_n`` and ``rrst_n`` low together
  for at least 100 ns with ``cclk_a``, ``cclk_b``, ``rclk`` and the lane clocks running,
  then release them in any order. Only this combination returns RATE to 0 and
  the mux to ``cclk_a``. A core reset and a register reset that overlap for
  less than 65 ns act as each alone, and keep the rate. Asserted from low rate, it can let a short core clock
  pulse through while every flop is being reset, which is harmless.
- A core reset alone empties the unit and clears every head, but keeps the rate.
  Sources keep their sequence numbering through it. The egress pipe must
  discard a cell of fewer than four words, because ``eg_valid`` falls at once
  when ``crst_n`` is asserted. A register access in progress completes, and one
  requested during the core reset is served when it ends.
- A lane reset alone drops that lane's cell in progress. Cells already taken
  stay and are released.
- A register reset alone clears the front end of the register port. The
  register file keeps its contents.
- ``test_mode`` holds every synchronized reset inactive, so scan shift does not
  depend on the reset pins.

Port budgets
------------

Budgets count from the mean clock arrival at the unit's port registers. All
minimum delays are 0. The unit's constraints assume a ``BUFx4_ASAP7_75t_R``
driving each input and a load of 10 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 18 34 10 24 14

   * - Interface
     - Ports
     - Clock
     - Budget in ``high`` and ``low``
     - Edge
   * - Fabric lane p
     - ``fabP_data``, ``fabP_sb``, ``fabP_valid`` in
     - ``lclkP``
     - input 45% of the lane period (542 ps at 830 MHz, 1084 ps at 415 MHz)
     - north, above partition p
   * - Lane clock and reset
     - ``lclkP``, ``lrstP_n``
     -
     -
     - north, above partition p
   * - Hairpin
     - ``hp_data``, ``hp_sop``, ``hp_valid`` in, ``hp_ready`` out
     - core
     - 470 ps in and out
     - south, centre
   * - Egress
     - ``eg_data``, ``eg_sop``, ``eg_valid`` out, ``eg_ready`` in
     - core
     - 375 ps out and in
     - south, centre
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``,
       ``reg_rdata`` out
     - ``rclk``
     - 4 ns in and out
     - west
   * - Core clocks and reset
     - ``cclk_a``, ``cclk_b``, ``crst_n``
     -
     -
     - west
   * - Register clock and reset
     - ``rclk``, ``rrst_n``
     -
     -
     - west
   * - Test
     - ``tclk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``tclk``
     - 4 ns in and out, in ``shift``
     - west

The requirements give no budget for ``hp_ready`` and ``eg_ready``, so each takes
the budget of its own boundary, 470 ps across the chip and 375 ps to the
adjacent pipe. In ``shift`` every functional port and the register port carry a
4 ns budget against ``tclk``. In ``high`` and ``low`` the scan inputs are held
at 0 and ``scan_out`` is not timed.

What the unit expects of its neighbours
---------------------------------------

Fabric receive block:

- one word per lane clock when valid, with no backpressure, in the lane format
  of the interface specification;
- sustained load within the egress rate, since lane speedup only covers bursts,
  and the unit drops and counts cells beyond its buffers;
- per-source sequence numbers that step by one per cell and are kept through a
  core reset of the unit.

Ingress pipe (hairpin):

- valid/ready transfers on the unit's core clock, with cells of eight words and
  ``hp_sop`` on the first;
- a sustained hairpin rate of at most 0.64 words a core cycle (32% of the
  egress rate of two hairpin words a cycle) while the lanes bring up to 45%
  of the egress rate, and at most 0.72 words a cycle (36%) with the lanes
  idle, since ``hp_ready`` throttles anything above it.

Egress pipe:

- valid/ready transfers on the unit's core clock, taking one word a cycle to
  reach the full rate;
- a cell cut short by a core reset is discarded.

Software:

- priority classes, the hole timeout and the rate mode written with the
  register port, and the drop counters read and cleared there;
- a hole timeout long enough to cover the worst reordering between a source's
  fabric and hairpin paths, since the head skips a missing cell after it.

Power
-----

The unit takes power from bumps on M9 through its own M8 and M9 mesh. The
static IR drop limit of 3% per rail is split, 2.0% in the top and 1.0% in each
partition (the plan, section IR drop), so the chip's grid above the bumps is
not part of the unit's budget.

Hand-off
--------

The unit is delivered as partition and top GDS, LEF abstracts, Liberty timing
models, the gate-level netlist, SPEF and SDC for each of the three modes
(``high``, ``low`` and ``shift``), built by ``make`` from the repository, with
the rate switch simulation record. The partition views are written one corner
per session, from an SDC without a driving cell. Every view rests on
typical-only SRAM models with a 10% derate, so its timing is an estimate.
