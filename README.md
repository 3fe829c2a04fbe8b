# Nabarlek-RAU

Nabarlek-RAU is the hairpin reassembly and ordering unit of a fabric interface
chip's egress pipe, on ASAP7. It takes 128-bit words from eight fabric lanes
and 256-bit words from the hairpin stream, checks each 256-byte cell (CRC-32,
header SEC-DED), buffers it in ten SRAM banks and releases every source
context's cells in sequence order on one 512-bit egress port at the 1.0625 GHz
core clock (750 MHz in the low-rate variant). It is built as eight hardened
port partitions (`rau_port`, `u_port0` to `u_port7`) under a top level
(`rau_top`) with 50 SRAM macros, in three modes (`high`, `low`, `shift`).

![rau_top after detailed placement](runs/rau_top_place.png)

The top after its first detailed placement (run `top-place-1`): the eight
partitions along the north edge, each bank pair under its partition, the slot
stacks and window macros in the centre columns, and the release engine and
egress crowding the centre of the south strip.

## Status

The design is **not signed off**. This is the trial netlist: full-size RTL at
`N_CTX` = 64, its specification, models and testbench, constraints for both
levels in the three modes, and both levels taken toward placement. Routing,
clock trees, GDS and the full `signoff run` at either level have not been run
yet. Figures below come from commit 57040ef unless a row names another
run; `runs/` holds the record of each run.

## Targets

| target (specification) | limit | measured | run |
|---|---|---|---|
| egress throughput, sustained workload | at least 1000 words per 1000 cycles | 1000 (seeds 0 to 7) | bench `workload` at b9390f2 |
| cell latency, no contention, `high` | at most 32 core cycles | 29 | bench `latency` at b9390f2 |
| setup at SS with OCV, `rau_port`, `high` / `low` / `shift` | slack at least 0 | +193.0 / +323.8 / +3292.8 ps after placement, ideal clocks | `port-place-3`, `port-place-2` |
| setup at SS with OCV, `rau_top`, `high` / `low` | slack at least 0 | **-259.8** ps (TNS -57.1 ns) / +140.2 ps after placement, ideal clocks | `top-place-2` / `top-place-1v` |
| hold at FF | slack at least 0 | -12.4 ps (partition), -0.5 ps (top), before any clock tree or hold repair | `port-place-3`, `top-place-1v` |
| core clock insertion and skew, both rates | 600 ps and 100 ps | not measured, no clock tree yet | none |
| lane clock insertion and skew | 350 ps and 80 ps | not measured, no clock tree yet | none |
| partition starting utilization | 54% | 54.2% at the floorplan (62% after placement) | `port-place-2` |
| top channels | at most 12 um | widest 10.01 um | `top-place-1` |
| SLVT share | at most 32% of cells | 0% in the partition after placement; 32.8% when ABC was free to use SLVT | `port-synth-1`, `port-place-2` |
| static IR drop per rail (2.0% top, 1.0% partition) | 3% | not run | none |
| rate switch, both ways, traffic held | no pulse under 470 ps, no cell lost or reordered | RTL only: bench `rateswitch` passes; the routed-netlist SDF simulation is not run | bench `rateswitch` |
| synthesized cells, `rau_port` | at most 60,000 (1.5 x 40,000) | 10,756 | `port-synth-1` |
| synthesized cells, `rau_top` own | at most 48,000 (1.5 x 32,000) | **70,884** | `top-place-2` |
| mutants, `rau_top` (all / control) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (main bench alone 80% and 75%) | `signoff --only mutants` at 57040ef |
| mutants, `rau_port` (all / control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (main bench alone 86.7% and 75%) | `signoff --only mutants` at 57040ef |

## What is closed and what is open

Closed:

- Specification in `doc/` (plan, interface, integration notes, verification
  plan) and the review table with every finding DR-1 to DR-22 and its covering
  run or case.
- Both Murphi models of the ordering protocol pass (`make model`); each of six
  broken variants fails.
- Full-size RTL at `N_CTX` = 64 with all 50 macros; the choice of `N_CTX` is
  recorded in `runs/n_ctx_choice.rst`.
- The top-level testbench: eleven runs, all passing, and a directed bench of
  four runs; `signoff run --only lock,design,bench,mutants` passes at both
  levels.
- SDC of both levels in `high`, `low` and `shift`; `signoff run --early`
  passes at both levels; the partition's flow through global placement and
  the floorplan and scan check run in CI.

Open (each row in `signoff/pending` where it is a signoff item or one of the
project's own checks):

- Top timing: the placed top misses setup in `high` by 260 ps at SS (run
  `top-place-2`), in the release engine's path from the registered grant to
  the next candidate and ready flags. Pipelining the engine (commits fc1d6f3
  to faeaff3) cut the total negative slack from -231 ns to -57 ns but not the
  worst path, so the 5% aim of the trial netlist is not met at the top. The
  partition meets it.
- The top's own cell count is 70,884 against the size check's 48,000.
- Clock trees, routing, GDS, abstracts and timing views, IR drop, the rate
  switch on the routed netlist, scan shift simulation, flat timing and the full
  `signoff run` at either level: not run yet.
- Coverage is not in CI yet, and the main bench alone stays under the mutant
  bars that bind at a release (80% and 75% at the top); the directed bench
  carries the difference.
- One context sprayed over all sources gives 217 words per 1000 cycles
  (recorded only; the grant spacing allows 800) and the hairpin-heavy case
  501; their cause is not traced.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `rau_pkg.sv`, wrappers in `lib/`, the partition in `port/`, the top in `top/` |
| `sim/macros/` | simulation models of the four SRAM macros |
| `tb/`, `model/` | top-level testbench and its reference model; `model/murphi/` the Murphi models |
| `constraints/` | SDC of both levels, one file a level, the mode chosen by `SIGNOFF_MODE` |
| `flow/`, `mk/`, `scripts/` | the flow (a small Tcl library on the ORFS stages), make fragments and the project's own checks |
| `design.json`, `designs/`, `signoff/` | sign-off configuration of both levels, locked limits, pending items |
| `doc/` | the plan (specification), interface, integration notes, design review, verification plan |
| `runs/` | run records, layout pictures and the table of runs |

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF
PASS is signed off), Verilator, Yosys with `read_slang`, OpenROAD with the ORFS
flow in `$FLOW_HOME` and its ASAP7 platform, and, for `make model`, `rumur`
(Debian package) and a C compiler.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the CI: bench runs, `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through global placement with its gate, the floorplan check and its planted bad case, `signoff run --early` at both levels |
| `make test` | every run of the top-level testbench in Verilator (the test command of CI) |
| `make sim RUN=workload` | one run |
| `make model` | both Murphi models (outside CI, each under five minutes) |
| `make place-port`, `make place-top` | the flow to detailed placement; each stage restarts only when its inputs' content changed |
| `make early-port`, `make early-top` | `signoff run --early` on each level |

`build/` holds every result. It can be a link to a folder elsewhere; `make`
rebuilds everything from the committed files.
