include = ["signoff/dmc_sched.limits.toml", "signoff/dmc_sched_common.toml", "signoff/dmc_sched_eco_1_3_frozen.toml"]
name = "dmc_sched-eco-1-3"
design = "designs/dmc_sched_eco_1_3.json"

[files]
synth = "build/flow/synth_release_1_3/dmc_sched.v"
def = "build/flow/results/asap7/dmc_sched/release_1_3/6_final.def"
gds = "build/flow/results/asap7/dmc_sched/release_1_3/6_final.gds"

# Regional gate checker on release 1.3's copy, the directed refresh-debt cases as for release 1.1, and
# the directed cases of the repairs. The files are taken by folder, so that bench files which a test
# patch adds come along. The split capture of the epoch forces registers by their RTL names, which
# the mutants' flattened netlists do not have, so that case runs only in make repair-directed.
[[extra_bench]]
top = "dmc_sched_tb"
files = ["build/eco_1_3/src/macros/*.v", "build/eco_1_3/src/model/*.sv", "build/eco_1_3/src/tb/*.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lowpower", "+test=apb", "+test=refresh_debt +case=all",
    "+test=repairs +case=dfs_handshake", "+test=repairs +case=write_act_slot", "+test=repairs +case=completion_room",
    "+test=repairs +case=pre_age_livelock", "+test=repairs +case=debt_after_exit", "+test=repairs +case=idle_self_refresh",
    "+test=repairs +case=refresh_without_start", "+test=repairs +case=epoch_double_pulse",
    "+test=repairs +case=prst_cut_access"]

# The goals are set from the synthesis of the patched copy before the sign-off run. Synthesis gives
# 95,887 cells and 14,425 registers against release 1.1's 93,873 and 14,335, and sign-off counted
# release 1.1 as 93,865, so the count may reach 97,000 with some room for a second synthesis. Setup at
# the slow corner must be no worse than release 1.1's +20.0 ps, and power no more than 1.5 mW above
# its 34.0 mW.
[[goal]]
figure = "synth_cells"
max = 97000

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "power_mw"
max = 35.5

# the mclk copy of the fabric epoch, returned to aclk so that a reset toggles the epoch only once
# mclk has taken the last toggle
[[crossing]]
scheme = "synchroniser"
from = ["u_ch0.ingress_epoch", "u_ch1.ingress_epoch"]
reason = "the mclk copy of the fabric epoch, a level that changes at most once for each toggle of the epoch, and the epoch toggles again only after this copy has returned (specification, Resets, fabric epoch)"
