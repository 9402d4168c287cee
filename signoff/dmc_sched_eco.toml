include = ["signoff/dmc_sched.limits.toml", "signoff/dmc_sched_common.toml", "signoff/dmc_sched_eco_frozen.toml"]
name = "dmc_sched-eco"
design = "designs/dmc_sched_eco.json"

[files]
synth = "build/eco/synth/dmc_sched.v"
def = "build/flow/results/asap7/dmc_sched/eco/6_final.def"
gds = "build/flow/results/asap7/dmc_sched/eco/6_final.gds"

# Regional gate checker on the patched copy, and the directed refresh-debt cases. The checker binds to
# the design's clock gate cells, which the design's own bench may not reach into, and of the cases the
# twelve bench runs take only mrw_hold (at the end of the refresh run). The files are taken by folder,
# so that bench files which a test patch adds come along.
[[extra_bench]]
top = "dmc_sched_tb"
files = ["build/eco/src/macros/*.v", "build/eco/src/model/*.sv", "build/eco/src/tb/*.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lowpower", "+test=apb", "+test=refresh_debt +case=all"]

# The goals are set from the patch before the layout is touched (build/eco/patch.log): 4,169 logic
# cells (12 of them the rewire of the trackers' command_valid) and 16 registers added, 330 pins
# reconnected, 3,037 cells of the release left without loads and 12,565 nets on the added cells, the
# unloaded cells and the reconnected pins. Repair may add up to one buffer, and one net, for each added
# cell or register. No cell of the release may move or change size, the unloaded cells may go, and
# every net of the patch may be routed again. The first patch (2,797 cells, 12 registers, 320 pins)
# had goals of 5,700 cells added, 3,500 removed and 12,000 nets.
[[goal]]
figure = "cells_added"
max = 8400

[[goal]]
figure = "cells_removed"
max = 3100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16800
