Top laid out for the overlapping resets repair
===============================================

The power-up decision of the clock unit (commit 7de78c2) completes the
RTL repairs of the hairpin writer, the class of a cut hairpin cell and
the partition's event counts. This pass lays out the top from synthesis
on that RTL with the flow at commit 109da64, in a build folder of its
own, with 10 threads. The partition is not rebuilt: its RTL and flow are
those of ``port-final-13`` (the flow's changes for this pass name flops
clocked from ``cclk_a`` and leave them out of scan, and the partition has
no such flop, so its netlist and stamps are unchanged), and that run's
database and views were copied into the new build folder.

Flow changes for the power-up decision
--------------------------------------

- Synthesis marks the flops clocked straight from ``cclk_a``, outside the
  test mux, as ``_noscan``, and the scan swap leaves them plain: the 72
  flops of the overlap record and the decision register. In the first
  trial the stitch stopped on these 73 flops.
- The decision register's paths to the reset synchronizers of the switch,
  of RATE and of the core are bounded by one core period with no removal
  check, as the reset ports are (the SDC's RESETS section). The switch
  proof covers the release at any edge: its reset synchronizers now take
  either value on a release near their clock edge.
- The detector's 77 flops are root registers on ``cclk_a`` behind one
  ``BUFx12f`` beside the clock pin (flow/rau_top/root_buffer.tcl). On the
  net, the tree builder delayed the switch's gate to them and the core
  tree came 70 ps later; a buffer at their centre, 220 um away, came
  74 ps later (trial ``top-cts-16``, runs/rau_pass9.rst).
- The root register list now names the synchronizers' second stages,
  which take their output nets' names when the hierarchy is flattened
  (``u_clocks.crst_a_n`` and ``rrst_a_n``). In the trial the first was
  left on a tree of its own, and the tree step's hold repair met
  -200.6 ps from its first stage. This pass's log lists all 81 clock pins
  of ``cclk_a`` behind the buffer (the 77 and the switch's four
  ``cclk_a`` registers).

Synthesis and placement (``top-place-23``)
------------------------------------------

Synthesis counts 69,778 cells of its own (69,807 in the trial, 69,457 for
the RTL freeze candidate). After detailed placement and the setup repair
that follows it, setup reads **+0.4 ps** at SS in ``high`` (348
endpoints repaired from -172.1 ps), 81,620 cells.

Tree step (``top-cts-17``)
--------------------------

The core tree's sinks before the column balance: 503.8 to 708.1 ps at
SS, p50 604.3, p95 641.0 (trial: 549.7 to 794.3, p95 702.6; seventh
pass's flow without the detector 581.5 to 768.1, p95 707.3). After the
balance's 579 delay cells: 583.0 to 703.4 ps, p50 622.3, p95 638.3. The
latest sinks are again the partitions' clock pins, 629.2 to 703.4 ps
against their target of 620.0 ps, which no delay cell can bring
earlier.

The repair after the tree leaves setup at **-83.5 ps** on one endpoint,
the enable of the clock gate of ``u_release.g_fabric[0].u_queue``'s
tail register (``_109902_/ENA``, an ``ICGx5``), and every other endpoint
passing. The tree moves a gate of up to 32 registers to their centre;
its enable's driver (an ``OA21x2``) stayed where placement put it, so the
enable's net carries 60 fF, 271 ps of wire and 834 ps of slew at the
gate, whose setup then takes 145.5 ps. The resizer did not buffer that
net in 846 iterations. The global route's balance stage repairs every
net over the slew limit, this one included (below). Hold is repaired to
its 15 ps margin with 4,759 hold buffers (4,480 endpoints, worst
-83.9 ps on ``u_hairpin.in_data`` from the hairpin input port, total
-26,256.8 ps), 89,669 cells. The trial met a hold total of -20,852.4 ps
there and the placement of the hairpin repairs alone -19,897.0 ps. The
trial's log printed 2,122 hold buffers, but its database holds 4,789
cells named ``hold*`` (counted by a scratch script on its tree step's
database; this pass's database holds 4,759, as printed), so the printed
count there was of the repair's last pass only; the seventh pass's
printed 812 may be the same, and its database is gone, so it is not
compared. Of this
pass's hold buffers, 1,057 delay partition outputs, 492 the bank read
registers, 256 chains start at the ``hp_data`` ports and 107 delay the
egress skid registers.

The shift step before global route reads shift hold -402.4 ps at SS and
-74.1 ps at FF, repaired on the global routes (trial: -384.7 and -78.0).

Global route, balance and shift step (``top-grt-17``, ``top-bal-14``, ``top-shift-14``)
----------------------------------------------------------------------------------------

The global route ends with **no overflow** after 24 extra iterations in
2 h 7 min (seventh pass: 12 iterations, 49 minutes). Its congestion
reports count 1,551 congested gcells after 5 extra iterations, 68 after
10, 5 after 15 and 1 after 20, nearly all at the bank 4 pair and the
strip under it (x 540 to 562 um) and a few at x 440 um; none in the rows
above bank 2, where the seventh pass's detailed route met its hot spot.
The last iterations spent most of the time in the router's 3D maze
route (read from a stack sample of the running process).

The balance stage on the global routes: core tree sinks 602.5 to
738.6 ps before, 626.2 to 738.6 ps after its 294 delay cells (p50 659.7,
p95 676.8); the slew repair met 593 nets over the limit and left 14;
2,142 delay cells pad 1,802 bank memory inputs, and the hold repair adds
688 buffers. Its final report::

  TIMING high slow setup_wns -75.1 setup_tns -688.0 hold_wns 14.7 hold_tns 0.0
  TIMING high fast setup_wns 135.7 setup_tns 0.0 hold_wns 12.3 hold_tns 0.0
  CELLS 93817 area 16921.7 um2 slvt 3.5%

The seventh pass read -60.3 ps at this stage (``top-bal-13``). The worst
setup paths of this stage were not read before this record was written,
nor whether the tree step's -83.5 ps clock gate enable is among them.
The shift step adds 21 hold buffers. Detailed routing has not started:
setup is not yet near met, and the session had no room left for its
first stage (about 2 h 25 min).

Not run on this pass: detailed route, route ECO, finish, sign-off beyond
the function group, and the project's own checks on routed levels.
