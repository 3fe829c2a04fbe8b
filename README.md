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

The design is **not signed off** as a whole. The top's figures come from its
first routed pass (`top-route-3`, `top-final-1`, runs/rau_top_final.rst),
which the flow at commit 614a796 routed and finished on the placement, tree
and global route that the flow at 40e4895 and 3b8b920 built (`top-place-14`,
`top-cts-6`, `top-grt-4`). The partition's come from ff6c5f0
(`port-final-5`), the testbench figures from 9303100. Two later commits
change the top's flow and are not yet laid out: the grid step drops row
pieces too short for a ground strap (fa83ddb), and synthesis keeps each
memory word's name (3d2a298). `runs/` holds each run's record and
`runs/table.csv` the table of runs.

- The partition `rau_port` is signed off: its whole `signoff run` ends in
  **SIGNOFF PASS** on the routed, extracted database and its GDS (run
  `port-final-5`, figures in `runs/signoff.csv`).
- The top `rau_top` is routed and written to GDS for the first time, and its
  whole `signoff run` fails (`top-final-1`). Its detailed route stops after
  11 iterations with 1,058 violations, 798 of them in one corridor of the
  south strip below bank 4; no repair ran after global route; a 3.9 um row
  piece had no ground strap. Setup misses by 570.6 ps at SS in `high` and
  hold by 259.9 ps at FF.
- The core clock tree is the main miss: read flat from the mux on the routed
  levels, the registers arrive 554 to 1,102 ps after it at SS (skew 548 ps),
  against 600 ps and 100 ps, and its long buffer chains cut the low phase to
  350 ps (limit 470). The lane trees pass.
- Sign-off's `rtl` check reported 84 registers of the release engine as
  differing from the RTL. Synthesis had named the per-context head and
  counter registers after merged memory ports, so the check compared
  context 32 with context 1; synthesis now keeps each context's name, which
  the next layout will carry.
- The RTL freeze candidate is commit 9244fd9, unchanged in this pass.

## Targets

| target (specification) | limit | measured | run |
|---|---|---|---|
| egress throughput, sustained workload | at least 1000 words per 1000 cycles | 1000 | signoff bench, `port-final-5` (runs/signoff.csv) |
| cell latency, no contention, `high` | at most 32 core cycles | 29 | signoff bench, `port-final-5` |
| setup at SS with OCV, `rau_port`, `high` / `low` / `shift` | slack at least 0 | +122.3 / +267.5 / +2994.1 ps on the extracted final database (signoff: +116.9 ps worst over modes and corners) | `port-final-5` (runs/rau_port_final.rst) |
| setup at SS with OCV, `rau_top`, `high` / `low` / `shift` | slack at least 0, 5% aim after placement | -0.5 / +205.2 / +559.1 ps after placement, ideal clocks; routed and extracted, no route ECO: -570.6 / -190.1 ps in `high` / `low`, shift setup met | `top-place-14`, `top-final-1` |
| hold at FF | slack at least 0 | partition +13.0 ps (final); top -259.9 ps in `high`, `low` and `shift` at FF, routed (4,637 endpoints in `high`) | `port-final-5`, `top-final-1` |
| flat timing across the hierarchy, SS and FF, all modes | slack at least 0 | routed levels read flat: `high` setup -629.3 ps at SS (hierarchical -570.6), hold -259.9 ps at FF; `shift` hold -555.4 ps at SS (hierarchical -356.7) | `top-final-1` (`make check-flat-timing`) |
| core clock insertion and skew, both rates | 600 ps and 100 ps from the mux | partition pin to register 106.2 to 156.9 ps at SS, skew 50.7 ps; read flat on the routed levels from the mux: 554.0 to 1,102.3 ps at SS, skew 548.4 ps, and 345.9 to 876.5 ps at FF, skew 530.5 ps, in both rates | `port-final-5`, `top-final-1` (`make check-clock-tree`) |
| lane clock insertion and skew | 350 ps and 80 ps | read flat on the routed levels from each lane pin: 212.0 to 247.6 ps at SS, skew at most 17.5 ps; 132.0 to 152.6 ps at FF, skew at most 11.8 ps | `top-final-1` (`make check-clock-tree`) |
| partition starting utilization | 54% | 52.5% at the floorplan, 67% after routing | `port-final-5` |
| top channels | at most 12 um | widest 10.04 um; the floorplan check passes on both routed levels | `top-place-14`, `top-final-1` |
| SLVT share | at most 32% of cells | 3.1% (partition, final), 2.2% (top, final: 1,981 of 91,719), 2.6% over the unit | `make check-slvt` on `port-final-5` and `top-final-1` |
| static IR drop per rail (2.0% top, 1.0% partition) | 3% | partition passes signoff's 1% (2.5% before the FIFO straps); top VDD 5.74%, VSS not in one piece | `port-final-5`, `top-final-1` |
| rate switch, both ways, traffic held | no pulse under 470 ps, no cell lost or reordered | routed top with SDF: shortest low phase 350.1 ps at SS and 357.5 ps at FF, steady state and switch alike; traffic on RTL only (bench `rateswitch`) | `top-final-1` (`make switch`) |
| glitch-free switch | both gates never open together | proven with metastable synchronizer stages (`make formal`), when software changes RATE only after CLKSTAT shows the last selection | `make formal` at 1884b19 |
| scan shift through every chain | load and unload match | both partition chains and the top's 20 chains pass on the routed netlists | `port-final-5`, `top-final-1` (`make scan-shift-top SCAN_STAGE=6_final`) |
| four-state reset, no unknown control output | none unknown | passes on the synthesized and the routed netlists (scan outputs not judged) | `top-final-1` (`make xprop SCAN_STAGE=6_final`) |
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
- The top's first routed pass to GDS with a whole `signoff run` and every
  check of our own on the routed levels (`top-final-1`): scan shift through
  all chains, the four-state reset run, the lane trees, SLVT share and the
  floorplan check pass there.

Open (each row in `signoff/pending` where it is a signoff item or one of the
project's own checks):

- The top's whole `signoff run` fails (`top-final-1`): slack, electrical
  (no repair after global route), ir, lvs and drc from the router's 1,058
  violations, grid (a 3.9 um row piece without ground, now removed by the
  grid step but not yet routed), crossings and rtl. The crossings entries
  for the clock mux's enables did not match the netlist's register names,
  and with that mended the check passes on the same netlist; the rtl
  check's 84 registers come from synthesis naming merged memory ports, now
  mended in synthesis but not yet laid out.
- The top's detailed route: 1,058 violations after 11 iterations
  (`top-route-3`), 798 in one east-west corridor of the south strip below
  bank 4, where 3,104 nets cross 20 x 30 um and placement is densest (55%).
  The next floorplan must spread that placement east or lift east-west
  traffic to M6.
- The route ECO stage (`flow/lib/route_eco.tcl`) is tried on the partition
  only; the top skips repair on the global routes (over 45 minutes for two
  thirds of the nets), so slew, load, setup and hold stay as routed.
- The partition's own core tree is 57 ps longer and 31 ps wider than the
  plan's 100 ps and 20 ps, which the top's part must make up.
- `make signoff` from a clean checkout has not been timed.
- The top's core tree, read flat on the routed levels, puts the partitions'
  registers 554 to 805 ps after the mux at SS in the order of the chain
  under them, and the top's own 690 to 1,102 ps; balanced on placement
  estimates, it does not hold on the routed wires, and its buffer chains
  shorten the low phase to 350 ps. It needs a tree balanced on routed
  clock nets, with fewer stages.
- Hold at the top: -259.9 ps at FF in every mode on the routed top, mostly
  scan links between registers on far apart taps of the core tree, and the
  flow's hold repair last ran on placement estimates after the tree. In
  `shift` the register and lane trees share little path with the core tree,
  so cross-tree paths miss hold by 356.7 ps at SS (555.4 ps read flat); the
  top has no shift hold repair, which needed 8,106 buffers in an earlier
  pass that could not all be legalized.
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
