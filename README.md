# Nabarlek-RAU

Nabarlek-RAU is the hairpin reassembly and ordering unit of a fabric interface
chip's egress pipe, on ASAP7. It takes 128-bit words from eight fabric lanes
and 256-bit words from the hairpin stream, checks each 256-byte cell (CRC-32,
header SEC-DED), buffers it in ten SRAM banks and releases every source
context's cells in sequence order on one 512-bit egress port at the 1.0625 GHz
core clock (750 MHz in the low-rate variant). It is built as eight hardened
port partitions (`rau_port`, `u_port0` to `u_port7`) under a top level
(`rau_top`) with 50 SRAM macros, in three modes (`high`, `low`, `shift`).

![rau_top after detailed placement](runs/rau_top_place15.png)

The top after detailed placement (run `top-place-15`, 983.9 x 196.3 um): the
eight partitions along the north edge, each bank pair under its partition,
the hairpin pairs beside B1 and B6, the slot stacks and window macros in the
centre columns, and the release engine, egress and hairpin in the centre of
the 64 um south strip. The gaps between the bank row's macros hold the
bank control, write holding registers and hold buffers of their column
(14,311 cells and 2,340 um2 between y 70 and 150 um in this placement, read
by a scratch script); the top's global route ends with no overflow. The placer's
density is capped over the two areas where the first routed pass left its
detailed-route violations (x 275 to 325 um and 525 to 585 um).

![rau_port after routing](runs/rau_port_final.png)

The partition after routing (run `port-final-5`), 111.1 x 34.1 um, with its
three FIFO register files in the middle row.

## Status

The design is **not signed off** as a whole. `runs/` holds each run's record
and `runs/table.csv` the table of runs. The figures come from three sources:

- The partition's from commit eb85955, whose partition inputs are those of
  738901a (`port-final-9`,
  runs/rau_top_pass4.rst), rebuilt from synthesis on a new machine: its
  whole `signoff run` ends in **SIGNOFF PASS** on the routed, extracted
  database and its GDS (figures in `runs/signoff.csv`). The testbench
  figures come from 9303100.
- The top's routed figures come from its fifth pass
  (runs/rau_top_pass5.rst), the fourth pass's database routed to the end
  by the flow at commit 8a95dc9 with 9244fd9's RTL: the detailed route
  (`top-route-6`) stopped at its cap of 11 iterations with 7,184
  violations, nearly all in the south strip between x 300 and 600 um, in
  4 h 27 min and 46.9 GB; the route ECO by threshold-voltage swaps
  (`top-eco-1`) took setup at SS in `high` from -126.0 to -7.3 ps with 388
  swaps, and hold at FF stays at -51.6 ps, at the bank memories' write
  inputs from the partitions. Sign-off's items on the routed database
  (`top-final-2`) are listed under Open below; drc and lvs were not run in
  this pass.
- The first routed pass (`top-route-3`, `top-final-1`,
  runs/rau_top_final.rst, flow at 614a796) is superseded; its whole
  `signoff run` failed with setup -570.6 ps and hold -259.9 ps.
  The second to fourth passes (runs/rau_top_pass2.rst to
  runs/rau_top_pass4.rst) have no routed database of their own; the
  fourth pass's global route, balance and shift step (`top-grt-11`,
  `top-bal-11`, `top-shift-11`, flow at 1b17652) are the ones that the
  fifth pass routed.

The RTL freeze candidate is commit 2c98592, which adds the clock switch's
rate guard to 9244fd9; the routed top of the fifth pass is built from
9244fd9's RTL.

## Targets

| target (specification) | limit | measured | run |
|---|---|---|---|
| egress throughput, sustained workload | at least 1000 words per 1000 cycles | 1000 | signoff bench, `port-final-9` (runs/signoff.csv) |
| cell latency, no contention, `high` | at most 32 core cycles | 29 | signoff bench, `port-final-9` |
| setup at SS with OCV, `rau_port`, `high` / `low` / `shift` | slack at least 0 | +117.7 / +262.9 / +3,068.3 ps in sign-off's timing of the extracted final database | `port-final-9` (runs/rau_top_pass4.rst) |
| setup at SS with OCV, `rau_top`, `high` / `low` / `shift` | slack at least 0, 5% aim after placement | -0.5 / +205.2 / +559.1 ps after placement, ideal clocks (second pass: +1.0 ps in `high`); routed and extracted, no route ECO: -570.6 / -190.1 ps in `high` / `low`, shift setup met; second pass on its global routes after the balance stage: -72.3 ps in `high` (-739.2 ps before the clock layers and resistance-aware route); fourth pass: +1.5 ps placed, -77.1 ps in `high` on its global routes after the balance stage | `top-place-14`, `top-place-15`, `top-final-1`, `top-bal-9`, `top-place-17`, `top-bal-11` |
| hold at FF | slack at least 0 | partition +1.7 ps in every mode (sign-off, final, `port-final-9`); top -259.9 ps in `high`, `low` and `shift` at FF, routed (4,637 endpoints in `high`); fourth pass on its global routes: +12.7 ps in `high` after the balance stage, shift hold +20.9 ps at SS and +15.0 ps at FF after the shift step | `port-final-9`, `top-final-1`, `top-bal-11`, `top-shift-11` |
| flat timing across the hierarchy, SS and FF, all modes | slack at least 0 | routed levels read flat: `high` setup -629.3 ps at SS (hierarchical -570.6), hold -259.9 ps at FF; `shift` hold -555.4 ps at SS (hierarchical -356.7) | `top-final-1` (`make check-flat-timing`) |
| core clock insertion and skew, both rates | 600 ps and 100 ps from the mux | partition pin to register 105.5 to 159.4 ps at SS, skew 53.9 ps; read flat on the routed levels from the mux: 554.0 to 1,102.3 ps at SS, skew 548.4 ps, and 345.9 to 876.5 ps at FF, skew 530.5 ps, in both rates; second pass on its global routes (estimates), from the clock source, whose mux output is about 170 ps after it: 679.0 to 954.4 ps before the balance stage, 792.6 to 930.9 ps after it, 1st to 99th percentile within 64.7 ps; fourth pass with the changed tree, from the clock source (mux output 141.8 ps after it at SS): 630.0 to 826.6 ps before the balance stage, 717.3 to 807.9 ps after it (about 576 to 666 ps from the mux), 1st to 99th percentile within 61.0 ps | `port-final-8` (`make check-clock-tree-port`), `top-final-1` (`make check-clock-tree`), `top-bal-9`, `top-bal-11` (balance stage's log) |
| lane clock insertion and skew | 350 ps and 80 ps | read flat on the routed levels from each lane pin: 212.0 to 247.6 ps at SS, skew at most 17.5 ps; 132.0 to 152.6 ps at FF, skew at most 11.8 ps | `top-final-1` (`make check-clock-tree`) |
| partition starting utilization | 54% | 52.5% at the floorplan, 67% after routing | `port-final-5` |
| top channels | at most 12 um | widest 10.04 um; the floorplan check passes on both routed levels | `top-place-14`, `top-final-1` |
| SLVT share | at most 32% of cells | 3.1% (partition, final), 2.2% (top, final: 1,981 of 91,719), 2.6% over the unit | `make check-slvt` on `port-final-5` and `top-final-1` |
| static IR drop per rail (2.0% top, 1.0% partition) | 3% | partition 0.64% (`port-final-9`; 0.66% in `port-final-8`, 1.06% with the FIFO straps at 1.08 um, 2.5% before them); top VDD 5.74%, VSS not in one piece; the top's new grid (commit 054d00f), transplanted into a copy of `top-final-1`: VDD 1.54%, VSS 1.65% (estimate, not yet through the flow) | `port-final-8`, `top-final-1`, runs/rau_top_ir.rst |
| rate switch, both ways, traffic held | no pulse under 470 ps, no cell lost or reordered | routed top with SDF: shortest low phase 350.1 ps at SS and 357.5 ps at FF, steady state and switch alike; traffic on RTL only (bench `rateswitch`) | `top-final-1` (`make switch`) |
| glitch-free switch | both gates never open together | proven with metastable synchronizer stages and RATE free to change at any time (`make formal`, task anyselect), since the switch takes RATE only once CLKSTAT shows the selection before it; without that guard the proof fails (`make formal-bad`) | `make formal` at 9c545e9 |
| scan shift through every chain | load and unload match | both partition chains and the top's 20 chains pass on the routed netlists | `port-final-5`, `top-final-1` (`make scan-shift-top SCAN_STAGE=6_final`) |
| four-state reset, no unknown control output | none unknown | passes on the synthesized and the routed netlists (scan outputs not judged) | `top-final-1` (`make xprop SCAN_STAGE=6_final`) |
| synthesized cells, `rau_port` | at most 60,000 (1.5 x 40,000) | 10,729 | `port-final-5` |
| synthesized cells, `rau_top` own | at most 48,000 (1.5 x 32,000) | **64,478** in sign-off's size check (69,448 in synthesis's own count) | top synthesis of the second pass |
| coverage, lines and branches | 90% | top 100% and 99.8%, partition 100% and 100% | runs/coverage.rst at fe52add |
| mutants, `rau_top` (all / control) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; survivors 21 and 22 are equivalent in use | runs/mutants.rst at 874331c |
| mutants, `rau_port` (all / control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (bench alone 86.7% and 75.0%); survivor 4 is equivalent in use | `port-final-8` |

## What is closed and what is open

Closed:

- Specification in `doc/` (plan, interface, integration notes, verification
  plan) and the review table with every finding DR-1 to DR-22 and its covering
  run or case.
- Both Murphi models of the ordering protocol pass (`make model`); each of six
  broken variants fails. The glitch-free core clock switch is proven with
  metastable synchronizer stages (`make formal`, in CI), also with RATE free
  to change in the middle of a switch, since the switch's select is a core
  register that takes RATE only once CLKSTAT shows the selection before it;
  a variant without its interlock and one without that guard both fail.
- Full-size RTL at `N_CTX` = 64 with all 50 macros; the top-level testbench
  (twelve runs, with `ratereverse`, which reverses RATE during a switch and
  fails with the guard removed) and the directed testbench (six runs) pass;
  `signoff run --only lock,design,bench,coverage,mutants` passes at both
  levels in CI.
- The trial netlist's timing aim: the top placed at -0.1 ps in `high` in two
  placements in a row, since setup repair runs after detailed placement.
  Earlier placements were judged before any setup repair, which is why they
  moved by 50 to 200 ps between runs.
- The partition `rau_port`: SIGNOFF PASS on its routed database and GDS
  (`port-final-9`, rebuilt from synthesis on a new machine at eb85955, as
  `port-final-8` was at 738901a), with hand-built clock
  trees (core 105.5 to 159.4 ps at SS, against 234 to 292 ps with the stock
  tree), its own FIFO straps at 0.54 um (static drop 0.66%) and clock taps,
  and routing clean in minutes.
- The top's floorplan for routing: with a 64.2 um south strip, its global
  route ends with no overflow (`top-grt-3`, and in the second pass
  `top-grt-7` to `top-grt-9`). Its 20 scan chains pass the shift simulation on that placement.
- The flow's stages to GDS at both levels, the partition views written one
  corner a session, the project's own checks, each with a planted bad case
  that fails, and `make signoff`.
- The top's first routed pass to GDS with a whole `signoff run` and every
  check of our own on the routed levels (`top-final-1`): scan shift through
  all chains, the four-state reset run, the lane trees, SLVT share and the
  floorplan check pass there.

Open (each row in `signoff/pending` where it is a signoff item or one of the
project's own checks):

- The top's whole `signoff run` fails on its only routed database
  (`top-final-1`): slack, electrical (no repair after global route), ir,
  lvs and drc from the router's 1,058 violations, grid, crossings and rtl.
  The third pass's placed database with the new grid (`top-place-16`)
  passes `grid`, `rtl`, `crossings` and `structure` (`signoff run --only
  rtl,crossings,grid,structure -D stage=3_place`), since synthesis now keeps
  each memory word's name and the grid step removes row pieces too short
  for a ground strap; sign-off has not judged the fourth pass's databases.
- The top's detailed route on the new grid and tree (`top-route-5`) was
  stopped after its sixth iteration with 12,904 violations, the last
  iteration taking 14% off (runs/rau_top_pass4.rst); with the build folder
  kept, `make gds-top` starts again from the detailed route.
  Its finish, GDS, whole `signoff run` and the project's checks on the
  routed levels are not done. Detailed route alone took 2 h 49 min and
  43 GB on the first pass; the second pass's first iteration left 122,438
  violations (`top-route-4`, stopped).
- The top's detailed route: 1,058 violations after 11 iterations
  (`top-route-3`), 798 in one east-west corridor of the south strip below
  bank 4. Since the second pass the placer's density is capped there (36%
  and 34% of two hot spots, against 52% and 53%). Cutting M2 to M4 there
  instead closed the centre's only east-west crossing and left global
  route with overflow (`top-grt-6`).
- Repair after global route: the balance stage repairs only the nets over
  the slew or load limit (791 of 794 in `top-bal-11`, 14 left over, 3 clock
  nets among them), pads the bank memories' inputs that miss hold with
  delay cells (384 inputs, 384 cells) and repairs the rest of hold (783
  buffers); the route ECO stage (`flow/lib/route_eco.tcl`) is tried on the
  partition only.
- The partition's own core tree is 59 ps longer and 34 ps wider than the
  plan's 100 ps and 20 ps, which the top's part must make up.
- `make signoff` from a clean checkout has not been run or timed. This
  session's rebuild from synthesis on an empty build folder ran the
  partition to GDS in 21 minutes, the top to its tree step in about 40 and
  global route, balance and shift step in about 80 (runs/rau_top_pass4.rst).
- The top's core tree: on the first pass's routed levels, read flat, the
  registers arrive 554 to 1,102 ps after the mux at SS (skew 548 ps). The
  fourth pass's tree (wide-gate branches, memories in the column balance,
  BUFx12f trunk, SLVT mux, M6 estimate) balanced on its global routes puts
  the sinks at about 576 to 666 ps from the mux at SS (`top-bal-11`,
  estimate), against about 620 to 760 ps in the second pass: the latest
  still over the 600 ps limit. Not yet tried: a double-width rule on the
  M6-M7 trunk, the partition's own tree at the plan's 100 ps, and a lower
  balance target.
- Hold at the top: -259.9 ps at FF in every mode on the routed top
  (`top-final-1`). On the fourth pass's global routes hold is met at FF in
  `high` (+12.7 ps) and, after the shift step, in `shift` (+20.9 ps at SS,
  +15.0 ps at FF), with sign-off's shift mode reading
  constraints/rau_top_shift.sdc, which cuts the functional D paths within
  tclk (scan_en stays high through the shift and tclk clocks no capture;
  the scan shift bench drives every functional input at random on each
  shift edge and the chains still unload what they loaded). Not yet
  routed. The tree step's hold repair takes 3,522 buffers (`top-cts-10`),
  2,455 of them at scan flops' SI and 1,971 at bank memory inputs; a scan
  chain order by clock tap after the tree is not tried.
- Setup at the top on the fourth pass's global routes: -77.1 ps at SS in
  `high` (TNS -7,351 ps, 321 endpoints), set by the window memory's read
  through 16 levels into the release arbiter (`fresh_bank`, `w_slot`,
  `forward_slot_q`, `e_mask_head`), a few clock gate enables and the bank 7
  addresses (`top-bal-11`).
- The top's static drop: 5.74% on VDD in `top-final-1`, where sign-off's
  analysis draws each partition's current at the middle of its M6 pins,
  which the old M7 pitch missed by up to 6 um. The grid of commit 054d00f
  puts M7 pairs on each partition's centre line and reads 1.54% on VDD and
  1.65% on VSS when transplanted into a copy of that database
  (runs/rau_top_ir.rst); the fourth pass is built on it but not yet
  routed, so sign-off's analysis has not read it through the flow.
- The top's own cell count is 64,478 in sign-off's size check, against 48,000.
- The main bench alone stays under the mutant bars that bind at a release
  (76.7% and 75% at the top); the directed bench carries the difference.
- One context spread over all sources gives 632 to 655 words per 1000 cycles
  (seeds 0 to 2) and the hairpin-heavy case 501 to 504. The hairpin runs at 56%
  of its own rate there, since its writer alternates banks and waits on the one
  being read; that is the plan's rule, and no figure is required of it. Two
  grants in a row from one bank are 11 cycles apart, not the 8 that a half-rate
  drain implies (verification plan, Figures).

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `rau_pkg.sv`, wrappers in `lib/`, the partition in `port/`, the top in `top/` |
| `sim/` | simulation models of the four SRAM macros, and the scan, four-state and rate switch benches |
| `tb/`, `model/` | top-level and directed testbenches and the reference model; `model/murphi/` the Murphi models |
| `constraints/` | SDC of both levels, one file a level, the mode chosen by `SIGNOFF_MODE` |
| `flow/`, `mk/`, `scripts/` | the flow (a small Tcl library on the ORFS stages), make fragments and the project's own checks |
| `design.json`, `designs/`, `signoff/` | sign-off configuration of both levels, locked limits, bump feed points, pending items |
| `doc/` | the plan (specification), interface, integration notes, design review, verification plan |
| `runs/` | run records, layout pictures and the table of runs |
| `tests/cases/` | planted bad inputs of the project's own checks |

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF
PASS is signed off), Verilator, Icarus Verilog, Yosys with `read_slang`,
OpenROAD with the ORFS flow in `$FLOW_HOME` and its ASAP7 platform, KLayout,
SymbiYosys (`sby`) for `make formal`, and, for `make model`, `rumur` (Debian
package) and a C compiler.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: `make test`, `make formal formal-bad`, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through global placement with its gate, the floorplan check and its planted bad case, `signoff run --early` at both levels |
| `make test` | every run of the top-level testbench in Verilator, with assertions (the test command of CI) |
| `make sim RUN=workload` | one run |
| `make model` | both Murphi models (outside CI, each under five minutes) |
| `make formal`, `make formal-bad` | the proof of the glitch-free core clock switch, and its planted bad case |
| `make place-port`, `make place-top` | the flow to detailed placement; each stage restarts only when its inputs' content changed |
| `make gds-port`, `make views-port`, `make gds-top` | the flow to GDS, and the partition's abstract and timing views for the top |
| `make own-checks`, `make scan-shift-port`, `make scan-shift-top`, `make xprop`, `make switch` | the project's own checks on the final databases |
| `make signoff` | both levels to GDS, `signoff run` at both levels and the project's own checks |

`build/` holds every result. It can be a link to a folder elsewhere; `make`
rebuilds everything from the committed files.
