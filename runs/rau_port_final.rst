rau_port: hand-built clock trees, routing and sign-off
=====================================================

The partition was rebuilt from synthesis with four changes from the first
pass (``runs/rau_port_route.rst``): the core stands two rows in from the die
edge, scan chains visit the flops of one clock gate together, both clock
trees are built by hand, and the FIFO macros get their own M5 straps. Four
routed runs followed, each started from what signoff found in the one
before:

================  ===========  ==================================================
run               commit       change, and what signoff found on it
================  ===========  ==================================================
``port-final-1``  418bb59      hand-built trees, gates drive their registers;
                               IR 2.5% at the FIFO macros, 123 clock pins over
                               60 ps of slew at TT, 3 data pins over 320 ps
``port-final-2``  d30332e      taps under every gate, FIFO straps, repair
                               margins; one clock pin at 62.1 ps
``port-final-3``  bc1b38d      no BUFx10 in the leaf sizes; 61.9 ps there
``port-final-4``  e6b3658      taps of at most 12 registers (the bisection gave
                               the same 64 taps); 64.0 ps there
``port-final-5``  e7c36a8 and  each FIFO clock pin on a tap of its own beside
                  flow edits   the macro; see Sign-off
================  ===========  ==================================================

Figures below are from ``port-final-5`` unless named.

.. image:: rau_port_final.png

Floorplan
---------

With the core on the die edge, half of the bottom ground rail lay outside the
die and the grid check failed. ``CORE_MARGIN = 0.54`` moves it in::

  [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 111.117 34.091 ) um
  [INFO IFP-0101] Core BBox: (  0.540  0.540 ) ( 110.538 33.480 ) um

The floorplan check reads 52.5% starting utilization of the 3,623 um2 core.

Scan order and hold
-------------------

In the first pass nearly all 2,060 hold buffers after the tree sat on scan
inputs, since the serpentine order linked flops on gated and free branches.
The stitch now groups the flops by the net on their clock pin and orders the
groups by their centres. With the stock tree the repair then needed 1,045
buffers, and its worst endpoint was a data pin (``bw_data[232]``), not a
scan input.

Clock trees
-----------

The stock tree reached the core registers 238 to 278 ps after the pin at SS.
Every clock gate got a tree of its own below a tree of the gates, and the
latency balancer then put four BUFx24 (about 100 ps) at the root of the free
registers' branch to match::

     1    3.2   13.2   35.4   55.6 ^ delaybuf_6_cclk/Y (BUFx24_ASAP7_75t_L)
     1    2.8   11.5   26.4   82.0 ^ delaybuf_7_cclk/Y (BUFx24_ASAP7_75t_L)
     1    2.5   11.2   25.5  107.5 ^ delaybuf_8_cclk/Y (BUFx24_ASAP7_75t_L)
     1    3.9   12.1   25.6  133.2 ^ delaybuf_9_cclk/Y (BUFx24_ASAP7_75t_L)

The same latency, set against input budgets that count from the mean
register, put two 106 ps hold cells on most inputs.

``flow/rau_port/clock_tree.tcl`` now builds both trees before the tree step
and keeps the tree builder off their nets. Each clock has a root buffer at
the centre of its loads, branch buffers of at most 30 fF of load, a clock
gate where the RTL has one, and tap buffers over at most 16 registers; the
three wide gates hang on the root and drive taps of 32. Buffers and gates
are SLVT. After the FIFO clock pins are put back, ``leaf_sizes.tcl`` gives
each tap the size whose registers' mean arrival is nearest the clock's
mean::

  clock tree cclk: 694 registers on 64 taps, 64 gates, 2 wide gates on the root, 16 branches
  clock tree lclk: 663 registers on 64 taps, 0 gates, 1 wide gates on the root, 8 branches
  leaf sizes, round 2: 79 resized, targets 140.5 137.6 ps
  macro clocks: u_fifo.u_mem_2.u_mem/rclk on its own tap from cclk_branch_4_net

In ``port-final-1`` each small gate drove its 16 registers itself, and
signoff's clock check found 123 register clock pins over the 60 ps slew limit
at TT (94.9 ps at ``u_filter.head_seq[626]``, behind an ICGx8DC). Taps under
every gate cured all but one. That one, ``u_filter.select_seq[8]``, shares
its tap with the FIFO ``u_mem_2`` read clock pin, which is hung on the leaf
of its nearest register after the tree; it reads 68.1 ps at SS whatever the
tap's size (61.9 ps at TT in ``port-final-3``, 64.0 ps in
``port-final-4``). Each FIFO clock pin now gets a tap of its own beside the
macro, fed from the branch of its nearest register, and the worst register
clock pin slew at SS fell to 34.9 ps.

The project's clock tree measure on the final database (``make
check-clock-tree-port PORT_STAGE=6_final``), partition pin to register or
macro clock pin:

=================  ===========  ===========  ==========  ===========
tree, corner       stock tree   hand-built   hand-built  limit (both
                   (first pass) SS (ps)      skew (ps)   levels)
=================  ===========  ===========  ==========  ===========
core, SS           233.6-291.8  106.2-156.9  50.7        600 / 100
core, FF                        67.6-107.4   39.8        600 / 100
lane, SS           228.1-248.9  125.6-141.1  15.5        350 / 80
lane, FF                        79.3-90.4    11.0        350 / 80
=================  ===========  ===========  ==========  ===========

The plan gives the partition 100 ps and a spread of 20 ps of the core tree;
the hand-built tree is 57 ps longer and 31 ps wider than that, with the FIFO
read clock pins the latest sinks. Both levels together stay within the
specification's limits only if the top's part is short enough (see
``runs/rau_top_route.rst``).

Power grid
----------

``port-final-1`` read static IR drop of 2.54% on VDD and 2.55% on VSS
against 1%, both at the three FIFO macros (the cells'
worst was 0.55%). Their M4 supply bars were crossed by one M5 strap of each
net. The macro grid now adds M5 straps at 1.08 um pitch over each FIFO
macro, joined to the M6 straps above, and signoff's IR check passes from
``port-final-2`` on.

``port-final-1`` also had three data pins over the 320 ps slew limit at SS
after extraction (``scan_out_buffer_0/A`` at 340 ps), which the repair at
global route had met on its estimate. That repair now keeps 20% of slew and
load margin.

Routing and timing
------------------

Global route: no overflow, 109,876 um of wire, 44 hold buffers more.
Detailed route ended clean after seven passes (4,410, 658, 527, 6, 1, 1, 0
markers), in a few minutes on four threads; the first pass, with 2,060 hold
buffers and the stock tree at 73% utilization, took about 30 minutes a pass.

=======================  ============  ============  =============
figure                   first pass    this run      stage
=======================  ============  ============  =============
hold buffers, tree       2,060         770           clock tree
hold buffers, route      130           44            global route
utilization              73%           67%           final
setup high, SS           +44.9 ps      +122.3 ps     GRT / final
setup low, SS            +190.1 ps     +267.5 ps     GRT / final
setup shift, SS          +3011.0 ps    +2994.1 ps    GRT / final
hold, FF                 +14.4 ps      +13.0 ps      GRT / final
cells                    13,748        12,225        GRT / final
SLVT share               0.2%          3.1%          final
=======================  ============  ============  =============

The final figures are the flow's own report on the extracted database
(``make timing-port STAGE=6_final``), at SS and FF together.

Sign-off
--------

The whole ``signoff run signoff/rau_port.toml --record`` on ``port-final-5``
ends in::

  SIGNOFF PASS rau_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``: setup +116.9 ps and hold +13.0 ps
across the modes and corners, 24.6 mW, 87,158 um of wire, 10,729
synthesized cells. DRC ran on 36 of the die's 48 windows (signoff's
default draw), and 14,398 markers in 14 rules that stock blocks break too
were not judged; mutants 86.7% (all) and 75.0% (control) by the bench
alone, survivor 4 equivalent in use (``runs/mutants.rst``). Its notes also
state that the FIFO register files are black boxes taken as their LEF pins
and have typical timing views only, so paths touching them are estimates.

Scan shift on the final netlist (``make scan-shift-port SCAN_STAGE=6_final``)
passes both chains (2,078 flops on ``cclk``, 777 on ``lclk``) on
``port-final-4`` and ``port-final-5``. Not run on
this database: flat timing with the top, the four-state reset simulation and
the rate switch, which need the routed top.
