include = ["signoff/dmc_sched.limits.toml", "signoff/dmc_sched_common.toml", "signoff/dmc_sched_eco_1_2_frozen.toml"]
name = "dmc_sched-eco-1-2"
design = "designs/dmc_sched_eco_1_2.json"

[files]
synth = "build/eco_1_2/synth/dmc_sched.v"
def = "build/flow/results/asap7/dmc_sched/eco_1_2/6_final.def"
gds = "build/flow/results/asap7/dmc_sched/eco_1_2/6_final.gds"

# Regional gate checker on release 1.2's copy, and the directed refresh-debt cases, as for release
# 1.1. The files are taken by folder, so that bench files which a test patch adds come along.
[[extra_bench]]
top = "dmc_sched_tb"
files = ["build/eco_1_2/src/macros/*.v", "build/eco_1_2/src/model/*.sv", "build/eco_1_2/src/tb/*.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lowpower", "+test=apb", "+test=refresh_debt +case=all"]

# The goals are set from the patch before the layout is touched (build/eco_1_2/patch.log): 4,196
# logic cells (16 of them the gates of the picker's inputs in eco/release_1_2/rewire.json) and 354
# registers added, 157 pins reconnected, 1,584 cells of release 1.1 left without loads and 10,035
# nets on the added cells, the unloaded cells and the reconnected pins. As for release 1.1, repair
# may add up to one buffer, and one net, for each added cell or register: 2 x 4,550 is 9,100 cells
# added and 10,035 + 4,550 is 14,585 nets. No cell of release 1.1 may move. The failing paths of the
# stage's first estimate run through the new logic in front of the picker's inputs, which no resizing
# of release cells closes, so none is resized.
[[goal]]
figure = "cells_added"
max = 9100

[[goal]]
figure = "cells_removed"
max = 1600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 14600
