# Nabarlek-RAU

Nabarlek-RAU is the hairpin reassembly and ordering unit of a fabric interface
chip's egress pipe, on ASAP7. It takes 128-bit words from eight fabric lanes
and 256-bit words from the hairpin stream, checks each 256-byte cell (CRC-32,
header SEC-DED), buffers it in ten SRAM banks and releases every source
context's cells in sequence order on one 512-bit egress port at the 1.0625 GHz
core clock (750 MHz in the low-rate variant). It is built as eight hardened
port partitions (`rau_port`, `u_port0` to `u_port7`) under a top level
(`rau_top`) with 50 SRAM macros, in three modes (`high`, `low`, `shift`).

![rau_top after global route](runs/rau_top_grt18.png)

The top after global route and its balance and shift steps (run
`top-bal-15`, commit 3bf59e0, 983.9 x 196.3 um): the eight partitions
along the north edge, each bank pair under its partition, the hairpin
pairs beside B1 and B6, the slot stacks and window macros in the centre
columns, and the release engine, egress and hairpin in the centre of the
64 um south strip. The gaps between the bank row's macros hold the bank
control, write holding registers and hold buffers of their column. The
placer's density is capped over the two areas where the first routed
pass left its detailed-route violations (x 275 to 325 um and 525 to
585 um).

![rau_port after routing](runs/rau_port_final13.png)

The partition after routing (run `port-final-13`), 111.1 x 34.1 um, with its
three FIFO register files in the middle row.

## Status

The design is **not signed off** as a whole. `runs/` holds each run's record
and `runs/table.csv` the table of runs. The figures come from these runs:

- The partition's from commit 961f302's RTL, which carries the repair of
  the partition's event counts, rebuilt on a new machine at 3bf59e0
  (`port-final-14`, runs/rau_pass11.rst, the same final report as
  `port-final-13`): its whole `signoff run --record` ends in **SIGNOFF
  PASS** on the routed, extracted database and its GDS (figures in
  `runs/signoff.csv`).
- The top's RTL was repaired after its seventh pass: the hairpin writer's
  bank choice, the class of a hairpin cell cut short by `hp_sop` and the
  power-up decision (commit 7de78c2). The repaired top has been laid out
  through global route and its balance and shift steps only, on a new
  machine from an empty build folder (flow at 3bf59e0,
  runs/rau_pass11.rst): placement +0.4 ps (`top-place-24`), the tree
  step +0.4 ps after its repair (`top-cts-18`), global route without
  overflow after 14 extra iterations (`top-grt-18`), setup -65.7 ps at
  SS and hold +5.6 ps at FF after the balance (`top-bal-15`). Its first
  detailed route stage ended with 9,057 violations (`top-route-11`, flow
  at b44ed24, the same as 3bf59e0's), setup -102.3 ps at SS and hold
  -27.2 ps at FF on its extraction; the hold edit padded 1,713 endpoints,
  most of them egress lane registers whose clock comes 156 ps after the
  launching bank registers' (`top-hold-2`). The route continuation was
  stopped twice by pin access errors on scan enable pins and was stopped
  by hand in its third round, so the repaired top has no routed database
  yet, and every routed figure of the top below is of the seventh pass's
  RTL. The tenth pass (runs/rau_pass10.rst, flow at 109da64) reached the
  balance stage at -75.1 ps and is superseded.
- The top's routed figures come from its seventh pass
  (runs/rau_top_pass7.rst), built from the RTL freeze candidate 2c98592
  by the flow at commit b5a79f5 in a build folder of its own. Its global
  route ended without overflow (`top-grt-16`). The detailed route ran in
  two stages with the hold ECO's edit between them (`top-route-9`,
  `top-hold-1`, `top-route-10`) and left 4,013 violations, 1,435 of them
  in one spot just above bank 2's upper macro whose cause is not yet
  found. The route ECO (`top-eco-4`, 421 threshold-voltage swaps) and the
  finish (`top-final-5`) followed. Sign-off's timing reports on
  `top-final-5` give setup -1.6 ps at SS in `high` on one clock gating
  check and positive hold at every corner (+6.7 ps at FF); its lvs finds
  180 shorts and no open. Sign-off ran in groups (`--only`, each with its
  own `--out`) and without `--record`, so `runs/signoff.csv` still holds
  no routed figures of the top.
- The sixth pass (runs/rau_top_pass6.rst, `top-route-8` to `top-final-4`,
  flow at 0e0e4a6) is superseded; its first route ECO dropped the wires
  of the 1,147 nets that its swaps touched, which the mended ECO
  (commit 9a7a62c) no longer does.
- The fifth pass (runs/rau_top_pass5.rst, `top-route-6` to `top-final-2`,
  flow at 8a95dc9 with 9244fd9's RTL) and the first routed pass
  (`top-final-1`, runs/rau_top_final.rst) are superseded. The second to
  fourth passes (runs/rau_top_pass2.rst to runs/rau_top_pass4.rst) have
  no routed database of their own.

The RTL freeze candidate is commit 2c98592, which adds the clock switch's
rate guard to 9244fd9. Die 983.9 x 196.3 um and core 982.9 x 195.2 um at
the top, 111.1 x 34.1 um for the partition, whose starting utilization
is 52.5% (its floorplan, unchanged since `port-final-5`). The seventh
pass carries the grid's memory halo at 0.9 um, which puts back the ground
rail's vias above the bank row, and keeps the channels inside the bank
pairs for the macros' pins (at most 30% of cells in global placement).

![rau_top after the seventh pass's route and finish](runs/rau_top_route10.png)

The top after the seventh pass's detailed route and finish
(`top-final-5`).

## Targets

| target (specification) | limit | measured | run |
|---|---|---|---|
| egress throughput, sustained workload | at least 1000 words per 1000 cycles | 1000 | signoff bench, `port-final-14` (runs/signoff.csv) |
| cell latency, no contention, `high` | at most 32 core cycles | 29 | signoff bench, `port-final-14` |
| setup at SS with OCV, `rau_port`, `high` / `low` / `shift` | slack at least 0 | +113.3 / +258.5 / +2,867.9 ps in sign-off's timing of the extracted final database | `port-final-13` (runs/rau_pass9.rst) |
| setup at SS with OCV, `rau_top`, `high` / `low` / `shift` | slack at least 0, 5% aim after placement | +0.4 ps placed in `high` on the repaired RTL (`top-place-24`, -65.7 ps after the global route's balance, `top-bal-15`); seventh pass routed and extracted: -97.6 ps before the route ECO, -18.9 ps after it on its own extraction (421 threshold-voltage swaps, every wire kept); sign-off's timing reports on the final database: **-1.6** / +105.2 / +444.6 ps | `top-place-24`, `top-bal-15` (runs/rau_pass11.rst); `top-eco-4`, `top-final-5` (runs/rau_top_pass7.rst) |
| hold at FF | slack at least 0 | partition +9.9 ps in every mode (sign-off, final, `port-final-13`); top +6.7 ps at FF in `high` and `low` (+20.2 at TT, +29.2 at SS) in sign-off's timing reports on the final database | `port-final-13`, `top-final-5` |
| flat timing across the hierarchy, SS and FF, all modes | slack at least 0 | `high` setup **-123.4 ps** at SS on 30 endpoints, top registers into the partitions' inputs (-1.6 ps in the same check read hierarchically); hold +1.6 ps at FF; every other mode and clock passes | `top-final-5` (`make check-flat-timing`) |
| core clock insertion and skew, both rates | 600 ps and 100 ps from the mux | read flat on the routed levels from the mux: **536.5 to 681.0 ps** at SS, skew **144.5 ps**; 380.9 to 507.3 ps at FF, skew 126.4 ps; partition pin to register 107.5 to 159.1 ps at SS, skew 51.6 ps | `top-final-5` (`make check-clock-tree`), `port-final-13` |
| lane clock insertion and skew | 350 ps and 80 ps | read flat on the routed levels from each lane pin: 212.4 to 246.8 ps at SS, skew at most 21.5 ps; 129.6 to 146.8 ps at FF, skew at most 13.9 ps | `top-final-5` (`make check-clock-tree`) |
| partition starting utilization | 54% | 52.5% at the floorplan, 67% after routing | `port-final-5` |
| top channels | at most 12 um | widest 10.04 um; the floorplan check passes on both routed levels | `top-place-14`, `top-final-1` |
| SLVT share | at most 32% of cells | 3.1% (partition, final), 4.0% (top, final: 3,785 of 94,593), 3.5% over the unit | `make check-slvt` on `port-final-9` and `top-final-5` |
| static IR drop per rail (2.0% top, 1.0% partition) | 3% | partition 0.73% (`port-final-13`); top VDD 1.30% and VSS 1.46% in sign-off's ir on the final database, with the memory grid's halo at 0.9 um (sixth pass VSS 2.56%); VSS 2.10% with the partition's | `port-final-13`, `top-final-5` |
| rate switch, both ways, traffic held | no pulse under 470 ps, no cell lost or reordered | routed top with SDF: shortest low phase **421.3 ps** at SS and **407.2 ps** at FF, steady state and switch alike; traffic on RTL only (bench `rateswitch`) | `top-final-5` (`make switch`) |
| glitch-free switch | both gates never open together | proven with metastable synchronizer stages, reset synchronizers whose release may land on either edge, and RATE free to change at any time (`make formal`, task anyselect), since the switch takes RATE only once CLKSTAT shows the selection before it; without that guard the proof fails (`make formal-bad`); core and register resets may overlap after power-up, and the detect task proves that only a long overlap brings the power-up reset back (with an 8-edge detector) | `make formal` at 9c79da2 |
| scan shift through every chain | load and unload match | both partition chains and the top's 20 chains pass on the routed netlists | `port-final-13`, `top-final-5` (`make scan-shift-top SCAN_STAGE=6_final`) |
| four-state reset, no unknown control output | none unknown | passes on the synthesized and the routed netlists (scan outputs not judged) | `top-final-3` (`make xprop SCAN_STAGE=6_final`) |
| synthesized cells, `rau_port` | at most 60,000 (1.5 x 40,000) | 10,725 | `port-final-13` |
| synthesized cells, `rau_top` own | at most 48,000 (1.5 x 32,000) | **64,502** in sign-off's size check (69,457 in synthesis's own count) | RTL freeze candidate 2c98592 (sign-off size, this pass) |
| coverage, lines and branches | 90% | top 99.6% and 98.9% by its own bench alone in sign-off's coverage check on 7de78c2's RTL; partition 100% and 100% | `signoff run --only ...,coverage` on the top; runs/coverage.rst at fe52add |
| mutants, `rau_top` (all / control) | 26 of 30, 14 of 20 | sign-off's mutant check passes on 7de78c2's RTL (the main bench alone 73.3% and 75.0%); survivors 21 and 22, equivalent in use (runs/mutants.rst at 874331c) | `signoff run --only ...,mutants` on the top |
| mutants, `rau_port` (all / control) | 26 of 30, 14 of 20 | sign-off's mutant check passes (the main bench alone 86.7% and 75.0%); survivor 4 is equivalent in use | `port-final-14` (`signoff run --record`) |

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
- The seventh pass's routed top (`top-final-5`, RTL freeze candidate):
  hold met at every corner in sign-off's timing reports (+6.7 ps at FF),
  the hold ECO's edit running between the two detailed route stages;
  sign-off's lvs finds no open; grid, placement and macros pass; the lane
  trees and SLVT share (4.0% at the top) pass our own checks; the static
  drop passes on both rails (VSS 1.46%, 2.56% in the sixth pass), now
  that the ground rail above the bank row has its vias.
- The route ECO keeps every detailed wire and stops on any signal net
  without one; the detailed route is split into two stages that each end
  within a session, and the continuation reruns after a pin access stop.
- Overlapping core and register resets (commit 7de78c2): a power-up is
  taken only once both resets have been seen low on 72 consecutive
  `cclk_a` edges, in one register on `cclk_a` from which every reset of
  the switch and of RATE comes, so overlaps under 65 ns keep the rate and
  no runt of the two resets reaches those clears. The `low` run's cases
  `reset_overlap_core_first` and `reset_overlap_register_first` (1, 5, 10
  and 20 ns in both orders) failed before the repair and pass after it,
  and `power_up_from_low_rate` passes on both. The switch proof gains the
  detect task (no overlap shorter than the detector brings the power-up
  back; a long one always does), and its reset synchronizers now take
  either value on a release near a clock edge; the OR of the two resets
  fails the detect task (`make formal-bad`).

Open (each row in `signoff/pending` where it is a signoff item or one of the
project's own checks):

- Sign-off on the seventh pass's routed top (`top-final-5`,
  runs/rau_top_pass7.rst), run in groups with `--only` and without
  `--record`: setup -1.6 ps at SS in `high` on one clock gating check
  (low +105.2 ps, shift +444.6 ps at SS), 697 pins over the slew limit at
  SS, lvs with 180 shorts (one of them VDD to VSS), drc with 350
  markers in 11 rules on the 396 windows it drew, where the router left
  its violations. The timing group's verdict and the routing check
  (alone in a 21 GB group) had not finished at landing; the function
  and logic checks were not run on this pass, and no whole run was
  made.
- Detailed route: 4,013 violations after the continuation
  (`top-route-10`), 1,435 of them in the rows just above bank 2's upper
  macro and 1,029 at the bank 4 pair. The spot above bank 2 was read in
  scratch sessions (peaks every 4 um, 427 nets in a 24 x 5 um box at 27%
  cell density, guides no fuller than above banks 3 and 8) and its
  cause is not yet found. The continuation stopped twice on a pin
  without access (DRT-1231) on egress registers and ran three rounds.
  On the repaired top the first stage left 9,057 (`top-route-11`), 229 of
  them above bank 2, since the placement cap moved that spot's load away,
  and most in the south strip under banks 2 to 4; its continuation
  stopped twice on scan enable pins without access (three pins) and
  left 11,229 after its iteration 1, where the seventh pass's left 6,544,
  since the hold edit changed 3,309 nets against 793. The egress lane
  registers' clock arrives up to 156 ps after the bank read registers'
  on the first route, 138.6 ps of it on one step of the core tree whose
  net (from `core_clk_trunk_3_10`) carries 2.5 kOhm to that column buffer
  in its extraction; why the balance step on the global routes did not
  see it is not yet read (runs/rau_pass11.rst).
- Slew: on the seventh pass's routed top the worst misses were the scan
  inputs, which the port drove straight to a chain's first flop up to
  712 um away (5.4 ns at SS), and the scan enable tree's upper levels.
  The repaired top's layout (runs/rau_pass11.rst) gives each scan input
  a port buffer and repeaters (20 port buffers, 115 repeaters), its
  balance stage leaves 12 nets over the limit on the global routes, and
  the hold edit between the route stages repairs the nets over the
  limit on the first route's extraction; its routed slew is not yet
  measured.
- The top's core tree, read flat on the routed levels: 536.5 to 681.0 ps
  from the mux at SS, skew 144.5 ps (sixth pass 572.5 to 706.6, skew
  134.1). The latest sinks are the partitions' registers, whose pins the
  trunk reaches last. The plan's double-width trunk has no legal width
  on M6, whose width table allows 0.032 um and then 0.16 um.
- The partition's own core tree takes 105.5 to 159.4 ps at SS against
  the plan's 100 ps and 20 ps. Trials (runs/rau_port_tree.rst, not
  adopted) took the latest sink to 144.4 ps only with a root whose rails
  are fed from one side (static drop 1.36%, limit 1%); a strap at the
  FIFO macro row's ends is the next step.
- Flat timing on the routed levels: `high` setup -123.4 ps at SS on 30
  endpoints, top registers into the partitions' inputs, against -1.6 ps
  read hierarchically; hold +1.6 ps at FF flat (+6.7 ps hierarchically).
- The rate switch with SDF on the routed top: shortest low phase 421.3 ps
  at SS and 407.2 ps at FF against 470 ps, in steady state as across the
  switch, so the core tree's duty-cycle distortion sets it.
- `make signoff` from a clean checkout has not been run or timed. From a
  kept build folder the seventh pass's two route stages to GDS took
  about 5 h (2 h 25 min, the hold edit, 1 h 24 min for the continuation's
  last round after two stopped ones, and 38 minutes to GDS); from an
  empty one the chain to the detailed route took 2 h 50 min on the
  repaired top (runs/rau_pass11.rst), whose first route stage then took
  2 h 49 min, its extraction and hold edit 31 minutes, and each
  continuation round that ends about 1.5 h or more.
- The top's own cell count is 64,502 in sign-off's size check, against 48,000.
- The main bench alone stays under the mutant bars that bind at a release
  (73.3% and 75.0% at the top on 7de78c2's RTL); the directed bench carries the difference.
- The power-up decision's proof (`make formal`, task detect) runs with a
  detector of 8 `cclk_a` edges and a fixed `cclk_a` period, not the unit's
  72 edges, since the proof at 72 had not ended after 40 minutes; the
  72-edge figure rests on the testbench's cases and on the count in the
  interface's Resets section. The bound of 13 core cycles on `hp_ready`
  after a power-up, and the lanes' bound of 12 `lclkP` edges after a
  power-up, are counted from the RTL, not simulated.
- The hairpin's sustained rate: the repaired writer takes the hairpin in full
  up to 0.64 words a core cycle (32% of the egress rate) while the lanes bring
  45% of the egress rate, and up to 0.72 (36%) with the lanes idle, against
  the half of the egress rate that the two hairpin banks could carry (run
  `hairpin_rate` and rate sweeps of its load, runs/rau_pass9.rst). The
  integration notes state 0.64 and 0.72 as the rates that the ingress pipe
  must keep to. The hairpin-heavy case gives 575 words per 1000 cycles and
  one context spread over all sources 642. Two grants in a row from one bank
  are 11 cycles apart, not the 8 that a half-rate drain implies
  (verification plan, Figures).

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
