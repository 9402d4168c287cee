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

# The goals are set from the patch before the layout is touched (build/eco_1_2/patch.log): 4,097
# logic cells (16 of them the gates of the picker's inputs in eco/release_1_2/rewire.json) and 358
# registers added, 157 pins reconnected, 1,446 cells of release 1.1 left without loads and 9,753
# nets on the added cells, the unloaded cells and the reconnected pins. As for release 1.1, repair
# may add up to one buffer, and one net, for each added cell or register: 2 x 4,455 is 8,910 cells
# added and 9,753 + 4,455 is 14,208 nets. No cell of release 1.1 may move. The stage's first
# estimate at global routing missed setup by 11.3 ps, and 46 release cells on the failing paths can
# take a faster threshold in place (flow/eco_resize.tcl), so at most 46 are resized.
[[goal]]
figure = "cells_added"
max = 9000

[[goal]]
figure = "cells_removed"
max = 1500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 46

[[goal]]
figure = "nets_rerouted"
max = 14300
