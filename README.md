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

- The partition's from commit 738901a (`port-final-8`,
  runs/rau_top_pass2.rst): its whole `signoff run` ends in **SIGNOFF PASS** on
  the routed, extracted database and its GDS (figures in `runs/signoff.csv`).
  The testbench figures come from 9303100.
- The top's routed figures still come from its first routed pass
  (`top-route-3`, `top-final-1`, runs/rau_top_final.rst), which the flow at
  commit 614a796 routed and finished. Its whole `signoff run` fails: setup
  misses by 570.6 ps at SS in `high` and hold by 259.9 ps at FF; the detailed
  route stopped after 11 iterations with 1,058 violations, 798 of them in one
  corridor of the south strip below bank 4; no repair ran after global
  route; a 3.9 um row piece had no ground strap; the core tree read flat
  from the mux spans 554 to 1,102 ps at SS (skew 548 ps, against 600 ps and
  100 ps) and its buffer chains cut the low phase to 350 ps (limit 470).
- The top's second pass (runs/rau_top_pass2.rst) was rebuilt from synthesis
  with the flow of e9fcab5 (`top-place-15`, `top-cts-8`): synthesis now keeps
  each memory word's name, which sign-off's `rtl` check needs; the grid step
  removes row pieces too short for a ground strap; density caps took the
  router's two hot spots from 52% and 53% of their area to 36% and 34%; and
  taps are split at 50 um. Its global route at commit faf0c05 puts the clock
  nets on M6 and M7 and uses the router's resistance-aware layer assignment
  (`top-grt-9`): the core tree's sinks then arrive 679.0 to 954.4 ps from
  the clock source at SS, against 847.3 to 1,455.4 ps before (`top-grt-7`),
  and long nets leave M2 and M3. The balance stage after it (`top-bal-9`)
  balances the tree to 792.6 to 930.9 ps (p1 818.7, p99 883.4), repairs
  slew and load, pads the bank memories' inputs from the partitions with
  delay cells and repairs hold, and ends at -72.3 ps of setup at SS and
  -0.3 ps of hold at FF in `high` on the global routes, against -739.2 and
  -137.9 ps before. Its detailed route (`top-route-4`) was stopped in its
  second iteration for this pass to land (122,438 violations after the
  first, which took 52 minutes), so the second pass has no routed database
  and sign-off has not judged it. The power grid changed after it (commit
  054d00f), so the top's next `make` restarts from its floorplan.

The RTL freeze candidate is commit 9244fd9, unchanged in this pass.

## Targets

| target (specification) | limit | measured | run |
|---|---|---|---|
| egress throughput, sustained workload | at least 1000 words per 1000 cycles | 1000 | signoff bench, `port-final-8` (runs/signoff.csv) |
| cell latency, no contention, `high` | at most 32 core cycles | 29 | signoff bench, `port-final-8` |
| setup at SS with OCV, `rau_port`, `high` / `low` / `shift` | slack at least 0 | +118.1 / +263.3 / +3,093.1 ps in sign-off's timing of the extracted final database | `port-final-8` (runs/rau_top_pass2.rst) |
| setup at SS with OCV, `rau_top`, `high` / `low` / `shift` | slack at least 0, 5% aim after placement | -0.5 / +205.2 / +559.1 ps after placement, ideal clocks (second pass: +1.0 ps in `high`); routed and extracted, no route ECO: -570.6 / -190.1 ps in `high` / `low`, shift setup met; second pass on its global routes after the balance stage: -72.3 ps in `high` (-739.2 ps before the clock layers and resistance-aware route) | `top-place-14`, `top-place-15`, `top-final-1`, `top-bal-9` |
| hold at FF | slack at least 0 | partition +10.5 ps (sign-off, final, `port-final-8`); top -259.9 ps in `high`, `low` and `shift` at FF, routed (4,637 endpoints in `high`); second pass on its global routes after the balance stage: -0.3 ps in `high` | `port-final-5`, `top-final-1`, `top-bal-9` |
| flat timing across the hierarchy, SS and FF, all modes | slack at least 0 | routed levels read flat: `high` setup -629.3 ps at SS (hierarchical -570.6), hold -259.9 ps at FF; `shift` hold -555.4 ps at SS (hierarchical -356.7) | `top-final-1` (`make check-flat-timing`) |
| core clock insertion and skew, both rates | 600 ps and 100 ps from the mux | partition pin to register 105.5 to 159.4 ps at SS, skew 53.9 ps; read flat on the routed levels from the mux: 554.0 to 1,102.3 ps at SS, skew 548.4 ps, and 345.9 to 876.5 ps at FF, skew 530.5 ps, in both rates; second pass on its global routes (estimates), from the clock source, whose mux output is about 170 ps after it: 679.0 to 954.4 ps before the balance stage, 792.6 to 930.9 ps after it, 1st to 99th percentile within 64.7 ps | `port-final-8` (`make check-clock-tree-port`), `top-final-1` (`make check-clock-tree`), `top-bal-9` (balance stage's log) |
| lane clock insertion and skew | 350 ps and 80 ps | read flat on the routed levels from each lane pin: 212.0 to 247.6 ps at SS, skew at most 17.5 ps; 132.0 to 152.6 ps at FF, skew at most 11.8 ps | `top-final-1` (`make check-clock-tree`) |
| partition starting utilization | 54% | 52.5% at the floorplan, 67% after routing | `port-final-5` |
| top channels | at most 12 um | widest 10.04 um; the floorplan check passes on both routed levels | `top-place-14`, `top-final-1` |
| SLVT share | at most 32% of cells | 3.1% (partition, final), 2.2% (top, final: 1,981 of 91,719), 2.6% over the unit | `make check-slvt` on `port-final-5` and `top-final-1` |
| static IR drop per rail (2.0% top, 1.0% partition) | 3% | partition 0.66% (1.06% with the FIFO straps at 1.08 um, 2.5% before them); top VDD 5.74%, VSS not in one piece; the top's new grid (commit 054d00f), transplanted into a copy of `top-final-1`: VDD 1.54%, VSS 1.65% (estimate, not yet through the flow) | `port-final-8`, `top-final-1`, runs/rau_top_ir.rst |
| rate switch, both ways, traffic held | no pulse under 470 ps, no cell lost or reordered | routed top with SDF: shortest low phase 350.1 ps at SS and 357.5 ps at FF, steady state and switch alike; traffic on RTL only (bench `rateswitch`) | `top-final-1` (`make switch`) |
| glitch-free switch | both gates never open together | proven with metastable synchronizer stages (`make formal`), when software changes RATE only after CLKSTAT shows the last selection | `make formal` at 1884b19 |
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
  metastable synchronizer stages (`make formal`, in CI), and a variant without
  its interlock fails.
- Full-size RTL at `N_CTX` = 64 with all 50 macros; the top-level testbench
  (eleven runs) and the directed testbench (six runs) pass;
  `signoff run --only lock,design,bench,coverage,mutants` passes at both
  levels in CI.
- The trial netlist's timing aim: the top placed at -0.1 ps in `high` in two
  placements in a row, since setup repair runs after detailed placement.
  Earlier placements were judged before any setup repair, which is why they
  moved by 50 to 200 ps between runs.
- The partition `rau_port`: SIGNOFF PASS on its routed database and GDS
  (`port-final-8`, rebuilt from synthesis at 738901a), with hand-built clock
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
  The second pass's placed database passes `grid`, `rtl`, `crossings` and
  `structure` (`signoff run --only rtl,crossings,grid,structure -D
  stage=3_place`), since synthesis now keeps each memory word's name and the
  grid step removes row pieces too short for a ground strap; its routed
  database does not exist yet.
- The second pass's detailed route (`top-route-4`) was stopped in its second
  iteration; its first left 122,438 violations, a third more than the first
  pass's, most of the increase on M6, V5 and V6 where clock and long nets
  now run. Its finish, GDS, whole `signoff run` and the project's checks on
  the routed levels are not done. Detailed route alone took 2 h 49 min and
  43 GB on the first pass.
- The top's detailed route: 1,058 violations after 11 iterations
  (`top-route-3`), 798 in one east-west corridor of the south strip below
  bank 4. The second pass caps the placer's density there (36% and 34% of
  two hot spots, against 52% and 53%); whether the router clears them is not
  yet known. Cutting M2 to M4 there instead closed the centre's only
  east-west crossing and left global route with overflow (`top-grt-6`).
- Repair after global route: the balance stage repairs only the nets over
  the slew or load limit (766 of 784 in `top-bal-9`, 29 left over, 18 clock
  nets among them), pads the bank memories' inputs that miss hold with
  delay cells (165 inputs, 182 cells) and repairs the rest of hold (1,080
  buffers); the route ECO stage (`flow/lib/route_eco.tcl`) is tried on the
  partition only.
- The partition's own core tree is 59 ps longer and 34 ps wider than the
  plan's 100 ps and 20 ps, which the top's part must make up.
- `make signoff` from a clean checkout has not been run or timed.
- The top's core tree: on the first pass's routed levels, read flat, the
  registers arrive 554 to 1,102 ps after the mux at SS (skew 548 ps); its
  trunk's hops were routed far beyond their length round the crowded south
  strip on M4 and M5. The second pass routes clock nets on M6 and M7 and
  balances the tree again on the global routes: 792.6 to 930.9 ps from the
  clock source at SS (`top-bal-9`), about 620 to 760 ps from the mux, so
  insertion is still over the 600 ps limit and needs fewer stages.
- Hold at the top: -259.9 ps at FF in every mode on the routed top
  (`top-final-1`); the second pass ends its global route stage at -0.3 ps
  at FF in `high`, not yet routed. In `shift`, sign-off now reads
  constraints/rau_top_shift.sdc, which cuts the functional D paths within
  tclk (scan_en stays high through the shift and tclk clocks no capture;
  the scan shift bench drives every functional input at random on each
  shift edge and the chains still unload what they loaded). On the second
  pass's global routes that leaves 5 endpoints from `scan_in`, up to
  -691.3 ps at SS (-707.2 ps on 1,390 endpoints before), the scan inputs
  of four lane chains and of the register chain, which are timed from the
  core tree's mean arrival while their trees arrive about 700 ps later; the
  top has no shift hold repair. The flat timing script and the flow's
  shift hold pass still read rau_top.sdc alone, so they still count the
  functional D paths in shift.
- Setup at the top on the second pass's global routes: -72.3 ps at SS in
  `high` (TNS -2,082 ps), set by the head broadcast from `hd_seq` and
  `hd_valid` to the far partitions (about 660 ps of wire and buffers over
  450 um), drop counters in the register file and clock gate enables
  behind the core reset synchronizer (`top-bal-9`).
- The formal proof of the switch holds only if software changes RATE after
  CLKSTAT shows the previous selection, as the integration notes' rate switch
  procedure says; a RATE reversed in the middle of a switch can open both
  gates (`make formal-anyselect` fails). Nothing in the RTL enforces it.
- The top's static drop: 5.74% on VDD in `top-final-1`, where sign-off's
  analysis draws each partition's current at the middle of its M6 pins,
  which the old M7 pitch missed by up to 6 um. The grid of commit 054d00f
  puts M7 pairs on each partition's centre line and reads 1.54% on VDD and
  1.65% on VSS when transplanted into a copy of that database
  (runs/rau_top_ir.rst); it has not run through the flow, and the top's
  next pass restarts from its floorplan with it.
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
