Scan shift and four-state reset simulation
==========================================

Both levels were checked on their placed databases (``3_place``) with
``make scan-shift-port scan-shift-top scan-shift-bad xprop xprop-bad``. The
shift check writes each database's netlist with OpenROAD, traces every chain
from ``scan_in`` to ``scan_out`` in that netlist, and then shifts a pattern
through all chains at once in Verilator. The four-state check resets the top
in Icarus Verilog and watches the control outputs for unknown values.

Cell models come from the kit's typical Liberty through Yosys
``read_liberty``, for LVT, RVT and SLVT, because the kit's Verilog models on
this machine cover RVT only. ``read_liberty`` drops the ICG, so
``sim/scan/clock_gate.v`` models it. The memories use ``sim/macros``.

Chain trace
-----------

The trace follows ``SI`` pins, buffers, inverters, lockup latches and the
partition's own chains, and counts one inversion for every ``SDFH`` (the
kit's scan flop has only ``QN``). It also checks the rules of the plan's DFT
section on the same netlist:

- every scan flop is on exactly one chain, and every chain ends on its own
  ``scan_out`` bit;
- every scan flop and clock gate takes ``SE`` from the ``scan_en`` port,
  through buffers only;
- every scan flop is clocked on the rising edge of a known tree root (the
  partition's ``cclk`` and ``lclk``, the top's test multiplexers);
- consecutive flops on different trees have a lockup latch between them;
- no chain holds or ends on a synchronizer stage (``*_sync2``, ``*meta*``).

The lengths agree with the flow's own stitch log::

  scan stitch: chain 0 on cclk, 2078 flops
  scan stitch: chain 1 on lclk, 777 flops
  scan stitch: chain 16 on u_clocks.u_core_test_mux.u_nand_out, 7955 flops
  scan stitch: chain 19 on u_clocks.u_reg_test_mux.u_nand_out, 78 flops

No chain crosses a tree, so no lockup latch is needed and none is present.
The partition's 46 and the top's 12 synchronizer flops are plain ``DFFHQN``
cells on no chain.

Shift simulation
----------------

The testbench holds ``test_mode`` and ``scan_en`` at 1 and every reset
inactive, and drives ``tclk`` at 100 MHz. In the partition ``tclk`` drives
both clock pins. At the top the functional clocks stay low, so a tree that
the test multiplexer did not switch to ``tclk`` would not shift at all. Each
chain loads a pseudo-random pattern of its own length, then a 32-bit marker,
and unloads while more pattern follows. Every bit that comes out after the
traced length is compared with the bit that went in, inverted by the traced
parity. The cycle at which the marker appears is measured separately and
must equal the traced length.

==============  ==========================================  ======  ========  ========  ======
chains          tree                                        length  inverted  measured  result
==============  ==========================================  ======  ========  ========  ======
partition 0     ``cclk``                                    2,078   no        2,078     PASS
partition 1     ``lclk``                                    777     yes       777       PASS
0, 2 to 14      ``u_clocks.u_core_test_mux``                2,078   no        2,078     PASS
1, 3 to 15      ``u_clocks.g_lane[p].u_lane_test_mux``      777     yes       777       PASS
16              ``u_clocks.u_core_test_mux``                7,955   yes       7,955     PASS
17              ``u_clocks.u_core_test_mux``                7,955   yes       7,955     PASS
18              ``u_clocks.u_core_test_mux``                7,956   no        7,956     PASS
19              ``u_clocks.u_reg_test_mux``                 78      no        78        PASS
==============  ==========================================  ======  ========  ========  ======

Top chains 2p and 2p + 1 pass through ``u_port<p>``, whose lane chain sits
on the lane tree of its own test multiplexer. No bit was wrong in any chain. The top's build takes about ten minutes in
Verilator and its shift of 15,958 cycles under two seconds.

The scan enable reaches some flops through a string of slew buffers::

  rau_top: 23944 scan flops of its own, scan enable through at most 106 buffers
  rau_port: 2855 scan flops of its own, scan enable through at most 26 buffers

Tie cells left on the scan outputs
----------------------------------

The first netlist written from each database read back with two drivers on
every scan output. The stitch moves the port onto the chain's last net but
leaves the RTL's ``TIELOx1`` on the old net, which keeps the port's name,
so ``write_verilog`` prints it as the port itself::

  TIELOx1_ASAP7_75t_L _111703__244 (.L(scan_out[0]));
  assign scan_out[0] = \part_scan_out[0] ;

The database itself is connected correctly. Our netlist writer now renames
such a net in its own copy of the database and says so (2 nets in the
partition, 20 at the top), and the trace fails any chain net that has other
than one driver. Deleting the tie cells in the stitch would leave the
rename with nothing to do. The partition database that the flow rebuilt
during these runs already does so and ends each chain on a ``BUFx4`` port
buffer. Both partition chains and all 20 top chains pass again on it, with
the lengths above, while the top database is still the one with the ties.

Planted faults in the shift check
---------------------------------

``tests/cases/scan_bad.tcl`` breaks a copy of the partition four ways: two
links of chain 0 swapped, the scan enable of one flop of chain 1 tied low,
one flop of chain 1 moved onto ``cclk``, and the last flop of chain 0
renamed as a synchronizer's first stage. ``make scan-shift-bad`` requires
each fault to be reported::

  1 lclk/cclk  777  1  0  -  3227  1600  FAIL (marker never came out; 1600 bits wrong from cycle 780)
  FAIL rau_port: chain 1 crosses from lclk to cclk at u_rx.al_data[17]$_DFF_P_ without a lockup latch
  FAIL rau_port: chain 0 ends on synchronizer stage u_fifo.u_sync_planted.sync_meta
  FAIL rau_port: 100 scan flops are on no chain, for example bw_addr[5]$_SDFFE_PN0P_
  FAIL rau_port: u_fifo.u_mem_2.wdata[1]$_DFF_P_ takes its scan enable from ?TIELOx1_ASAP7_75t_R:scan_bad_tie

The swapped links close a loop of 100 flops off the chain, which the trace
finds. The simulation alone would pass that chain at its shorter length, so
the count of flops on chains is what catches it.

Four-state simulation
---------------------

Icarus Verilog 13 cannot elaborate the RTL. It rejects variable indices into
multidimensional packed arrays, on either side of an assignment::

  rtl/top/rau_release.sv:800: error: Array index expressions must be constant here.
  85 error(s) during elaboration.

The errors are in ``rau_release``, ``rau_rel_arbiter``, ``rau_bank``,
``rau_egress``, ``rau_readmux`` and ``rau_top``. We therefore simulate the
synthesized netlists (``1_2_yosys.v`` of both levels), and the placed
netlists as well, since only those carry the chains that drive ``scan_out``.

The testbench runs every clock at its ``high`` rate, with ``test_mode`` and
``scan_en`` at 0. All valids and ``reg_req`` are 0 and ``eg_ready`` is 1,
while lane and hairpin data, ``reg_we``, ``reg_addr``, ``reg_wdata`` and
``scan_in`` are left unknown, so that unqualified data reaching a control
flop shows. The resets run as follows:

- every reset asserted together for 200 ns, then released;
- 3 us idle;
- ``crst_n`` alone for 64 ns, ``lrst0_n`` to ``lrst7_n`` alone for 64 ns and
  ``rrst_n`` alone for 100 ns (the minimum lengths), each followed by 500 ns.

From the first release on, these are sampled for unknown values in every
core cycle (``reg_ack`` in every register cycle):

- top outputs ``hp_ready``, ``eg_valid``, ``eg_sop``, ``reg_ack`` and
  ``scan_out[19:0]``;
- at every partition, ``bw_valid``, ``bw_urgent``, ``arr_valid``,
  ``arr_lost``, the event strobes ``ev_valid[7:0]`` and ``scan_out[1:0]``,
  and the top's ``fr_valid``, ``hd_valid`` and ``bw_ready`` into it;
- ``ce_in`` and ``we_in`` of all 24 single-port memories, ``ren_in`` and
  ``wen_in`` of both window memories and of the 24 lane FIFO memories.

While ``crst_n`` is asserted, ``hp_ready`` and ``eg_valid`` must be 0, and
``reg_ack`` while ``rrst_n`` is asserted.

======================  ==================  =====================================
netlist                 result              unknown
======================  ==================  =====================================
synthesized             PASS                none
placed                  PASS                ``scan_out`` only, not judged
planted missing reset   FAIL, as required   ``hp_ready``, ``eg_valid`` and others
======================  ==================  =====================================

In the synthesized netlists ``scan_out`` is still the RTL's tie, so the
synthesized run cannot judge it. In the placed netlists every chain ends on
a data flop without reset (for example ``u_rx.in_data[73]`` and
``u_egress.g_lane[1].u_lane.g_stage[7].row_data[108]``), so ``scan_out`` is
unknown from power-up until functional data reaches that flop::

  scan_out[19:0]                                           5019     5019  201
  partition scan_out[1:0]                                  5019     5019  201
  XPROP FAIL 2 signals

A scan output is test data, not a control output: in functional mode it
shows the last flop of its chain, and no functional consumer reads it. The
testbench therefore samples and prints it but does not judge it, and the
placed run passes on every other signal. Integration must not rely on
``scan_out`` outside shift. Ending each chain on a flop with a reset, or
gating each scan output with ``test_mode``, would make it known, and is left
open.

Icarus and hierarchical references
----------------------------------

The first placed run also reported unknown values at every partition output
and input, which the synthesized run did not. Probing showed every bit at 0:
Icarus 13 returns 1 for ``$isunknown`` of a concatenation of hierarchical
references to the partition's ports, even when each bit is known. The
testbench now assigns each group to a wire and tests the wire.

========================  =================  =================
placed run                before the fix     after the fix
========================  =================  =================
signals reported unknown  8                  2 (``scan_out``)
========================  =================  =================

Planted missing reset
---------------------

``tests/cases/xprop_no_reset.patch`` takes the reset off the hairpin buffer's
occupancy count in a copy of the RTL, and ``make xprop-bad`` runs the flow's
own synthesis of the top on that copy (about four minutes). The count stays
unknown, and with it ``hp_ready`` and everything downstream::

  hp_ready                                                 5019     4947  203
  eg_valid                                                 5019     4911  219
  bank memory ce_in, we_in                                 5019     4943  204
  XPROP FAIL 8 signals

Not checked
-----------

- Both simulations have zero delay. Hold in ``shift`` between trees is left
  to the timing sign-off.
- Only the shift is simulated, not a capture cycle.
- The lockup latch rule was exercised only by the planted tree crossing,
  since the design has no crossing.
- The four-state run is not on the RTL, for the reason above, and lane-side
  signals inside the partitions are not sampled.
- The results above are on ``3_place``.

Routed levels (``top-final-1``)
-------------------------------

``make scan-shift-top xprop SCAN_STAGE=6_final`` on both routed levels (the
partition's ``port-final-5``, the top's first routed pass) ends in
``SCAN SHIFT PASS rau_top`` for all 20 chains (16 through the partitions of
2,078 and 777 flops, three core chains of 8,047 and the register chain of
78) and ``XPROP PASS`` on the synthesized and the routed netlists. The shift
run has no delays, so it shows the chains' order, inversions and lockup
latches, not their hold timing, which sign-off's shift mode judges.

Functional data paths in shift
------------------------------

In ``shift`` the test muxes put ``tclk`` on every tree and ``scan_en`` is
high for the whole shift, so every scan flop loads ``SI``. The shift branch
of ``constraints/rau_top.sdc`` leaves ``scan_en`` free and gives the
functional ports a 4 ns budget on ``tclk``, so the timer also checked every
flop's ``D`` input on ``tclk``. ``SDFHx1`` has no arc conditioned on ``SE``,
so case analysis on ``scan_en`` does not remove these checks. On the top's
global routes after the balance stage (``5_1_grt.odb`` of ``top-bal-9``)
they made up almost all of the shift hold misses at SS::

  1080  -707.2  port:fab*_data/sb/valid -> rau_port/ln_*
   272  -424.2  port:reg_*, hp_data, hp_valid -> SDFH/D
    32  -510.3  SDFH/QN (u_regs.core_rdata) -> SDFH/D (reg_rdata)
     1  -539.0  SDFH/QN (u_regs.core_ack) -> DFFHQN/D (u_ack_sync first stage)
     4  -691.3  port:scan_in -> rau_port/scan_in[1]
     1  -392.7  port:scan_in -> SDFH/SI

Only the last five are shift paths. The requirements give ``tclk`` for scan
shift only, and the plan's DFT section has no capture on it, so the ``D``
paths that ``tclk`` launches are false in ``shift``. They stay timed in
``high`` and ``low``. ``constraints/rau_top_shift.sdc``, read after
``rau_top.sdc`` in sign-off's ``shift`` mode alone, cuts them with two
false paths from ``tclk``:

- to the ``D`` pin of every edge-triggered flop on ``tclk`` (24,246 pins:
  the scan flops and the synchronizer stages, which are on no chain);
- to the partitions' functional inputs ``ln_*``, ``bw_ready``, ``fr_*`` and
  ``hd_*`` (1,352 pins). In the partition's netlist each of these bits
  enters the ``D`` pin of exactly one scan flop.

``SI``, ``SE``, the clock gates' ``SE``, ``scan_in``, ``scan_out`` and the
partitions' scan pins stay timed, and so would a lockup latch's ``D``. The
mux's own synchronizers run on ``cclk_a`` and ``cclk_b`` in ``shift``, so
they are left out. A first version cut every flop's ``D`` and with it the
bound on the rate select's crossing into them, which sign-off's early run
reported::

  fail crossings/shift: tclk to cclk_a: no bound on the paths to u_clocks.u_switch.u_sync_a.sync_meta$_SDFF_PN1__sync2/D

With the flops on ``tclk`` alone, the early run on the synthesized netlist
passes its exceptions, constrained and sdc checks, and notes both new false
paths as needing the project's proof.

Testbench assertion
^^^^^^^^^^^^^^^^^^^

A false path inside one clock needs a proof or an assertion. The shift
testbench now drives every functional input of its level with fresh random
values before every ``tclk`` edge, while the resets stay inactive and the
top's functional clocks stay low. The compare passes unchanged, so no
functional value reaches a chain while ``scan_en`` is high. With
``+scan_en_drop`` the testbench takes ``scan_en`` low for one edge halfway
through the shift, and ``make scan-shift-bad`` requires that run of the
partition to fail on both chains.

We ran ``make scan-shift-port scan-shift-bad scan-shift-top`` on the placed
databases (``SCAN_STAGE=3_place``), from a build folder of our own. The top's
``3_place`` is the second pass's, so its three core chains are 8,046 flops
long. The top's testbench was also run once with ``+scan_en_drop`` by hand.

==========  ====================  ===================  ======================================
level       random inputs         normal shift         ``scan_en`` low at one edge
==========  ====================  ===================  ======================================
rau_port    9 ports, 169 bits     PASS, both chains    FAIL, both chains (1,056 and 398 bits)
rau_top     32 ports, 1,415 bits  PASS, all 20 chains  FAIL, all 20 chains
==========  ====================  ===================  ======================================

The failing partition run reads::

  rau_port: scan_en was low at cycle 2102
      0 cclk    2078  0  0     -  2126  1056  FAIL (marker never came out; 1056 bits wrong from cycle 2105)
      1 lclk     777  1  0   777  3427   398  FAIL (398 bits wrong from cycle 2103)

Timing before and after
^^^^^^^^^^^^^^^^^^^^^^^

We read ``5_1_grt.odb`` of ``top-bal-9`` in an OpenROAD session of our own,
with ``rau_top.sdc`` in ``shift``, the flow's wire settings, global-route
parasitics and propagated clocks, and then read ``rau_top_shift.sdc`` into
the same session.

===================  ===================  ============================
shift                ``rau_top.sdc``      with ``rau_top_shift.sdc``
===================  ===================  ============================
hold WNS at SS       -707.2 ps            -691.3 ps
hold TNS at SS       -618.1 ns            -2.26 ns
hold misses at SS    1,390                5
hold WNS at FF       -285.0 ps            -198.2 ps
hold TNS at FF       -247.6 ns            -0.45 ns
hold misses at FF    1,421                4
setup WNS at SS      +296.9 ps            +296.9 ps
setup WNS at FF      +518.2 ps            +518.2 ps
===================  ===================  ============================

The worst setup path in ``shift`` is on ``cclk_a`` at the mux's source gate
and is not touched. The misses left are all shift paths:

- ``scan_in[1]``, ``[3]``, ``[5]`` and ``[7]`` into the lane chains of
  ``u_port0`` to ``u_port3``, -691.3, -543.3, -507.0 and -129.2 ps at SS
  (three of them at FF, down to -198.2 ps);
- ``scan_in[19]`` into the first flop of the register chain, -392.7 ps at
  SS;
- one flop to flop ``SI`` path in the egress staging, -0.3 ps at FF.

The scan inputs are timed from the mean ``tclk`` arrival at the registers,
about 1,110 ps at SS on the core tree. The register and lane test muxes take
``tclk`` through the shift balance's delay chains, so in the hold check's
late clock those trees reach their flops at about 1,800 ps::

  0.0 1110.3 ^ hp_arr_seq[7]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
 40.9 1151.2 ^ scan_in[1] (in)
  2.4 1828.1 ^ u_port0/lclk (rau_port)
            -691.3   slack (VIOLATED)

These misses need delay on the scan input wires or a budget counted from
each chain's own tree, not an exception.

The partition needs no such file. Its own sign-off passes ``shift`` on
``port-final-8`` (hold +35.6 ps at SS and +10.5 ps at FF), where each clock
pin has one tree and the functional inputs meet hold against it.

Not checked
^^^^^^^^^^^

- Sign-off's own timing of the top was not run with the new file, only its
  early run on the synthesized netlist.
- The flat timing check (``scripts/flat_read.tcl``) and the flow's shift
  hold pass read ``rau_top.sdc`` alone, so they still count these paths.
- Capture on ``tclk`` is not a mode of the design. If a test program ever
  captured on ``tclk``, these paths would need a mode of their own.
- The simulations have zero delay, and the resets and functional clocks
  were not driven at random.
- OpenSTA's ``check_setup`` in that shift session lists 16 unconstrained
  endpoints, the top's ``ev_part`` registers for bits 1 and 2 of each
  partition's event vector. The partition drives those bits constant
  (duplicates and cells beyond the window are judged at the top), so its
  timing view has no arcs on them. Whether the same 16 were listed before
  the new file was read was not checked.
