include = ["signoff/dmc_sched.limits.toml", "signoff/dmc_sched_common.toml"]
name = "dmc_sched-eco"
design = "designs/dmc_sched_eco.json"

[files]
synth = "build/eco/synth/dmc_sched.v"
def = "build/eco/results/6_final.def"
gds = "build/eco/results/6_final.gds"

# regional gate checker on the patched copy. Its files are taken by folder, so that bench files
# which a test patch adds come along.
[[extra_bench]]
top = "dmc_sched_tb"
files = ["build/eco/src/macros/*.v", "build/eco/src/model/*.sv", "build/eco/src/tb/*.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lowpower", "+test=apb"]

[frozen]
start = "build/flow/results/asap7/dmc_sched/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 changes the refresh-debt logic of release 1.0 on its routed layout, which keeps its ports, pins, outline, placement and clock tree"
