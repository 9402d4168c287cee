include = ["signoff/dmc_sched.limits.toml", "signoff/dmc_sched_common.toml", "signoff/dmc_sched_eco_frozen.toml"]
name = "dmc_sched-eco"
design = "designs/dmc_sched_eco.json"

[files]
synth = "build/eco/synth/dmc_sched.v"
def = "build/flow/results/asap7/dmc_sched/eco/6_final.def"
gds = "build/flow/results/asap7/dmc_sched/eco/6_final.gds"

# regional gate checker on the patched copy. Its files are taken by folder, so that bench files
# which a test patch adds come along.
[[extra_bench]]
top = "dmc_sched_tb"
files = ["build/eco/src/macros/*.v", "build/eco/src/model/*.sv", "build/eco/src/tb/*.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lowpower", "+test=apb"]

# The goals are set from the patch before the layout is touched (build/eco/patch.log): 3,652 logic
# cells and 16 registers added, 904 register pins reconnected, 3,775 cells of the release left without
# loads and 13,233 nets on the added cells, the unloaded cells and the reconnected pins. Repair may add
# up to one buffer, and one net, for each added cell. No cell of the release may move or change size,
# the unloaded cells may go, and every net of the patch may be routed again. The first patch (2,797
# cells, 12 registers, 320 pins) had goals of 5,700 cells added, 3,500 removed and 12,000 nets.
[[goal]]
figure = "cells_added"
max = 7400

[[goal]]
figure = "cells_removed"
max = 3800

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 17000
