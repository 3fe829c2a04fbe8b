rau_port: first synthesis and placement
=======================================

The partition was synthesized at full size (``N_CTX`` = 64) and taken through
floorplan, power grid, scan swap, global placement with scan stitching and
detailed placement, at the slow and fast corners together, with the committed
SDC in ``high``. Timing below is the project's own report
(``make timing-port STAGE=3_place MODE=...``) with ideal clocks and placement
parasitics, so hold figures are before any clock tree or hold repair.

.. image:: rau_port_place.png

Synthesis
---------

The first synthesis gave 10,741 cells and 1,870 um2 with the three FIFO
macros: 2,750 flops, 71 clock gates from Yosys ``clockgate`` and the macros.
That is about half of the 20,000 cells the plan expects per partition. The
stale filter's head copy (1,024 flops) is the largest single block. The
RTL has moved since; the netlist of the second placement has 10,756 cells
and 1,906 um2.

With LVT, RVT and SLVT all open to ABC, SLVT took 3,519 of the 10,741 cells
(32.8%), over the specification's 32%. ABC now maps to LVT and RVT only
(``RAU_ABC_DONT_USE``); SLVT is left to the placement and later repair, and
is 0% after placement.

Outline
-------

``initialize_floorplan -utilization 54`` on the synthesized netlist and the
macros gives the outline, at an aspect ratio of 0.30::

  [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 110.139 33.042 ) um
  [INFO IFP-0103] Total instances area:              1965.184 um^2
  [INFO IFP-0104] Effective utilization:                0.542

The partition is 110.1 um wide, as the plan's pitch needs, and 33.0 um tall
instead of about 49 um, because the netlist is half the planned size. After
scan swap, placement buffers and taps the design is at 62%::

  Design area 2252 um^2 62% utilization.

Scan
----

2,811 flops were swapped for SDFH and 23 synchronizer first stages stayed
plain. The 23 second stages were swapped too, because synthesis names them
after the wire they drive (``u_fifo.u_sync_wptr_5.q``), which the swap did not
recognize; synthesis now marks every ``rau_sync2`` flop, which takes effect at
the next run. Placement stitched one chain on each tree::

  scan stitch: chain 0 on cclk, 2088 flops
  scan stitch: chain 1 on lclk, 784 flops

The first placement left ``scan_en`` as one net of 2,939 loads, because the
flow's mode holds it at 0 and the resizer repairs no constant net. In
``shift`` that gave::

  2939 3450.4 14034.1 8891.7 13891.7 ^ scan_en (in)
                              -6043.6   slack (VIOLATED)

The global placement hook now frees the case analysis in its own session and
runs ``repair_design``, which built the enable tree::

  [INFO RSZ-0038] Inserted 132 buffers in 2 nets.

Timing after placement
----------------------

====================  ==========  ==========  ============  =========
run                   mode        setup WNS   setup TNS     hold WNS
                                  SS (ps)     SS (ps)       FF (ps)
====================  ==========  ==========  ============  =========
first placement       high        +162.0      0             -12.6
first placement       shift       -6043.6     -9,416,105    -12.9
second placement      high        +178.6      0             -12.4
second placement      low         +323.8      0             -12.4
second placement      shift       +3396.6     0             -12.4
third placement       high        +193.0      0             -12.4
third placement       shift       +3292.8     0             -12.4
====================  ==========  ==========  ============  =========

The third placement is the first with all 46 synchronizer stages plain
(``scan swap: 2855 flops swapped, 46 synchronizer flops kept``); its chains
hold 2,078 and 777 flops, and the CI gate, the floorplan check with its
planted bad case, ``signoff --early`` and the crossings check all pass on it.

The worst setup path in ``high`` is a partition output against its boundary
budget (60% of the period outside)::

  bw_data[88]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  82.7
  output664/Y (BUFx2_ASAP7_75t_L)              186.1   data arrival time
  output external delay                        -564.7
                                               162.0   slack (MET)

The worst register-to-register path is a FIFO read into the allocator's free
mask at +202 ps. Every path meets the specification's period at SS with 5%
OCV, 10% on the FIFO macros and 3% uncertainty, so the RTL timing needs no
change at this stage.

Not checked
-----------

- Hold: the -12.4 ps at FF is on FIFO write data into the macro and on
  head-broadcast inputs, with ideal clocks; the flow has no clock tree yet.
- No routing, so overflow is the global placer's estimate (2.45% of tiles).
- The FIFO macros have a typical view only; their figures are estimates.
- The fast Liberty of some RVT cells (XOR2, XNOR2, HAxp5) has timing groups
  that the slow one lacks (STA-1111), so the fast corner may misjudge them.
