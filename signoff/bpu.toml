include = "signoff/bpu.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow/results/asap7/bpu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bpu/base/6_final.odb"
gds = "build/flow/results/asap7/bpu/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]


[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after placement"
