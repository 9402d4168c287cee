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

# The goals were set from the first patch, of 2,797 logic cells and 12 registers with 320 register
# pins reconnected (build/eco/patch.log). Repair may add up to one buffer for each of them, no cell of
# the release may move or change size, the cones that the patch replaces may go, and every net of a
# patch cell, a removed cell or a reconnected pin may be routed again. The final patch is smaller
# (2,716 logic cells and 12 registers), so the goals stand.
[[goal]]
figure = "cells_added"
max = 5700

[[goal]]
figure = "cells_removed"
max = 3500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12000
