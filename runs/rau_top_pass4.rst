Both levels rebuilt from synthesis, with the top's clock tree changed
=====================================================================

The machine that held the build folder was replaced before the third
pass's global route ended (runs/rau_top_pass3.rst), so both levels were
rebuilt from synthesis with ``make`` from the committed files. The
partition ran at 6 threads, the top at 11.

.. image:: rau_top_grt11.png

The top after the global route's shift step (``5_1_grt.odb`` of
``top-shift-11``), the database that detailed routing starts from: the
eight partitions along the north edge, the bank row with its control and
hold cells in the channels, the release engine, egress and hairpin in the
centre of the south strip.

Partition (``port-final-9``)
----------------------------

Synthesis to GDS took 21 minutes (18:14 to 18:35 on the run's clock) at
6 threads, and the three timing views one session a corner after it. The
flow's final report::

  TIMING high slow setup_wns 115.4 setup_tns 0.0 hold_wns 35.6 hold_tns 0.0
  TIMING high fast setup_wns 231.8 setup_tns 0.0 hold_wns 1.7 hold_tns 0.0
  CELLS 12207 area 2111.7 um2 slvt 3.1%

The whole ``signoff run signoff/rau_port.toml -j 4 --record`` took
15.6 minutes and ends in **SIGNOFF PASS** (27 checks passed; frozen,
antenna, rebuilt, levels, goals, faults and record not applicable)::

  PASS  slack        54 of 54 items passed, 321 s
  PASS  drc          3 of 3 items passed, 846 s
  PASS  mutants      2 of 2 items passed, 935 s
  SIGNOFF PASS rau_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Against ``port-final-8`` (runs/signoff.csv before this run), setup at SS
is +117.7 ps (+118.1), hold at FF +1.7 ps (+10.5), cell area 2,111.7 um2
(2,111.5): the same inputs give a slightly different layout at another
thread count. Hold inside the partition has less margin than before for
the flat timing across the hierarchy, where a block's hold can read a few
ps worse than alone.

Top synthesis and placement (``top-place-17``)
----------------------------------------------

Synthesis of the top took under two minutes (69,414 cells in its netlist,
the eight partitions and 26 memories as black boxes). The parasitics file
(flow/rau_top/setup.tcl) left the synthesis stamp for the floorplan's,
since Yosys does not read it; the new netlist was kept. Floorplan to
detailed placement took about 25 minutes at 11 threads (global placement
9 min 2 s). The repair after detailed placement found 145 setup endpoints
and ended with none::

  [INFO RSZ-0094] Found 145 endpoints with setup violations.
      final |       7 |      84 |        1 |      4 |     3 |    +0.0% |    1.532 |        0.0 |        0.0 |      0 | u_seq.u_slot0_1.u_mem/wd_in[46]
  Total cells:                   80674

Clock tree (``top-cts-10``)
---------------------------

The tree of commit eb85955 differs from ``top-cts-9`` in five ways, from
the insertion study of runs/rau_top_pass3.rst: each wide clock gate drives
its taps through branches of at most 80 um instead of one star net; the
memory clock pins count as sinks in the column balance; the trunk, feed
and partition chain use BUFx12f_SL instead of BUFx24_SL; the core clock
mux's output gate and test mux are swapped to SLVT (5 gates); and clock
wires are estimated on M6, where global route puts them. The step took
8 min 16 s::

  clock tree: 5 gates of the core clock mux in SLVT
  clock tree core_clk: 5335 registers on 535 taps, 28 memory pins on 16 taps, 232 gates, 67 branches, 59 wide gates, 16 columns, trunk at 62.192 um, 3 feed repeaters, 8 partition pins
  column balance: core_clk_column_11_2 1 delay cells, 739.2 ps against 716.4 ps
  clock balance: u_port7_cclk 0 delay cells, 734.4 ps against 704.0 ps
  [INFO RSZ-0094] Found 294 endpoints with setup violations.
      final |      12 |      90 |       27 |      0 |     5 |    +0.0% |    0.248 |        0.0 |        0.0 |      0 | u_seq.u_slot0_0.u_mem/wd_in[13]
  [INFO RSZ-0046] Found 7052 endpoints with hold violations.
      final |     172 |    3522 |            0 |    +1.1% |  15.001 |   0.000 | u_egress.g_lane[0].u_lane.g_stage[7].row_data[241]$_DFF_P_/SI
  Total cells:                   91512

The column balance target fell from 892.1 ps (``top-cts-9``, from the
clock source) to 716.4 ps. Read in a scratch OpenSTA session on
``4_cts.odb`` (placement estimate, the SDC's derates in, arrivals at the
clock pins)::

  mux output (u_clocks.u_switch.u_or.u_or/Y)   SS 141.8   FF 61.7
  core registers, SS   p5 679.1  p50 704.9  p95 737.6  max 799.1
  core registers, FF   p5 375.6  p50 390.2  p95 410.1  max 449.7
  memory clock pins    SS 673.7 to 763.1   FF 381.0 to 442.5
  partition cclk pins  SS 544.5 to 586.7   FF 288.5 to 341.2
  partition latency    SS 147.7            FF 104.6 (slow and fast views)

From the mux output, the core registers now arrive 537 ps (p5), 563 ps
(p50) and 596 ps (p95) after it at SS, the latest 657 ps, against 733 ps
at the p95 in ``top-cts-9``; the partitions' registers 551 to 592 ps.
These are estimates before global route, whose balance stage adds its own
delay cells.

Hold repair at the tree step still takes 3,522 buffers (2,744 in
``top-cts-9``). Of all buffers named ``hold*`` in ``4_cts.odb`` (8,123,
the placement stage's and the shift pass's among them), 2,455 drive a
scan flop's SI, 787 a flop's D and 1,971 an input of a bank memory
(counted by their loads in a scratch session). The memories now stand with the partitions' registers
at both corners, so their write data from the partitions misses hold by
the memories' own 50 ps requirement and the 15 ps margin, less the
partitions' clock-to-output. A trial of the same tree step with those
inputs padded by HB4xp67 delay cells before the resizer (counted at 40 ps
each) took 4,560 delay cells for 2,202 inputs and left the resizer 2,407
hold buffers: more cells in all (92,435 against 91,512), so the tree step
keeps the resizer for them.

The shift pass of the tree step delays the register and lane test muxes'
``tclk`` inputs to 680.0 ps, the core tree's sinks from ``tclk``, with 0 to
11 delay cells a tree; the shift hold misses left to the global route's
shift step read -376.6 ps at SS and -83.8 ps at FF.

Global route (``top-grt-11``)
-----------------------------

Global route of ``top-cts-10`` ended with no overflow after 15 extra
iterations, in 49 min 16 s (6.2 GB; the router itself 44 min 18 s)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             4147604        871604           21.01%             0 /  0 /  0
  M4             3939881        937167           23.79%             0 /  0 /  0
  M6             3401469       1159085           34.08%             0 /  0 /  0
  M7             3458764        188502            5.45%             0 /  0 /  0
  Total         24140212       4306638           17.84%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 2741587 um

On these routes, before the balance stage, the core tree's sinks arrive
(from the clock source at SS; the mux output is about 142 ps after it)::

  clock balance before: 24184 sinks, 630.0 to 826.6 ps, p1 697.4, p5 703.6, p50 727.2, p95 759.7, p99 785.9

against 679.0 to 954.4 ps, p50 819.6 and p95 854.9 in ``top-grt-9``: the
tree changes of this pass take about 95 ps off the p95 and 128 ps off the
latest sink, measured on the global routes.

Balance stage (``top-bal-11``)
------------------------------

The balance stage on ``top-grt-11`` took about 22 minutes (70 in
``top-bal-9``), from ``5_1_balance.log``::

  clock balance: target 759.7 ps, the p95 of the sinks
  clock balance: 526 delay cells
  slew repair: 794 nets over the slew or load limit, 791 repaired, 3 clock nets left
  slew repair: 14 nets over the limit after the repair
  memory hold: 384 bank memory inputs padded with 384 delay cells
  [INFO RSZ-0046] Found 809 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 783 hold buffers.
  clock balance after: 24184 sinks, 717.3 to 807.9 ps, p1 720.2, p5 731.4, p50 747.4, p95 769.7, p99 781.2
  TIMING high slow setup_wns -77.1 setup_tns -7350.7 hold_wns 30.7 hold_tns 0.0
  TIMING high fast setup_wns 133.2 setup_tns 0.0 hold_wns 12.7 hold_tns 0.0
  CELLS 94597 area 16944.2 um2 slvt 3.0%

From the mux output (141.8 ps after the source at SS on the placement
estimate of ``top-cts-10``; not read again on these routes), the sinks lie
at about 576 to 666 ps, the 1st to 99th percentile within 61.0 ps
(``top-bal-9``: about 651 to 789 ps, 64.7 ps): the latest sinks are still
over the specification's 600 ps. Hold at FF is met on these routes.

Setup at SS misses by 77.1 ps on 321 endpoints (read in a scratch session
on ``5_1_grt_balance.odb``, 400 endpoints listed), nearly all in the
release engine: the window memory's read (``u_seq.u_win0``, 239.8 ps from
its clock pin with the typical view's 10% derate) through 16 levels into
the arbiter's ``fresh_bank``, ``w_slot``, ``forward_slot_q`` and
``e_mask_head`` registers (-41 to -77 ps), a few clock gate enables
(-62.8 ps) and ``u_bank7.u_ram_lo`` addresses (-41.7 ps).

Shift step (``top-shift-11``)
-----------------------------

The first shift step stopped at the resizer's buffer cap (RSZ-0060, 1,162
buffers) on 1,102 hold endpoints such as ``u_port0/ln_sb[0]``: the shift
constraints' false paths to the partitions' input pins had matched no
pin, since OpenSTA gives ``is_hierarchical`` as 0 or 1 and the filter
asked for ``false`` (in a scratch session on ``5_1_grt_balance.odb``:
1,352 pins unfiltered, 0 with ``== false``, 1,352 with ``== 0``). The
hierarchical read of commit cca2caa, which found the same 179 shift
misses on ``top-final-1`` with and without that filter, did not show
whether it matched there. With
the filter on 0 (constraints/rau_top_shift.sdc), the step took 4.5
minutes::

  shift balance: 24148 core tree sinks at 718.4 ps from tclk
  shift balance: lane6 0 delay cells added, 1 removed, 789.4 ps (858.5 before) against 718.4 ps
  shift balance: lane7 0 delay cells added, 0 removed, 848.8 ps (848.8 before) against 718.4 ps
  shift step after the chains: slow hold -365.7 ps, 4 endpoints below 0
  shift step after the chains: fast hold -56.4 ps, 1 endpoints below 0
  [INFO RSZ-0032] Inserted 30 hold buffers.
  shift step after: slow hold 20.9 ps, 0 endpoints below 0
  shift step after: fast hold 15.0 ps, 0 endpoints below 0

so shift hold is met at both corners on the global routes, with the
functional D paths cut as sign-off's shift mode cuts them. The balance
stage's database was not rebuilt for this: its stamp changed only because
make had read the balance stamp's file list before the list gained
flow/rau_top/memory_hold.tcl, whose content the stage had already run
with (commit 2292a24, before the stage started).

Detailed route (``top-route-5``), stopped
-----------------------------------------

Detailed route of ``top-shift-11``'s database started at 21:03 on the
run's clock at 11 threads (``make .../5_3_fillcell.odb FLOW_CORES=11``),
with a clean-clone CI trial sharing the machine for its first 15 minutes.
Pin access and track assignment took about 5 minutes. The violations after
each iteration, from ``5_2_route.tmp.log``:

=========  ==========  ===========  ============
iteration  violations  elapsed      memory peak
=========  ==========  ===========  ============
0          122,001     39 min 58 s  42.9 GB
1          52,582      38 min 55 s  45.6 GB
2          46,128      24 min 42 s  45.6 GB
3          19,718      23 min 18 s  45.6 GB
4          14,921      16 min 29 s  45.6 GB
5          12,904      13 min 53 s  45.6 GB
=========  ==========  ===========  ============

After iteration 4::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    441      0    349      0    144      0     32      0
  EOL                  0    480      0    294      0    384      0     96      0     47      0      5
  Metal Spacing       22    405      0    561      0    434      0     86      0     65      0      5
  Short                0   2017    151    878     23   1239     17    171      9    622      2      7
  eolKeepOut           0   1848      0   1038      0   2151      0    484      0    312      0     18

Iteration 0 left about as many violations as the second pass's
(122,438 in ``top-route-4``). The count then fell by 57% in iteration 1,
12% in 2, 57% in 3, 24% in 4 and 14% in 5, mostly on M2 to M4. The run
was stopped early in iteration 6, at 23:49, so that this pass lands; it
wrote no database. The
stage's cap is 10 iterations (DETAILED_ROUTE_END_ITERATION), which the
first pass reached with 1,800 violations left after 2 h 31 min; at this
rate, iterations 6 to 9 of 12 to 14 minutes each, the stage would
have ended about an hour after it was stopped. The
machine was close to its memory (2 to 3 GB left at 44 GB in use), so
nothing else ran beside it.

Not done in this pass
---------------------

- Detailed route of ``top-shift-11`` to its end, fill, extraction, the
  route ECO (not yet run on the top), finish, GDS, the whole ``signoff
  run`` and the project's checks on the routed levels. With the build
  folder kept, ``make gds-top`` restarts at detailed route, since every
  stage before it matches the committed files by content; on an empty
  build folder the whole chain to the detailed route took about 2 h 20 min
  in this pass (partition 21 min, top synthesis, placement and tree step
  about 40 min, global route, balance and shift step about 80 min, with
  the views between).
- Core tree insertion: the latest sinks are about 666 ps from the mux at
  SS on the global routes, over the 600 ps limit. Not tried: a
  double-width rule on the M6-M7 trunk, the partition's own tree at the
  plan's 100 ps, a balance target below the p95.
- The tree step's hold repair (3,522 buffers, 2,455 at scan SI): a scan
  chain order by clock tap after the tree is not tried.
- Setup -77.1 ps on the global routes in the release engine's window
  memory read (16 levels into the arbiter); the route ECO and an RTL change
  are not tried.
