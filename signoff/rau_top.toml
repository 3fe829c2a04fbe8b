include = ["signoff/rau_top.limits.toml", "signoff/rau_top.bumps.toml"]
design = "design.json"
# The top is large: every tool's time-out is four times the default.
patience = 4

[vars]
# The database to judge; a placed stage such as 3_place serves while the layout is unfinished.
stage = "6_final"

[files]
synth = "build/flow/rau_top/results/asap7/rau_top/base/1_2_yosys.v"
odb = "build/flow/rau_top/results/asap7/rau_top/base/$stage.odb"
gds = "build/flow/rau_top/results/asap7/rau_top/base/6_final.gds"

[[mode]]
name = "high"
sdc = ["constraints/rau_top.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/rau_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rau_top.sdc", "constraints/rau_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[macro]]
name = "rau_port"
lef = "build/flow/rau_port/views/rau_port.lef"
gds = "build/flow/rau_port/results/asap7/rau_port/base/6_final.gds"
lib = { slow = "build/flow/rau_port/views/rau_port_slow.lib", typical = "build/flow/rau_port/views/rau_port_typical.lib", fast = "build/flow/rau_port/views/rau_port_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["crst_n", "rrst_n", "lrst*_n"]
reason = "resets are asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_clocks.power_rst_n*"]
reason = "power-up reset: a cclk_a register set by a long overlap of crst_n and rrst_n, asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.core_ack"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_we", "u_regs.access_addr", "u_regs.access_wdata", "u_regs.core_rdata"]
reason = "address, data and read data are held while the request or acknowledge that qualifies them is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.enable_a*", "u_clocks.enable_b*"]
gated_by = ["u_clocks.select_q*"]
reason = "glitch-free mux: each source synchronizes the other source's enable, gated by the rate select, and the core domain synchronizes both enables for CLKSTAT"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.select_q*"]
gated_by = ["u_clocks.enable_a*", "u_clocks.enable_b*"]
reason = "glitch-free mux: the switch's select, a core register that takes RATE only while CLKSTAT shows its own selection, reaches each source's enable synchronizer, gated by the other source's enable"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "scan_en opens the mux's source clock gates; it settles before the first shift edge, and the test mux ignores their output while shifting"

[[crossing]]
scheme = "other"
from = ["fab*_data*", "fab*_sb*", "fab*_valid", "hp_data*", "hp_sop", "hp_valid", "eg_ready", "reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
reason = "functional and register port inputs while shifting: they reach only flops' D pins and the partitions' lane inputs, which scan_en high keeps from capturing, so the shift constraints cut these paths from the ports (constraints/rau_top_shift.sdc); the register request's own synchronizer is listed above for the functional modes"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
modes = ["high", "low"]
reason = "the lockup latch where scan chain 19 passes from the register tree to the power-up detector's flops: on rclk in the functional modes, it reaches only those flops' scan inputs, which scan_en low keeps from capturing; in shift both trees take tclk"

[[crossing]]
scheme = "other"
from = ["u_port*.*"]
reason = "partition outputs leave a flop on the partition's core clock pin, as its Liberty relates them"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database, so the synthesized netlist has neither"

[power.macro_mw]
fakeram_256x128 = 1.5
fakeram_256x64 = 1.0
fakeregfile_64x64 = 0.6

# Directed bench for cases that the sustained runs reach too rarely: stale
# filter at full banks, lane error classes, every context at every class,
# lane FIFO overflow, words outside a cell, drop counters held
# at their maximum, priority order while both lanes are taken, head
# copies after a core reset.
[[extra_bench]]
top = "rau_tb_directed"
files = ["sim/macros/*.v", "model/rau_model_pkg.sv", "tb/directed/rau_tb_directed_pkg.sv", "tb/directed/rau_tb_directed_lane.sv", "tb/directed/rau_tb_directed_hairpin.sv", "tb/directed/rau_tb_directed_egress.sv", "tb/directed/rau_tb_directed.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=filter", "+test=lanes", "+test=classes", "+test=overflow", "+test=stray_words", "+test=saturation", "+test=held_grant", "+test=reset_copies"]
