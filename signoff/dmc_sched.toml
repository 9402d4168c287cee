include = "signoff/dmc_sched.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dmc_sched.v"
def = "build/flow/results/asap7/dmc_sched/base/6_final.def"
gds = "build/flow/results/asap7/dmc_sched/base/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains and their enable exist only after layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# shift mode: every port is driven and strobed on scan_clk, within the scan ports' budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
