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

# release 1.3 hand-off views, as committed and as the ECO build wrote them
[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.lef"
built = "$build/eco/handoff/spmv_tile.lef"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.pins.csv"
built = "$build/eco/handoff/spmv_tile.pins.csv"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.func.sdc"
built = "$build/eco/handoff/spmv_tile.func.sdc"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.shift.sdc"
built = "$build/eco/handoff/spmv_tile.shift.sdc"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.bist.sdc"
built = "$build/eco/handoff/spmv_tile.bist.sdc"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.capture.sdc"
built = "$build/eco/handoff/spmv_tile.capture.sdc"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.func.slow.lib"
built = "$build/eco/handoff/spmv_tile.func.slow.lib"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.func.fast.lib"
built = "$build/eco/handoff/spmv_tile.func.fast.lib"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.shift.slow.lib"
built = "$build/eco/handoff/spmv_tile.shift.slow.lib"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.shift.fast.lib"
built = "$build/eco/handoff/spmv_tile.shift.fast.lib"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.bist.slow.lib"
built = "$build/eco/handoff/spmv_tile.bist.slow.lib"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.bist.fast.lib"
built = "$build/eco/handoff/spmv_tile.bist.fast.lib"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.capture.slow.lib"
built = "$build/eco/handoff/spmv_tile.capture.slow.lib"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.capture.fast.lib"
built = "$build/eco/handoff/spmv_tile.capture.fast.lib"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.func.slow.early.lib"
built = "$build/eco/handoff/spmv_tile.func.slow.early.lib"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.func.fast.early.lib"
built = "$build/eco/handoff/spmv_tile.func.fast.early.lib"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.shift.slow.early.lib"
built = "$build/eco/handoff/spmv_tile.shift.slow.early.lib"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.shift.fast.early.lib"
built = "$build/eco/handoff/spmv_tile.shift.fast.early.lib"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.bist.slow.early.lib"
built = "$build/eco/handoff/spmv_tile.bist.slow.early.lib"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.bist.fast.early.lib"
built = "$build/eco/handoff/spmv_tile.bist.fast.early.lib"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.capture.slow.early.lib"
built = "$build/eco/handoff/spmv_tile.capture.slow.early.lib"

[[rebuilt]]
committed = "views/eco/spmv_tile_rows8/spmv_tile.capture.fast.early.lib"
built = "$build/eco/handoff/spmv_tile.capture.fast.early.lib"

# power and drop at the corner where the targets hold
[power]
corner = "SS"

[frozen]
start = "$build/flow/results/asap7/spmv_tile/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the 40 new flops are new sinks of the clock tree: the count on leaves of clk, the
# synchronizers, previous samples and held count on leaves of the ring clock
except = [
  "u_core.u_block_sequencer.u_job_counter.count*",
  "u_ring_bridge.u_job_count_sync.gen_bit_sync*",
  "u_ring_bridge.u_job_count_sync.previous_sample*",
  "u_ring_bridge.u_job_count_sync.held_count*",
]
reason = "u_job_counter.count (8 flops on clk) and u_job_count_sync's first and second stages, previous sample and held count (32 flops on ring_clk) are the completed-job count's new registers, added as sinks of existing clock leaves; no cell of the tree is added, moved or removed"

# the specification's goals, twice its estimates of 170 cells and 200 nets
[[goal]]
figure = "cells_added"
max = 340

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
reason = "the Gray count of ended jobs changes one bit at a time, at most once in 9.8 ring_clk periods, into two-flop synchronisers on ring_clk; the held count takes their output only when it equals the previous sample in all eight bits, which covers the bits that a core reset clears at once"
