include = ["signoff/dmc_sched.limits.toml", "signoff/dmc_sched_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/dmc_sched.v"
def = "build/flow/results/asap7/dmc_sched/base/6_final.def"
gds = "build/flow/results/asap7/dmc_sched/base/6_final.gds"
