Clock tree insertion and skew
=============================

Sign-off counts only the top's own registers in its clock figures, so the
core clock limits (600 ps insertion, 100 ps skew, in ``high`` and ``low``)
and the lane clock limits (350 ps, 80 ps) are measured by
``make -j4 check-clock-tree``. Both levels are read flat with their
parasitics. The core clock is followed from the glitch-free mux's output
(``u_clocks.u_switch.u_or.u_or/Y``) through the test mux, buffers, inverters
and clock gates to every register and macro clock pin in the top and in the
eight partitions. Each lane clock is followed from its pin ``lclkP``. The
latency at a pin is the mean of its early and late arrival, so the 5% derates
cancel, and skew is the latest less the earliest sink. One line is printed
per clock, mode and corner::

  CLOCK rau_port core high slow sinks 2113 insertion 233.6 291.8 skew 58.2 limit 600 100 PASS

Every register and macro clock pin must be on one of these trees or on
another clock (the register port, the mux's own synchronizers). A pin that
no clock reaches is a miss of its own, so a macro left off the tree cannot
drop out of the figures::

  SINKS rau_top high slow other 90 unclocked 28 MISS

``make check-clock-tree-port`` runs the same measure on the partition alone,
from its pins ``cclk`` and ``lclk``.

Partition after its clock tree
------------------------------

The partition's tree after global routing (``PORT_STAGE=5_1_grt``, wires
estimated from placement), measured from the partition pins. The first
tree, before the partition was placed again with its port buffers, gave the
same figures within 1 ps.

=====  ======  =====  ===========  ===========  =====
clock  corner  sinks  insertion    FIFO macros  skew
                      (ps)         (ps)         (ps)
=====  ======  =====  ===========  ===========  =====
core   SS      2,113  233.6-291.8  267.0-291.8  58.2
core   FF      2,113  137.0-191.4  166.9-191.4  54.4
lane   SS      794    228.1-248.9  244.0-248.9  20.9
lane   FF      794    134.8-150.2  145.6-150.2  15.4
=====  ======  =====  ===========  ===========  =====

``high`` and ``low`` give the same figures, since one tree carries both.
Both clocks pass on their own, but the plan gives the core tree 100 ps
inside a partition with a spread of 20 ps, and the mux and trunk at the top
430 ps more. At 292 ps in the partition the core clock would reach about
720 ps. The flow's own figure for the same tree, with global-route
parasitics, is 204 to 222 ps to the registers, so the estimate here is
about 30 ps high, which does not change the conclusion. About 105 ps of it is a chain of four ``BUFx24`` at the root of the
register tree, which the tree builder added to match the three FIFO macros'
branch::

  [INFO CTS-0033] Balancing latency for clock cclk
  54.23 ^ delaybuf_7_cclk/Y ... 131.32 ^ delaybuf_10_cclk/Y ... 277.19 ^ u_alloc.fr_slot_q[3]$_DFF_P_/CLK

The lane tree has the same chain (two buffers). Hanging the FIFO clock pins
on the register tree after the tree is built removes the need for it; this
was passed to the flow.

Placed top
----------

With both levels placed and no tree, the measure walks unbuffered clock nets,
so its times mean nothing, but it shows the sinks that the walk finds:

=======  ===============================================
clock    sinks
=======  ===============================================
core     40,808: 23,904 in the top, 2,113 in each partition
lane p   796: 794 in partition p and the two flops of its reset synchronizer
=======  ===============================================

Trial of the top's tree
-----------------------

The flow's first trial of the top's tree, on an earlier top placement and
before timing repair, was measured flat with the re-placed partition at its
clock tree. It is not a result of the design, but it ran the whole check on
both levels with real trees:

=====  ===========  ======  ================  ===================
clock  corner       sinks   insertion (ps)    skew (ps)
=====  ===========  ======  ================  ===================
core   SS           40,780  910.3-3,750.3     2,840.0
core   FF           40,780  613.2-2,380.6     1,767.4
lane0  SS           796     342.8-631.5       288.7
lane0  FF           796     200.9-374.1       173.3
=====  ===========  ======  ================  ===================

- The core tree was not balanced to the partitions (``u_port7`` at 910 ps,
  ``u_port2`` at 2,934 ps), as the flow expected from the old partition view,
  whose ``cclk`` pin loads 531 fF.
- Each lane clock reaches the partition's registers at 343 to 364 ps at SS,
  the partition's own 228 to 249 ps and about 115 ps at the top. That leaves
  little of the 350 ps limit.
- The two flops of each lane reset synchronizer at the top
  (``u_clocks.g_lane[p].u_lane_rst``) are sinks of the lane tree and arrive
  at 631 ps, which alone gives 289 ps of skew.
- The 28 clock pins of the top's memories were on no clock, because the flow
  detaches them for the tree and hangs them on the register tree during
  repair.

These were passed to the flow for the real run.

Planted case
------------

``make check-clock-tree-bad`` lengthens the clock wire of one partition
register (``u_alloc.bw_ready_q``) by 5 ns. The check fails on the core clock
and names that register::

  CLOCK rau_port core high slow sinks 2113 insertion 798.6 5000.0 skew 4201.4 limit 600 100 MISS
    core latest u_alloc.bw_ready_q$_SDFF_PN0_/CLK 5000.0

Not checked
-----------

- The top had no finished clock tree when this record was written (its first
  tree on the third placement was still in repair), so the figure that the
  limits apply to, from the mux at the top to the partition registers on
  the routed levels, is still open. The check has run end to end only on
  the flow's trial tree above.
- The partition figures rest on placement estimates of the wires, since the
  partition's detailed routing had not finished.
