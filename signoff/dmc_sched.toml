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

# activity of the sustained read stream of the workload run (12,019 to 23,129 ns), after start-up and before the drains
[power]
workload = "test=workload"
mode = "func"
from_ns = 12100
to_ns = 23100
# feed points where the chip grid meets each M9 strap, every 50 um along it (integration notes, Power)
sources.VDD = [
    ["M9", 7.36, 15.72], ["M9", 28.96, 15.72], ["M9", 50.56, 15.72], ["M9", 72.16, 15.72], ["M9", 93.76, 15.72], ["M9", 115.36, 15.72],
    ["M9", 7.36, 65.72], ["M9", 28.96, 65.72], ["M9", 50.56, 65.72], ["M9", 72.16, 65.72], ["M9", 93.76, 65.72], ["M9", 115.36, 65.72],
    ["M9", 7.36, 115.72], ["M9", 28.96, 115.72], ["M9", 50.56, 115.72], ["M9", 72.16, 115.72], ["M9", 93.76, 115.72], ["M9", 115.36, 115.72],
    ["M9", 7.36, 165.72], ["M9", 28.96, 165.72], ["M9", 50.56, 165.72], ["M9", 72.16, 165.72], ["M9", 93.76, 165.72], ["M9", 115.36, 165.72],
]
sources.VSS = [
    ["M9", 4.16, 15.72], ["M9", 25.76, 15.72], ["M9", 47.36, 15.72], ["M9", 68.96, 15.72], ["M9", 90.56, 15.72], ["M9", 112.16, 15.72],
    ["M9", 4.16, 65.72], ["M9", 25.76, 65.72], ["M9", 47.36, 65.72], ["M9", 68.96, 65.72], ["M9", 90.56, 65.72], ["M9", 112.16, 65.72],
    ["M9", 4.16, 115.72], ["M9", 25.76, 115.72], ["M9", 47.36, 115.72], ["M9", 68.96, 115.72], ["M9", 90.56, 115.72], ["M9", 112.16, 115.72],
    ["M9", 4.16, 165.72], ["M9", 25.76, 165.72], ["M9", 47.36, 165.72], ["M9", 68.96, 165.72], ["M9", 90.56, 165.72], ["M9", 112.16, 165.72],
]
