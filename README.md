# Nabarlek-RAU

Nabarlek-RAU is the hairpin reassembly and ordering unit of a fabric interface
chip's egress pipe, on ASAP7. It takes 128-bit words from eight fabric lanes
and 256-bit words from the hairpin stream, checks each 256-byte cell (CRC-32,
header SEC-DED), buffers it in ten SRAM banks and releases every source
context's cells in sequence order on one 512-bit egress port at the 1.0625 GHz
core clock (750 MHz in the low-rate variant). It is built as eight hardened
port partitions (`rau_port`, `u_port0` to `u_port7`) under a top level
(`rau_top`) with 50 SRAM macros, in three modes (`high`, `low`, `shift`).

![rau_top after detailed placement](runs/rau_top_place3s.png)

The top after detailed placement with the 48 um south strip (run
`top-place-3s`): the eight partitions along the north edge, each bank pair
under its partition, the slot stacks and window macros in the centre columns,
and the release engine, egress and hairpin in the centre of the south strip.

## Status

The design is **not signed off**. The trial netlist is complete: full-size
RTL at `N_CTX` = 64, its specification, models and testbenches, constraints
for both levels in the three modes, and both levels placed, the top within
5% of the core period at best (run `top-place-3s`). The first full pass has
begun. The partition has its clock trees, global route and timing views; its
detailed route had six passes and 37 markers left when this pass ended. The
top has no clock tree yet: its first tree run stopped in repair behind the
clock switch's enable synchronizers. Neither level has GDS, and the whole
`signoff run` has been run only on the partition's global-routed database.

The RTL freeze candidate is commit 9244fd9, whose last changes (the hairpin's
ready flag and pointer) came from the top's placements. Its own placement
(run `top-place-6`) reads -115.5 ps in `high`, on the head advance forward
from the window macros, which read -35 ps in `top-place-3s`; the window
macros' distance to the release engine decides it. Figures below name the run or
commit that gave them; `runs/` holds the record of each run and
`runs/table.csv` the table of runs.

## Targets

| target (specification) | limit | measured | run |
|---|---|---|---|
| egress throughput, sustained workload | at least 1000 words per 1000 cycles | 1000 (seeds 0 to 7) | bench `workload` at 9bfba22 |
| cell latency, no contention, `high` | at most 32 core cycles | 29 | bench `latency` at 9bfba22 |
| setup at SS with OCV, `rau_port`, `high` / `low` / `shift` | slack at least 0 | +44.9 / +190.1 / +3011.0 ps after global route, propagated clocks | `port-grt-2` |
| setup at SS with OCV, `rau_top`, `high` / `low` | slack at least 0, 5% aim after placement | -46.3 ps (TNS -3.1 ns) / +334.1 ps after placement, ideal clocks; -115.5 ps on the freeze candidate, from the window macros into the execute stage | `top-place-3s` at 1e07357, `top-place-6` at 9244fd9 |
| hold at FF | slack at least 0 | partition +14.4 ps in `high`, -52.3 ps in `shift` before the shift hold pass; top -46.3 ps after placement | `port-grt-2`, `top-place-5` |
| core clock insertion and skew, both rates | 600 ps and 100 ps from the mux | partition pin to register 233.6 to 291.8 ps at SS, skew 58.2 ps; top tree not built | `port-grt-2` (runs/clock_tree.rst) |
| lane clock insertion and skew | 350 ps and 80 ps | inside the partition 228.1 to 248.9 ps at SS, skew 20.9 ps; top tree not built | `port-grt-2` |
| partition starting utilization | 54% | 52.5% at the floorplan, 72.3% after the tree, hold repair and global route | runs/own_checks.rst |
| top channels | at most 12 um | widest 10.01 um | floorplan check of the base placement at 51caaaf |
| SLVT share | at most 32% of cells | 0.2% (partition, global route), 0.0% (top, placement) | runs/own_checks.rst |
| static IR drop per rail (2.0% top, 1.0% partition) | 3% | not run on a routed level | none |
| rate switch, both ways, traffic held | no pulse under 470 ps, no cell lost or reordered | 394.7 ps low phase at SS on a trial tree (duty-cycle distortion in `high`); traffic on RTL only (bench `rateswitch`) | runs/rate_switch.rst |
| scan shift through every chain | load and unload match | 20 chains at the top and 2 in the partition pass, placed netlists | runs/scan_shift.rst |
| four-state reset, no unknown control output | none unknown | passes on the synthesized and placed netlists (scan outputs not judged) | runs/scan_shift.rst |
| synthesized cells, `rau_port` | at most 60,000 (1.5 x 40,000) | 10,732 | partition synthesis of the full pass |
| synthesized cells, `rau_top` own | at most 48,000 (1.5 x 32,000) | **70,333** | base synthesis at 51caaaf |
| coverage, lines and branches | 90% | top 100% and 99.8%, partition 100% and 100% | runs/coverage.rst at fe52add |
| mutants, `rau_top` (all / control) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (main bench alone 76.7% and 75% at 0ecc768); survivors 21 and 22 are equivalent in use | runs/mutants.rst at 874331c |
| mutants, `rau_port` (all / control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (main bench alone 86.7% and 75%); survivor 4 is equivalent in use | CI trial at 0ecc768 |

## What is closed and what is open

Closed:

- Specification in `doc/` (plan, interface, integration notes, verification
  plan) and the review table with every finding DR-1 to DR-22 and its covering
  run or case.
- Both Murphi models of the ordering protocol pass (`make model`); each of six
  broken variants fails.
- Full-size RTL at `N_CTX` = 64 with all 50 macros. The release engine's grant
  now drives only its register, and the top placed once within 5% of the core
  period (`top-place-3s`, from -259.8 ps in `top-place-2`).
- The top-level testbench (eleven runs) and the directed testbench (six runs)
  pass; `signoff run --only lock,design,bench,coverage,mutants` passes at
  both levels in CI.
- SDC of both levels in `high`, `low` and `shift`; `signoff run --early`
  passes at both levels; the partition's flow through global placement and
  the floorplan and scan check run in CI.
- The flow's stages to GDS at both levels, the partition views written one
  corner a session, the project's own checks (clock tree measure, flat timing,
  SLVT share, floorplan, scan shift, four-state reset, rate switch), each with
  a planted bad case that fails, and `make signoff`.

Open (each row in `signoff/pending` where it is a signoff item or one of the
project's own checks):

- The trial netlist's 5% timing aim at the top does not hold from one
  placement to the next: the freeze candidate reads -115.5 ps in `high`
  (`top-place-6`), on the head advance forward from the window macros, and
  earlier placements of the same engine read -62 to -258 ps on other paths.

- Detailed routing, GDS and the whole `signoff run` at both levels, the top's
  clock tree, IR drop, flat timing and the rate switch on routed levels. On
  the partition's global-routed database the whole run passes lock, design,
  bench, coverage, mutants, size, equiv, rtl, structure, crossings, placement
  and macros, gatesim passes since the bench's reset fix of 5d9a509, and the
  grid check found the bottom VSS rail cut off.
- The top's clock tree must keep the switch's enable synchronizers out of the
  core tree's balancing (the first run stopped in repair at -726 ps).
- The core clock tree: the partition's own tree takes 233 to 291 ps at SS
  against the plan's 100 ps, so the 600 ps from the mux is at risk; in
  `high` the tree's duty-cycle distortion leaves no pulse of 470 ps.
- The top's own cell count is 70,333 against the size check's 48,000.
- The top's `scan_en` reaches its flops through a chain of about 80 buffers,
  which misses `shift` timing when read flat.
- The main bench alone stays under the mutant bars that bind at a release
  (76.7% and 75% at the top); the directed bench carries the difference.
- One context sprayed over all sources gives 218 words per 1000 cycles
  (recorded only; the grant spacing allows 667) and the hairpin-heavy case
  501; their cause is not traced.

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
and, for `make model`, `rumur` (Debian package) and a C compiler.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: `make test`, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through global placement with its gate, the floorplan check and its planted bad case, `signoff run --early` at both levels |
| `make test` | every run of the top-level testbench in Verilator, with assertions (the test command of CI) |
| `make sim RUN=workload` | one run |
| `make model` | both Murphi models (outside CI, each under five minutes) |
| `make place-port`, `make place-top` | the flow to detailed placement; each stage restarts only when its inputs' content changed |
| `make gds-port`, `make views-port`, `make gds-top` | the flow to GDS, and the partition's abstract and timing views for the top |
| `make own-checks`, `make scan-shift-port`, `make scan-shift-top`, `make xprop`, `make switch` | the project's own checks on the final databases |
| `make signoff` | both levels to GDS, `signoff run` at both levels and the project's own checks |

`build/` holds every result. It can be a link to a folder elsewhere; `make`
rebuilds everything from the committed files.
