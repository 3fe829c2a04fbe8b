include = "signoff/rau_top.limits.toml"
design = "design.json"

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
sdc = ["constraints/rau_top.sdc"]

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database, so the synthesized netlist has neither"

[power.macro_mw]
fakeram_256x128 = 1.5
fakeram_256x64 = 1.0
fakeregfile_64x64 = 0.6
