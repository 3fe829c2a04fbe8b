rau_top: second pass again from the floorplan, with the new grid
=================================================================

The top's power grid changed at commit 054d00f (runs/rau_top_ir.rst), so
the top was rebuilt from its floorplan on the synthesis and partition views
of the second pass (runs/rau_top_pass2.rst). The flow is that of commits
11290c5 and cca2caa, which add a shift step after the global route balance.
The stages ran directly through the ORFS makefile in the main build folder,
as ``mk/flow.mk`` runs them, at 10 threads up to global route, with the
machine otherwise idle.

.. image:: rau_top_cts9.png

The top after the clock tree (``4_cts.odb`` of ``top-cts-9``). The
placement is much like ``top-place-15``.

Placement (``top-place-16``)
----------------------------

Floorplan to detailed placement took 25 minutes (global placement 9 min
53 s), against about 70 with other jobs sharing the machine in the last
pass. The repair after detailed placement found 148 setup endpoints and
ended at +0.3 ps at SS in ``high``::

  [INFO RSZ-0094] Found 148 endpoints with setup violations.
      final |       5 |      84 |        1 |      3 |     1 |    +0.0% |    0.287 |        0.0 |        0.0 |      0 | u_release.r_onehot\[55\]$_DFF_P_/D
  Total cells:                   80800

Sign-off's checks that judge a placed database pass on it with the new
grid (``signoff run signoff/rau_top.toml --only rtl,crossings,grid,structure
-D stage=3_place``)::

  PASS  structure    6 of 6 items passed, 68 s
  PASS  crossings    13 of 13 items passed, 225 s
  PASS  grid         7 of 7 items passed, 404 s
  PASS  rtl          7 of 7 items passed, 1129 s

Clock tree (``top-cts-9``)
--------------------------

::

  clock tree core_clk: 5335 registers on 539 taps, 28 memory pins on 16 taps, 232 gates, 68 branches, 59 wide gates, 16 columns, trunk at 62.192 um, 3 feed repeaters, 8 partition pins
  [INFO RSZ-0094] Found 396 endpoints with setup violations.
  [INFO RSZ-0046] Found 8674 endpoints with hold violations.
      final |     271 |    2744 |            0 |    +1.4% |  -0.291 |  -0.291 | u_bank6.u_ram_hi.u_mem/wd_in[87]
  [INFO RSZ-0032] Inserted 2744 hold buffers.
  Total cells:                   94205

The tree step took 25 min 11 s. Its hold repair inserted 2,744 buffers,
against 446 in ``top-cts-8``, most of them ahead of the bank memories'
write data from the partitions, and ended at -0.3 ps instead of -8.2 ps.
The shift pass of the tree step delays the register and lane test muxes'
``tclk`` inputs to the core tree, 806.7 ps from ``tclk`` on the placement
estimate (4 to 15 delay cells a tree).

The scan shift simulation on this database passes (``make scan-shift-top
SCAN_STAGE=4_cts``): all 20 chains load and unload their pattern with the
32 functional inputs at random values before every shift edge::

  rau_top: 24216 scan flops of its own, scan enable through at most 12 buffers
     16 u_clocks.u_core_test_mux                8046        0       0     8046     8094      0  PASS
     19 u_clocks.u_reg_test_mux                   78        0       0       78    16062      0  PASS
  SCAN SHIFT PASS rau_top

Core tree insertion, read stage by stage (``top-cts-9``)
---------------------------------------------------------

We read the core tree of ``top-cts-9`` in scratch OpenSTA sessions at SS in
``high``, on the flow's placement estimate (clock wires at M5), with the
SDC's derates removed and every time counted from the glitch-free mux's
output (``u_clocks.u_switch.u_or.u_or/Y``). A partition's registers are its
``cclk`` pin plus the 150.6 ps ``max_clock_tree_path`` of its slow view.

=============================  =======  ========  =====  =====  ======
sinks                          count    earliest  p50    p95    latest
=============================  =======  ========  =====  =====  ======
top registers                  24,148   587.5     694.3  733.0  812.9
memory clock pins              28       542.1     683.0  757.9  758.4
partition registers            8 pins   691.6     704.7         727.6
=============================  =======  ========  =====  =====  ======

No sink is within 600 ps. A path from the mux has 13 to 21 stages. On an
east register (``u_bank7.read_q``, 723.6 ps) the time goes to the test mux
(47.8 ps), the feed from the mux to the hub at x 451 um (223 ps over four
120 um hops of BUFx24_SL), the H-tree down to the column (230 ps), three
column delay cells (93 ps) and the column, branch and tap (130 ps). Cells
take 523 ps of it and wire 201 ps. The partition pins hang on a chain of
eight BUFx24_SL stops along the channel, 35.2 ps of cell and 23.5 ps of
wire each, and the balance after the tree then pads the west pins to the
east one (15 delay cells, 378 ps, at ``u_port0``).

The column balance delays every column to the latest column's mean. That
is column 12_1, at 701 ps, whose 256 registers sit under one of 28 wide
clock gates (of 59 ICGx8DC) that drive all their taps' repeated wires as
one net: 42 loads over 283 um give 159 ps of wire and 515 ps of slew at
the read mux's east half. Every other column's own mean is 546 to 647 ps,
so those gates lift about 60 columns by one to five delay cells (207 in
all). The four columns that hold only memory taps are left out of that
balance, which counts registers, so the memories stay early.

What-ifs on the same database, with cells swapped or the clock wire
estimate changed and parasitics estimated again, without a new tree or
balance (the old delay cells stay in):

==================================================  =========  ==============  ===============
case                                                reg. p95   latest reg.     ``u_port7`` regs
==================================================  =========  ==============  ===============
as built, M5 estimate                               733.0      812.9           727.6
M6 estimate                                         666.4      715.6           649.8
M5, SLVT test mux, trunk and chain BUFx12f_SL       657.1      735.5           639.4
M6, SLVT test mux, BUFx12f_SL                       600.4      649.4           572.1
M6 at double width (assumed RC), SLVT, BUFx12f_SL   584.4      622.9           538.3
==================================================  =========  ==============  ===============

A BUFx12f_SL stop takes 26.7 ps against 35.2 ps for BUFx24_SL on the same
120 um hop, and loads the wire before it less. The SLVT test mux saves
about 20 ps on every sink. The double-width row uses an assumed RC
(5.9 ohm/um, 0.205 fF/um), not an extraction.

The way to 600 ps is therefore, in order of gain: a buffer at each wide
gate's output (or a gate per tap group), which removes about 80 ps of
column padding everywhere; BUFx12f_SL for the feed, H-tree, repeaters and
partition chain (about 50 ps); the test mux in SLVT (20 ps); and a
double-width rule on the M6-M7 clock trunk (about 30 ps). Together they
should put the top's registers at about 530 to 580 ps and the partitions'
at about 540 ps, or 490 ps once the partition's own tree meets the plan's
100 ps. The margin is small, so none of them is enough alone. None was
built in this pass: the global-routed database of this pass is kept for
the detailed route, and a tree change restarts the top from its tree step.
Not checked in these sessions: FF, hold, ``low`` and ``shift``, the
clock-pin slew limit, duty-cycle distortion against the 470 ps pulse limit,
and the SLVT share.

Global route (``top-grt-10``), not finished
-------------------------------------------

The global route of ``top-cts-9`` started at 16:57 and was still in its
extra overflow iterations (26 of 30) 73 minutes later, against 16 for
``top-grt-9``, with its overflow all horizontal in the bank row between
x 437 and 554 um and y 100 and 145 um, where most of the tree step's 2,744
hold buffers stand. The M6 straps there are the old grid's. The machine
that held the run was then replaced, and with it the build folder: no
database of this pass survives, and the next pass starts again from
synthesis. The CTS trial with BUFx12f_SL trunk and repeaters and the
clock wires estimated on M6 (column balance target 761.8 ps against 892.1
ps, both from the clock source on the placement estimate) was lost with it.
