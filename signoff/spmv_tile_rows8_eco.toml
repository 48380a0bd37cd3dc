include = ["signoff/spmv_tile_rows8.limits.toml", "signoff/spmv_tile.common.toml"]
design = "$build/eco/design.json"

# the level's build folder, as make's BUILD
[vars]
build = "build/spmv_tile_rows8"

# the patched copy's synthesis, and the database that the ECO wrote from the frozen one
[files]
synth = "$build/eco/synth/results/asap7/spmv_tile/base/1_2_yosys.v"
odb = "$build/eco/flow/results/asap7/spmv_tile/base/6_final.odb"
gds = "$build/eco/flow/results/asap7/spmv_tile/base/6_final.gds"

[frozen]
start = "$build/flow/results/asap7/spmv_tile/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# exceptions are set from the frozen check of the first ECO build, with names as it prints them,
# each added to the reason. Expected:
#   "*u_job_counter.*"    clock_tree, eight new count flops on clk
#   "*u_job_count_sync.*" clock_tree, sixteen synchronizer and eight agreement flops on ring_clk
#   gates of the ring read mux and the job end that the new mapping replaces, placement
except = []

# placeholders at twice the estimate of 140 cells and 200 nets, until the specification sets them
[[goal]]
figure = "cells_added"
max = 280

[[goal]]
figure = "nets_rerouted"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

# completed-job count
[[crossing]]
scheme = "synchroniser"
from = ["*u_job_counter.*"]
to = ["*u_job_count_sync.*"]
reason = "the Gray count of ended jobs changes one bit at a time, at most once in six ring_clk periods, into two-flop synchronisers on ring_clk; an agreement register takes their output only when two successive samples agree, which covers the bits that a core reset clears at once"
