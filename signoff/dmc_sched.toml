include = ["signoff/dmc_sched.limits.toml", "signoff/dmc_sched_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/dmc_sched.v"
def = "build/flow/results/asap7/dmc_sched/base/6_final.def"
gds = "build/flow/results/asap7/dmc_sched/base/6_final.gds"

# regional gate checker, bound to each gate's ICG cell, since the main bench stays at the ports
[[extra_bench]]
top = "dmc_sched_tb"
files = ["macros/fakeregfile_32x46.v", "macros/ICGx1_ASAP7_75t_L.v", "model/dmc_ref_pkg.sv", "tb/dmc_channel_bench.sv", "tb/dmc_sched_tb.sv", "tb/dmc_gate_check.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lowpower", "+test=apb"]
