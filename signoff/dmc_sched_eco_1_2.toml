include = ["signoff/dmc_sched.limits.toml", "signoff/dmc_sched_common.toml", "signoff/dmc_sched_eco_1_2_frozen.toml"]
name = "dmc_sched-eco-1-2"
design = "designs/dmc_sched_eco_1_2.json"

[files]
synth = "build/flow/synth_release_1_2/dmc_sched.v"
def = "build/flow/results/asap7/dmc_sched/release_1_2/6_final.def"
gds = "build/flow/results/asap7/dmc_sched/release_1_2/6_final.gds"

# Regional gate checker on release 1.2's copy, and the directed refresh-debt cases, as for release
# 1.1. The files are taken by folder, so that bench files which a test patch adds come along.
[[extra_bench]]
top = "dmc_sched_tb"
files = ["build/eco_1_2/src/macros/*.v", "build/eco_1_2/src/model/*.sv", "build/eco_1_2/src/tb/*.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lowpower", "+test=apb", "+test=refresh_debt +case=all"]
