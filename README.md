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

![rau_top after the tree step with the detector's mend](runs/rau_top_cts20.png)

The top after the tree step of the detector's mend (`top-cts-20`,
commit 34a6ecf), not yet routed.

![rau_port after routing](runs/rau_port_final13.png)

The partition after routing (run `port-final-13`), 111.1 x 34.1 um, with its
three FIFO register files in the middle row.

## Status

The design is **not signed off** as a whole. `runs/` holds each run's record
and `runs/table.csv` the table of runs. The figures come from these runs:

- The power-up detector's mend (runs/rau_pass12.rst): since commit
  2281aa7 the detector's flops take their clock through a test mux of
  their own (`tclk` in test mode); since 45b21ad and 34a6ecf they sit on
  a hand-built tree of their own and on scan chain 19 behind a lockup
  latch, and the switch's root registers stand beside the clock pins.
  The top was laid out with this RTL and flow (34a6ecf) through
  placement (`top-place-26`), the tree step (`top-cts-20`) and global route (`top-grt-19`, no overflow; its balance step `top-bal-16` was still running when this state was committed and wrote no database). **No detailed route or finished layout of it
  exists yet**: the last finished layout of the top is still
  `top-final-7` (RTL 7de78c2, flow 8f85e04), and every routed figure
  below is of that layout unless a row names a run of this pass.

- The partition's from commit 961f302's RTL, which carries the repair of
  the partition's event counts, rebuilt on a new machine at 3bf59e0
  (`port-final-14`, runs/rau_pass11.rst, the same final report as
  `port-final-13`): its whole `signoff run --record` ends in **SIGNOFF
  PASS** on the routed, extracted database and its GDS (figures in
  `runs/signoff.csv`).
- The top's figures come from the repaired RTL (the hairpin writer's
  bank choice, the class of a hairpin cell cut short by `hp_sop` and the
  power-up decision, commit 7de78c2), laid out on a new machine from an
  empty build folder (runs/rau_pass11.rst): placement `top-place-24`,
  tree `top-cts-18`, global route `top-grt-18` without overflow, the
  balance step `top-bal-15` (setup -65.7 ps at SS), the first detailed
  route stage `top-route-11` (flow at b44ed24), then, with the flow at
  8f85e04, the hold edit without its slew repair `top-hold-3`, the route
  continuation `top-route-13` (8,068 violations left), the route ECO
  `top-eco-6` (285 threshold-voltage swaps) and the finish and GDS
  `top-final-7`. Setup misses by 35.7 ps at SS on one clock gating
  check; hold at FF is +1.5 ps. The shift constraints were rewritten
  after that layout (commit b82af71) with the same paths cut, so that
  sign-off's shift sessions end; `make` at b82af71 or later redoes the
  top from its shift step after global route, which was not run again.
  A whole `signoff run --record` on `top-final-7` (from b82af71) was
  still in its lvs and routing checks at landing, so it printed no verdict and `runs/signoff.csv` holds no
  routed figures of the top; the figures below from sign-off are the
  items that it had printed (runs/rau_pass11.rst).
- The first layout of the repaired RTL to GDS (`top-route-12` to
  `top-final-6`, runs/rau_pass11.rst) is superseded: the hold edit's
  slew repair there cost setup (-331.3 ps at SS after the route ECO).
  The seventh pass (runs/rau_top_pass7.rst, `top-route-9` to
  `top-final-5`, RTL freeze candidate 2c98592) and the tenth pass
  (runs/rau_pass10.rst) are superseded too.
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
is 52.5% (its floorplan, unchanged since `port-final-5`). The top
carries the grid's memory halo at 0.9 um, which puts back the ground
rail's vias above the bank row, and keeps the channels inside the bank
pairs for the macros' pins (at most 30% of cells in global placement).

![rau_top after the route and finish of the repaired top](runs/rau_top_final7.png)

The repaired top after its detailed route, route ECO and finish
(`top-final-7`, `make picture`).

## Targets

| target (specification) | limit | measured | run |
|---|---|---|---|
| egress throughput, sustained workload | at least 1000 words per 1000 cycles | 1000 | signoff bench, `port-final-14` (runs/signoff.csv) |
| cell latency, no contention, `high` | at most 32 core cycles | 29 | signoff bench, `port-final-14` |
| setup at SS with OCV, `rau_port`, `high` / `low` / `shift` | slack at least 0 | +113.3 / +258.5 / +2,867.9 ps in sign-off's timing of the extracted final database | `port-final-13` (runs/rau_pass9.rst) |
| setup at SS with OCV, `rau_top`, `high` / `low` / `shift` | slack at least 0, 5% aim after placement | +0.4 ps placed in `high` (`top-place-24`), -65.7 ps after the global route's balance (`top-bal-15`); routed and extracted: -101.5 ps before the route ECO, **-35.7 ps** after it (285 threshold-voltage swaps, every wire kept) on one clock gating check, the same in the flow's final report; `low` +277.0 ps and `shift` +277.7 ps at SS in the flat read; with the detector's mend (not routed): +1.1 ps placed (`top-place-26`), +0.4 ps after the tree step (`top-cts-20`), no overflow after global route (`top-grt-19`); the balance step after it had not ended at landing | `top-place-24`, `top-bal-15`, `top-eco-6`, `top-final-7` (runs/rau_pass11.rst); `top-place-26`, `top-cts-20`, `top-grt-19` (runs/rau_pass12.rst) |
| hold at FF | slack at least 0 | partition +9.9 ps in every mode (sign-off, final, `port-final-13`); top +1.5 ps at FF in `high` (+18.1 ps at SS) in the flow's final report | `port-final-13`, `top-final-7` |
| flat timing across the hierarchy, SS and FF, all modes | slack at least 0 | `high` setup **-90.3 ps** at SS on 25 endpoints (-35.7 ps hierarchically); hold **-4.8 ps** at FF on 5 endpoints in `high`, `low` and `shift` (+1.5 ps, on tclk +3.1 ps, hierarchically); `low` and `shift` setup pass | `top-final-7` (`make check-flat-timing`) |
| core clock insertion and skew, both rates | 600 ps and 100 ps from the mux | read flat on the routed levels from the mux: **565.9 to 709.2 ps** at SS, skew **143.3 ps**; 400.2 to 521.3 ps at FF, skew 121.1 ps; partition pin to register 107.5 to 159.1 ps at SS, skew 51.6 ps | `top-final-7` (`make check-clock-tree`), `port-final-13` |
| lane clock insertion and skew | 350 ps and 80 ps | read flat on the routed levels from each lane pin: 219.2 to 249.4 ps at SS, skew at most 24.4 ps; 133.1 to 148.4 ps at FF, skew at most 10.4 ps | `top-final-7` (`make check-clock-tree`) |
| partition starting utilization | 54% | 52.5% at the floorplan, 67% after routing | `port-final-5` |
| top channels | at most 12 um | widest 10.02 um; the floorplan check passes on both routed levels | `top-final-7` (`make check-floorplan-stage`) |
| SLVT share | at most 32% of cells | 3.1% (partition, final: 380 of 12,168), 3.6% (top, final: 3,449 of 95,448), 3.4% over the unit | `make check-slvt` on `port-final-14` and `top-final-7` |
| static IR drop per rail (2.0% top, 1.0% partition) | 3% | partition 0.73% (`port-final-13`); top: sign-off's ir passes on both rails on `top-final-7` (figures in its report, not copied here) | `port-final-13`, `top-final-7` |
| rate switch, both ways, traffic held | no pulse under 470 ps, no cell lost or reordered | routed top with SDF and its power-up detector: shortest low phase **409.4 ps** at SS and **405.2 ps** at FF, steady state and switch alike; traffic on RTL only (bench `rateswitch`) | `top-final-7` (`make switch`) |
| glitch-free switch | both gates never open together | proven with metastable synchronizer stages, reset synchronizers whose release may land on either edge, and RATE free to change at any time (`make formal`, task anyselect), since the switch takes RATE only once CLKSTAT shows the selection before it; without that guard the proof fails (`make formal-bad`); core and register resets may overlap after power-up, and the detect task proves that only a long overlap brings the power-up reset back (with an 8-edge detector) | `make formal` at 9c79da2 |
| scan shift through every chain | load and unload match | both partition chains and the top's 20 chains load and unload without an error on the routed netlists; the top's check **fails** on 73 flops outside scan (the power-up detector's); with the mend it passes on the placed netlist (all 20 chains, 24,304 scan flops, chain 19 through one lockup latch), not yet on a routed one | `port-final-13`, `top-final-7` (`make scan-shift-top SCAN_STAGE=6_final`); `top-place-26` (`SCAN_STAGE=3_place`) |
| four-state reset, no unknown control output | none unknown | passes on the synthesized and the routed netlists (scan outputs not judged) | `top-final-7` (`make xprop SCAN_STAGE=6_final`) |
| synthesized cells, `rau_port` | at most 60,000 (1.5 x 40,000) | 10,725 | `port-final-13` |
| synthesized cells, `rau_top` own | at most 48,000 (1.5 x 32,000) | **64,790** in sign-off's size check | repaired RTL 7de78c2 (sign-off size in the whole run on `top-final-7`) |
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
- The repaired top's routed database (`top-final-7`): setup at SS
  misses on one endpoint only and hold at FF passes (+1.5 ps) in the
  flow's final report; the lane trees, SLVT share (3.6% at the top), the
  floorplan check and the four-state run pass our own checks; `low` and
  `shift` meet setup in the flat read.
  In its whole sign-off run, lock, design, structure, equiv, bench,
  coverage, placement, gatesim, power, grid, rtl, parasitics,
  corners, mutants, ir and macros pass, and every timing session ends within 34 minutes.
- Sign-off's `shift` sessions on the top: the shift constraints name
  their cut paths from tclk's registers and ports instead of from the
  clock (commit b82af71), and leave the same endpoints timed with the
  same slacks on `top-final-6`.
- The route ECO keeps every detailed wire and stops on any signal net
  without one; the detailed route is split into two stages that each end
  within a session, and the continuation reruns after a pin access stop.
- Overlapping core and register resets (commit 7de78c2): a power-up is
  taken only once both resets have been seen low on 72 consecutive
  `cclk_a` edges (`tclk` edges in test mode, through the detector's own
  test mux since 2281aa7; the `resets` run's
  `power_up_detector_on_test_clock` case fails without it), in one
  register on that clock from which every reset of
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

- Sign-off on the repaired top (`top-final-7`, runs/rau_pass11.rst):
  the whole run had not ended at landing (lvs and routing not printed).
  Open: size; drc (14 of 17 items fail, 238 M4 bends the most, where
  the router left its violations); slack (setup -35.7 ps at SS in
  `high` on one endpoint; pulse width -113.4 ps at SS on 81 clock pins
  of the power-up detector and the switch's synchronizers, which see
  587 ps of clock slew on the cclk_a root buffer's net, the same as on
  `top-final-6`; on this pass's tree step and global route the
  detector's flops sit on their own tree and the switch's root
  registers beside the clock pins, and `make pulse-width-top` reads at most 55.1 ps of clock slew at SS on those pins after the tree step, on the placement estimate, where the kit asks for about the slew itself as pulse width (OpenROAD's own pulse width check leaves out the kit's conditional arcs, which these flops carry), but sign-off has not
  judged a routed database of it); electrical (840 pins over the slew limit at SS, the
  scan enable tree's upper levels worst at 0.788 ns; `cclk_b` meets
  logic with no port buffer). Crossings failed in the whole run on
  1,385 shift-mode port crossings that the new shift constraints made
  visible; with them listed (commit 50151c2) `--only crossings` passes.
- Setup: one clock gating check misses by 35.7 ps at SS (the enable of
  `core_clk_enable_55`'s gate, from the release engine's `e_op`), where
  the gate's clock arrives 201 ps before its launch register's and every
  gate on the path after that register is SLVT; read flat, 25 endpoints
  miss by up to 90.3 ps, and 5 miss hold by 4.8 ps at FF. A scripted
  ECO on the routed database for them was not written.
- Detailed route: 8,068 violations after the continuation
  (`top-route-13`, iterations 0 to 3), most of them in the south strip
  under banks 4 and 5 (x 500 to 600 um, y 0 to 100 um) and in the bank
  row at x 550 to 600 um. Two of the continuation's three rounds stopped
  in pin access (DRT-1231) on scan enable pins of flops that the edit
  did not touch, and each kept none of its iterations; the cause in the
  router is not known.
- The egress lane registers' clock arrives up to 156 ps after the bank
  read registers' on the first route, 138.6 ps of it on
  one step of the core tree whose net (from `core_clk_trunk_3_10`)
  carries 2.5 kOhm to that column buffer; why the balance step on the
  global routes did not see it is not yet read.
- Scan on a routed top: on `top-final-7` the top's 20 chains load and
  unload without an error, and the scan shift check fails on the 73
  flops of the power-up detector, which `cclk_a` clocked around the test
  muxes there. With the mend, the check passes on the placed netlist of
  `top-place-26` (24,304 scan flops of the top's own; chain 19 holds
  the register tree's 78 and the detector's 73 behind one lockup latch),
  not yet on a routed one.
- The top's core tree, read flat on the routed levels: 565.9 to 709.2 ps
  from the mux at SS, skew 143.3 ps. The latest sinks are the
  partitions' registers, whose pins the trunk reaches last. The plan's
  double-width trunk has no legal width on M6, whose width table allows
  0.032 um and then 0.16 um.
- The partition's own core tree takes 105.5 to 159.4 ps at SS against
  the plan's 100 ps and 20 ps. Trials (runs/rau_port_tree.rst, not
  adopted) took the latest sink to 144.4 ps only with a root whose rails
  are fed from one side (static drop 1.36%, limit 1%); a strap at the
  FIFO macro row's ends is the next step.
- Flat timing on the routed levels: `high` setup -90.3 ps at SS on 25
  endpoints (-35.7 ps hierarchically); hold -4.8 ps at FF on 5 endpoints
  in every mode (+1.5 ps hierarchically).
- The rate switch with SDF on the routed top with its power-up detector:
  shortest low phase 409.4 ps at SS and 405.2 ps at FF against 470 ps,
  in steady state as across the switch, so the core tree's duty-cycle
  distortion sets it.
- `make signoff` from a clean checkout has not been run or timed. On
  the repaired top (runs/rau_pass11.rst), from an empty build folder, the
  chain to the detailed route took 2 h 50 min, the first route stage
  2 h 49 min, its extraction and hold edit 10 minutes without the slew
  repair, the continuation's last round 1 h 6 min (after two rounds
  stopped in pin access), and fill, route ECO, finish and GDS about 40
  minutes.The own checks took about
  45 minutes; the whole sign-off run had not ended after 2 h.
- The top's own cell count is 64,790 in sign-off's size check, against 48,000.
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

## Scripts outside the build

No make target and no CI step runs these; they stay in the tree with the
commit at which they last ran:

- `flow/lib/route_hold_eco.tcl`, with `flow/lib/hold_eco_route.tcl` and
  `flow/lib/hold_eco_finish.tcl`: a hold ECO as a stage of its own on a
  routed database (delay cells at the endpoints under a margin, then
  detailed route rounds each in a session of its own). It ran on the
  partition's routed database at commit e34ec2e (`eco-hold-10`,
  runs/route_hold_eco.rst). The top pads hold between its two detailed
  route stages instead, with the same edit (`flow/lib/hold_eco_edit.tcl`).
- The slew repair inside that edit (`RAU_HOLD_ECO_SLEW = 1` in the top's
  configuration): it ran in `top-hold-2` (flow at b44ed24; the same
  scripts and setting as commit 0be7d00). The build sets it to 0, since
  its buffers cost setup once routed (runs/rau_pass11.rst).
- `flow/rau_top/root_buffer.tcl`: one buffer beside the `cclk_a` pin
  for the registers that hung on that clock ahead of the switch,
  among them the power-up detector's. It last ran at commit 8f85e04
  (`top-final-7`), whose extracted routes gave that buffer's net 587 ps
  of slew. Since commit 45b21ad the detector has a test mux and a tree
  of its own, the configuration leaves `RAU_ROOT_BUFFER` empty, and the
  tree step's balance no longer sources the script (runs/rau_pass12.rst).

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
| `make pulse-width-top STAGE=4_cts` | a report of minimum pulse width over every clock pin and of the clock slew at the switch's synchronizers and the power-up detector, on any stage of the top |
| `make signoff` | both levels to GDS, `signoff run` at both levels and the project's own checks |

`build/` holds every result. It can be a link to a folder elsewhere; `make`
rebuilds everything from the committed files.
