include = "signoff/spmv_tile.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/spmv_tile/base/1_2_yosys.v"
odb = "build/flow/results/asap7/spmv_tile/base/6_final.odb"
gds = "build/flow/results/asap7/spmv_tile/base/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]
