Rate switch simulation
======================

The core clock of the top leaves the glitch-free mux in ``rau_clk_switch``
(two ICG cells and an OR) and the test mux, and reaches every register and
macro clock pin of the top through one tree. The specification allows no
pulse shorter than 470 ps at any flop, and ``cclk_a``'s phases are only
470.59 ps at the pin. We simulate that network on the netlist of a top
database with SDF delays at the slow and fast corners, switching from
``cclk_a`` to ``cclk_b`` and back twice, and report the shortest high and low
pulse at every clock pin, in steady state apart from the pulses made during
each switch.

How it is run
-------------

``make switch SWITCH_STAGE=6_final`` copies the database into
``build/switch``, and ``sim/switch/export.tcl`` writes its netlist and one SDF
for each corner from the same session. ``SWITCH_RESULTS`` and
``SWITCH_VARIANT`` select another results folder. Before routing the wires are
estimated from placement, and the final database is read with its SPEF.
``scripts/rate_switch.py`` then does the rest:

- The network is extracted from the netlist: every cell in the fan-out of
  ``cclk_a`` and ``cclk_b`` up to register and macro clock pins, and every
  cell that drives one of its other inputs, back to a top port or a register
  outside ``u_clocks``. The switch's synchronizers and reset synchronizers are
  kept with their logic.
- The RATE register is cut, and the testbench drives ``rate_mode`` directly.
  The enables of the 291 functional clock gates are cut and held at 1.
  ``test_mode``, ``scan_en`` and ``tclk`` are held at 0. Any other cut stops
  the run.
- Cell models come from the kit's Verilog models, which carry specify blocks.
  They are renamed for the L and SL flavours and moved to a 1ps/1fs timescale,
  because Icarus scales a picosecond SDF wrongly against models in
  nanoseconds. The edge-sensitive ``ifnone`` paths of ``DFFASRHQNx1``, which
  Icarus rejects, are dropped. They time the asynchronous reset, not a clock
  edge.
- The SDF keeps the late delay of each corner. A conditional arc is used only
  where the cell has no unconditional one.
- Icarus Verilog 13 runs the testbench (``sim/switch/switch_tb.sv``) with
  ``-gspecify -ginterconnect``. A monitor on every clock pin records each edge
  and keeps the shortest high and low pulse of each window. Icarus takes time
  that grows faster than linearly with the number of annotated wires, so the
  pins are simulated in groups of 2,000, each with the whole network.

The testbench applies the power-up reset (``crst_n`` and ``rrst_n`` low for
70 ns), which selects ``cclk_a``, and then moves the select four times at
different phases of the two sources. A switch window opens when the select
moves and closes four periods of the new clock and 3 ns after the new gate's
enable rises. The 20 ns windows between them are steady state. ``cclk_b``
starts 211.7 ps after ``cclk_a``. Each source is an ideal clock at the port
with the specification's port driver (``BUFx4_ASAP7_75t_R``) for its slew.

Results
-------

No top database with a clock tree from the project's flow existed during this
work. We ran three databases, all with placement parasitics: the placement
without a tree (``3_place``) and two trial trees of the flow's experiments, one
built without inserted delays (``top_cts_noins``) and one with the tree
builder's latency balancing (``4_1_pre_repair_hold_setup``). The first trial
tree is the only one on which the clock runs at both corners:

===========  ======  =========  ======  ===========  ===========  ======
tree         corner  direction  pins    steady       switch       result
                                        high / low   high / low
===========  ======  =========  ======  ===========  ===========  ======
no inserts   SS      a to b     23,912  530.3/394.7  530.3/394.7  MISS
no inserts   SS      b to a     23,912  530.3/394.7  530.3/394.7  MISS
no inserts   FF      a to b     23,912  490.2/435.0  490.2/435.0  MISS
no inserts   FF      b to a     23,912  490.2/435.0  490.2/435.0  MISS
balancing    SS      both       23,884  none         none         MISS
balancing    FF      both       23,884  412.9/358.3  412.9/358.3  MISS
no tree      SS      both       23,912  28.0/20.7    26.5/55.9    MISS
===========  ======  =========  ======  ===========  ===========  ======

Figures are the shortest pulses in ps over all core clock pins, that is every
register, partition and memory clock pin after the switch's OR. Without a tree
one cell drives every core clock pin and its edges take about 15 ns, so that
row only shows that the run works end to end.

On the tree without inserts the steady phases of each clock are:

======  ===========  ===========  ===========  ===========  ================
corner  ``cclk_a``   ``cclk_a``   ``cclk_b``   ``cclk_b``   switch registers
        high         low          high         low          high / low
======  ===========  ===========  ===========  ===========  ================
SS      530.3        394.7        726.8        590.3        485.7/455.5
FF      490.2        435.0        686.7        630.6        480.3/460.9
======  ===========  ===========  ===========  ===========  ================

The switch itself makes no short pulse. In both directions and at both
corners the shortest pulse of the switch windows is the shortest steady-state
phase of the same pin, so the gates stop and start each clock as the plan
intends. In low rate every core clock pin passes. In high rate every one of
the 23,912 core clock pins misses, because the tree stretches the high phase
of ``cclk_a`` and takes the same time from its low phase. The worst register
(``u_egress.g_lane[1].u_lane.g_stage[4].row_data[239]$_DFF_P_``) sits behind
about 20 non-inverting buffers (``BUFx24_ASAP7_75t_L``, ``BUFx12f`` and
``BUFx6f`` in SL), each of which falls 1 to 12 ps slower than it rises at SS::

    clkbuf_0_core_clk       BUFx24_ASAP7_75t_L   rise 58.65  fall 67.18
    clkbuf_1_1_0_core_clk   BUFx24_ASAP7_75t_L   rise 30.61  fall 34.92
    clkbuf_leaf_226_core_clk BUFx24_ASAP7_75t_L  rise 37.40  fall 41.10

The registers of the switch itself see 455.5 ps, since ``cclk_a`` passes four
such buffers before it reaches them.

On the tree with latency balancing the path from ``cclk_a`` to a core register
passes 137 ``BUFx24_ASAP7_75t_L`` delay stages. Each stage at SS rises in
23.7 ps and falls in 28.2 ps::

    (IOPATH A Y (23.7199:23.7199:23.7199) (28.1637:28.1637:28.1637))

A high pulse therefore grows by about 4.5 ps per stage, and after about 105
stages the low phase of ``cclk_a`` is gone. The switch's own registers are
balanced by the same chains, so at SS their clock stops high, the enable
synchronizers are never clocked and the testbench reports::

    ERROR enables x 0 after power-up, expected 1 0
    ERROR the cclk_b gate did not open within 200000 ps

At FF the stages differ by 0.56 ps (14.44 ps against 15.01 ps) and the clock
survives with a 358.3 ps low phase.

The core tree must therefore be built from matched stages, as the plan asks
(pairs of inverters of one size), and without balancing chains of buffers. A
chain of non-inverting buffers adds its rise and fall difference at every
stage. With 0.59 ps of margin on ``cclk_a`` even a matched tree will leave a
steady-state miss in high rate, which is then listed with its figure.

Planted case
------------

``make switch-bad`` ties the enables of both gates to 1
(``tests/cases/switch_both_gates.txt``), as if the enable synchronizers were
bypassed, and runs 2,000 pins of the tree without inserts with no delays. The
same run of the design as it is passes first, with 470.6 ps and 666.7 ps
phases. The planted case fails on
both checks::

    SWITCH ideal a_to_b sinks 1998 steady high 470.6 steady low 14.6 switch high 470.6 switch low 14.7 ps under 1998 MISS
    miss: ideal: both gate enables high 9 times

Traffic
-------

The traffic part of the target (traffic held during the switch, no cell lost
or reordered afterwards) was simulated on RTL only, by the testbench's
``rateswitch`` run, which passes. It switches high to low and back with cells
buffered in the unit and checks every cell against the model. This run
simulates the clock network alone. Signoff's gate-level check repeats the
testbench on the synthesized and final netlists without delays, and had not
been run on the top during this work.

Not covered
-----------

- The routed database and its extraction did not exist, so every figure above
  rests on placement parasitics.
- Registers inside the partitions are not in the top's netlist. Each
  partition's ``cclk`` pin is measured as a macro clock pin, and its internal
  tree, which adds its own rise and fall difference, is not.
- The ``tclk`` trees of the lanes and the register port are not simulated,
  since ``test_mode`` is 0 in both functional modes.
- The assertion of the power-up reset from low rate, which the plan accepts
  as a source of short pulses, is not simulated.
- Icarus applies inertial delays, so a pulse shorter than a cell's delay is
  removed rather than passed on. Such a pulse would be a miss in any case.

Routed top (``top-final-1``)
----------------------------

``make switch`` on the routed top's final database, with SDF written from
its extraction at SS and FF (2,142 cells and 26,653 wires of the clock
network)::

  SWITCH slow a_to_b sinks 24187 steady high 528.7 steady low 350.1 switch high 528.7 switch low 350.1 ps under 24187 MISS
  SWITCH fast a_to_b sinks 24187 steady high 483.3 steady low 357.5 switch high 483.3 switch low 357.5 ps under 24187 MISS
  SOURCE slow sinks 8 high 460.9 low 480.2 ps MISS

The switch makes no pulse shorter than the steady phases, both ways and at
both corners, so the mux itself passes what it must. The miss is the tree's:
half the 941 ps period is 470.6 ps, and the hand-built core tree's chains
of buffers cut the low phase to 350.1 ps at SS at its latest registers
(``bank_rd_data``, about 1.1 ns after the mux) and to 357.5 ps at FF, so
every register sees a steady phase under 470 ps. The mux's own source-side
registers see 460.9 ps. A tree with fewer stages, or with inverting stages
in pairs, is needed before this check can pass. Cell order across the
switch is still checked on the RTL only.
