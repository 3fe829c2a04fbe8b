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

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database, so the synthesized netlist has neither"
