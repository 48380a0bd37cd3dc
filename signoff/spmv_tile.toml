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

# scan capture runs on the 5 ns test clock, like shift
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# the streams and the ring keep their functional budgets in the test modes
[[timing.port]]
name = ["wt_valid", "wt_ready", "wt_data*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["vec_valid", "vec_ready", "vec_data*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["sum_valid", "sum_ready", "sum_data*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data*", "ring_out_valid", "ring_out_data*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports: 40% of the clock in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
