# Nabarlek-RAU

Nabarlek-RAU is the hairpin reassembly and ordering unit of a fabric interface
chip's egress pipe, on ASAP7. It takes 128-bit words from eight fabric lanes
and 256-bit words from the hairpin stream, checks each 256-byte cell (CRC-32,
header SEC-DED), buffers it in ten SRAM banks and releases every source
context's cells in sequence order on one 512-bit egress port at the 1.0625 GHz
core clock (750 MHz in the low-rate variant). It is built as eight hardened
port partitions (`rau_port`, `u_port0` to `u_port7`) under a top level
(`rau_top`) with 50 SRAM macros, in three modes (`high`, `low`, `shift`).

![rau_top after detailed placement](runs/rau_top_place14.png)

The top after detailed placement (run `top-place-14`, 983.9 x 196.3 um): the
eight partitions along the north edge, each bank pair under its partition,
the hairpin pairs beside B1 and B6, the slot stacks and window macros in the
centre columns, and the release engine, egress and hairpin in the centre of
the 64 um south strip. The gaps between the bank row's macros are kept free
of logic, so that the centre's east-west wiring runs where every layer is
free; with that, the top's global route ends with no overflow.

![rau_port after routing](runs/rau_port_final.png)

The partition after routing (run `port-final-5`), 111.1 x 34.1 um, with its
three FIFO register files in the middle row.

## Status

The design is **not signed off** as a whole. Figures below come from the
flow at commit 40e4895 (the top's placement, tree and first global route,
`top-place-14`, `top-cts-6`, `top-grt-3`), 3b8b920 (`top-grt-4`), 5648836
(`top-route-2`, the same flow as `top-grt-4`), a trial variant of ed5cea9
with the tree's span limits on and an M3 clock estimate (`top-cts-7`,
`top-grt-5`, as runs/rau_top_route.rst gives them) and ff6c5f0 (the
partition) and the runs named beside them; `runs/` holds each run's record and
`runs/table.csv` the table of runs.

- The partition `rau_port` is signed off: its whole `signoff run` ends in
  **SIGNOFF PASS** on the routed, extracted database and its GDS (run
  `port-final-5`, figures in `runs/signoff.csv`).
- The top `rau_top` is placed (`top-place-14`), has its hand-built core tree
  (`top-cts-6`) and a global route with no overflow (`top-grt-4`). Its
  detailed route (`top-route-2`) went from 91,591 violations to 373 in 15
  iterations and 3 h 38 min, most of them in one area of the south strip
  below bank 4, and was stopped without a database; the stage now stops
  after 16 iterations. The top has no GDS and no whole `signoff run`, so the
  unit is not signed off.
- On the global routes the core tree lands 167 ps later than its placement
  estimate and three times wider, from long tap nets on M2 and M3
  (runs/rau_top_route.rst, "Fourth pass"). A trial with short taps
  (`top-cts-7`, `top-grt-5`) cut the taps' wires but moved the delay to the
  nets above them and spread the registers wider (-656.4 ps setup at SS,
  -229.2 ps hold at FF on its global routes), so it is off.
- The RTL freeze candidate is commit 9244fd9, unchanged in this pass.

## Targets

| target (specification) | limit | measured | run |
|---|---|---|---|
| egress throughput, sustained workload | at least 1000 words per 1000 cycles | 1000 | signoff bench, `port-final-5` (runs/signoff.csv) |
| cell latency, no contention, `high` | at most 32 core cycles | 29 | signoff bench, `port-final-5` |
| setup at SS with OCV, `rau_port`, `high` / `low` / `shift` | slack at least 0 | +122.3 / +267.5 / +2994.1 ps on the extracted final database (signoff: +116.9 ps worst over modes and corners) | `port-final-5` (runs/rau_port_final.rst) |
| setup at SS with OCV, `rau_top`, `high` / `low` / `shift` | slack at least 0, 5% aim after placement | -0.5 / +205.2 / +559.1 ps after placement, ideal clocks; +0.2 ps in `high` after the tree's repair (placement parasitics); -496.3 ps in `high` on the global routes without repair; not detail-routed | `top-place-14`, `top-cts-6`, `top-grt-4` |
| hold at FF | slack at least 0 | partition +13.0 ps (final); top -19.3 ps in `high` after the tree's repair at the hairpin's input registers; in `shift` -89.7 ps at FF and -460.9 ps at SS after the shift balance, with no shift hold repair at the top | `port-final-5`, `top-cts-6` |
| core clock insertion and skew, both rates | 600 ps and 100 ps from the mux | partition pin to register 106.2 to 156.9 ps at SS, skew 50.7 ps; the top's hand tree puts the registers 806 ps after `cclk_a` at SS (about 620 ps after the mux) and `u_port7`'s 98 ps later (placement estimate); on the global routes its gates and taps reach their loads 918 to 1,319 ps after `cclk_a` (median 976, 5% to 95% 928 to 1,081) | `port-final-5`, `top-cts-6`, `top-grt-4` (runs/rau_top_route.rst) |
| lane clock insertion and skew | 350 ps and 80 ps | inside the partition 125.6 to 141.1 ps at SS, skew 15.5 ps; the top's part not measured on a routed tree | `port-final-5` |
| partition starting utilization | 54% | 52.5% at the floorplan, 67% after routing | `port-final-5` |
| top channels | at most 12 um | widest 10.04 um | `make check-floorplan-top CHECK_STAGE=3_place` on `top-place-14` |
| SLVT share | at most 32% of cells | 3.1% (partition, final), 0.1% (top, placement: 81 of 80,540), 1.7% over the unit | `make check-slvt` on `port-final-5` and `top-place-14` |
| static IR drop per rail (2.0% top, 1.0% partition) | 3% | partition passes signoff's 1% (2.5% before the FIFO straps); top not run | `port-final-5` |
| rate switch, both ways, traffic held | no pulse under 470 ps, no cell lost or reordered | 394.7 ps low phase at SS on a trial tree of the first pass; not run on the hand-built trees; traffic on RTL only (bench `rateswitch`) | runs/rate_switch.rst |
| glitch-free switch | both gates never open together | proven with metastable synchronizer stages (`make formal`), when software changes RATE only after CLKSTAT shows the last selection | `make formal` at 1884b19 |
| scan shift through every chain | load and unload match | both partition chains pass on its final netlist; the top's 20 chains pass on the placed netlist of `top-place-14` (not yet on a routed one) | `port-final-5`, `make scan-shift-top` on `top-place-14` |
| four-state reset, no unknown control output | none unknown | passes on the synthesized and placed netlists of the first pass (scan outputs not judged) | runs/scan_shift.rst |
| synthesized cells, `rau_port` | at most 60,000 (1.5 x 40,000) | 10,729 | `port-final-5` |
| synthesized cells, `rau_top` own | at most 48,000 (1.5 x 32,000) | **69,628** | top synthesis of this pass |
| coverage, lines and branches | 90% | top 100% and 99.8%, partition 100% and 100% | runs/coverage.rst at fe52add |
| mutants, `rau_top` (all / control) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; survivors 21 and 22 are equivalent in use | runs/mutants.rst at 874331c |
| mutants, `rau_port` (all / control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (bench alone 86.7% and 75.0%); survivor 4 is equivalent in use | `port-final-5` |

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
  (`port-final-5`), with hand-built clock trees (core 106 to 157 ps at SS,
  against 234 to 292 ps with the stock tree), 770 hold buffers instead of
  2,060, its own FIFO straps and clock taps, and routing clean in minutes.
- The top's floorplan for routing: with the bank row's gaps kept free of
  logic and a 64.2 um south strip, its global route ends with no overflow
  (`top-grt-3`), where the second pass's was still removing overflow after
  an hour. Its 20 scan chains pass the shift simulation on that placement.
- The flow's stages to GDS at both levels, the partition views written one
  corner a session, the project's own checks, each with a planted bad case
  that fails, and `make signoff`.

Open (each row in `signoff/pending` where it is a signoff item or one of the
project's own checks):

- The top's detailed route, GDS, IR, whole `signoff run`, flat timing,
  clock measure and rate switch on routed levels: its detailed route
  (`top-route-2`) still had 373 violations after 15 iterations and 3 h
  38 min, in the south strip below bank 4, where global route's small
  reserve on M2 and M3 packed the wires closer than the detailed router can
  use them, and was stopped without a database. The stage now stops after
  16 iterations. The route ECO stage (`flow/lib/route_eco.tcl`) is written
  and tried on the partition only; it is off at the top.
- The top skips repair on the global routes (it took over 45 minutes for two
  thirds of the nets), so slew, load and the timing below are left to the
  route ECO.
- The partition's own core tree is 57 ps longer and 31 ps wider than the
  plan's 100 ps and 20 ps, which the top's part must make up.
- `make signoff` from a clean checkout has not been timed.
- The top's core tree: registers 806 ps after `cclk_a` at SS, about 620 ps
  after the mux (limit 600), and `u_port7`'s 98 ps after the rest; only a
  double-width M6 trunk brought every sink under 600 ps in trials of the
  second pass, and skew stayed over 100 ps.
- After the tree the top keeps -19.3 ps of hold at the hairpin's input
  registers, which the flow's repair could not mend. On the global routes,
  without repair, the top reads -496.3 ps setup at SS and -233.0 ps hold at
  FF in `high` (`top-grt-4`): the core tree, balanced against an M5 estimate
  of its wires, launches about 200 ps later there, and long data wires are
  unbuffered.
- Shift mode at the top: the shift step delays the register and lane test
  muxes' `tclk` inputs to the core tree, but delay cells and the tree's wires
  scale differently between corners, and the two trees share little clock
  path, so cross-tree paths still miss hold by 89.7 ps at FF and 460.9 ps at
  SS (`top-cts-6`). The top has no shift hold repair: it needed 8,106 buffers
  that could not all be legalized.
- The formal proof of the switch holds only if software changes RATE after
  CLKSTAT shows the previous selection, as the integration notes' rate switch
  procedure says; a RATE reversed in the middle of a switch can open both
  gates (`make formal-anyselect` fails). Nothing in the RTL enforces it.
- The top's own cell count is 69,628 against the size check's 48,000.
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
