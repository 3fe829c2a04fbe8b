include = "signoff/rau_port.limits.toml"
design = "designs/rau_port.json"

[vars]
# The database to judge; a placed stage such as 3_place serves while the layout is unfinished.
stage = "6_final"

[files]
synth = "build/flow/rau_port/results/asap7/rau_port/base/1_2_yosys.v"
odb = "build/flow/rau_port/results/asap7/rau_port/base/$stage.odb"
gds = "build/flow/rau_port/results/asap7/rau_port/base/6_final.gds"

[[mode]]
name = "high"
sdc = ["constraints/rau_port.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/rau_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rau_port.sdc"]

# Boundary budgets of the partition: the top keeps 60% of the core period
# for its wire and repeaters, the lane inputs carry the fabric's 45% and
# 10% of top wire, and in shift the top's 4 ns and 1 ns of wire.
[[timing.port]]
name = ["ln_*", "lrst_n"]
modes = ["high", "low"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = ["crst_n", "bw_ready", "fr_*", "hd_*"]
modes = ["high", "low"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["bw_*", "arr_*", "ev_valid"]
modes = ["high", "low"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

# Netlist names: synthesis names each source register after the
# synchronizer input that it drives.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_sync_wptr_*.d", "u_fifo.u_sync_rptr_*.d"]
reason = "Gray-coded write and read pointers of the lane FIFO, one two-flop synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_events.u_sync_overflow_*.d", "u_events.u_sync_abort_*.d", "u_events.u_sync_corrected_*.d"]
reason = "Gray-coded lane event counters for overflow, aborted and corrected cells, one two-flop synchronizer a bit"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_fifo.lane_run"]
reason = "core reset and lane-running flag, each through a two-flop synchronizer, flush the FIFO on the other side"

# Boundary bits that the partition never drives or reads.
[[allow]]
what = "constant_output"
names = ["ev_valid[1]", "ev_valid[2]"]
reason = "duplicate and beyond-window cells are judged only at the top's arrival stage, so the partition holds those two event classes low"

[[allow]]
what = "unread_input"
names = ["ln_sb[6]", "ln_sb[7]", "ln_sb[8]", "ln_sb[9]"]
reason = "reserved sideband bits, which the lane format says are ignored"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's resets arrive synchronized from the top, whose test_mode holds them inactive while shifting, so the pin has no use inside"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database, so the synthesized netlist has neither"

# Directed bench for cases that the sustained runs reach too rarely: stale
# filter at full banks, lane error classes, every context at every class,
# lane FIFO overflow, words outside a cell, head copies after a core
# reset.
[[extra_bench]]
top = "rau_tb_directed"
files = ["rtl/top/*.sv", "sim/macros/*.v", "model/rau_model_pkg.sv", "tb/directed/rau_tb_directed_pkg.sv", "tb/directed/rau_tb_directed_lane.sv", "tb/directed/rau_tb_directed_hairpin.sv", "tb/directed/rau_tb_directed_egress.sv", "tb/directed/rau_tb_directed.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=filter", "+test=lanes", "+test=classes", "+test=overflow", "+test=stray_words", "+test=reset_copies"]
