# the kit's view with its placeholder energy taken out, so that each register file draws the
# specification's 1.0 mW (power.macro_mw); made by make macro-views
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]
lib = { slow = "build/macros/fakeregfile_32x46.lib", typical = "build/macros/fakeregfile_32x46.lib", fast = "build/macros/fakeregfile_32x46.lib" }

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
    ["M9", 7.36, 28.0], ["M9", 28.96, 28.0], ["M9", 50.56, 28.0], ["M9", 72.16, 28.0], ["M9", 93.76, 28.0], ["M9", 115.36, 28.0],
    ["M9", 7.36, 78.0], ["M9", 28.96, 78.0], ["M9", 50.56, 78.0], ["M9", 72.16, 78.0], ["M9", 93.76, 78.0], ["M9", 115.36, 78.0],
    ["M9", 7.36, 128.0], ["M9", 28.96, 128.0], ["M9", 50.56, 128.0], ["M9", 72.16, 128.0], ["M9", 93.76, 128.0], ["M9", 115.36, 128.0],
    ["M9", 7.36, 178.0], ["M9", 28.96, 178.0], ["M9", 50.56, 178.0], ["M9", 72.16, 178.0], ["M9", 93.76, 178.0], ["M9", 115.36, 178.0],
]
sources.VSS = [
    ["M9", 4.16, 28.0], ["M9", 25.76, 28.0], ["M9", 47.36, 28.0], ["M9", 68.96, 28.0], ["M9", 90.56, 28.0], ["M9", 112.16, 28.0], ["M9", 133.76, 28.0],
    ["M9", 4.16, 78.0], ["M9", 25.76, 78.0], ["M9", 47.36, 78.0], ["M9", 68.96, 78.0], ["M9", 90.56, 78.0], ["M9", 112.16, 78.0], ["M9", 133.76, 78.0],
    ["M9", 4.16, 128.0], ["M9", 25.76, 128.0], ["M9", 47.36, 128.0], ["M9", 68.96, 128.0], ["M9", 90.56, 128.0], ["M9", 112.16, 128.0], ["M9", 133.76, 128.0],
    ["M9", 4.16, 178.0], ["M9", 25.76, 178.0], ["M9", 47.36, 178.0], ["M9", 68.96, 178.0], ["M9", 90.56, 178.0], ["M9", 112.16, 178.0], ["M9", 133.76, 178.0],
]

# reserved write-data bits: no register has a field in bits 30:26
[[allow]]
what = "unread_input"
names = ["apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "bits not listed in the register map are ignored on writes (interface manual, Register map), and no register has a field in bits 30:26"

# crossings in functional mode; every domain is scan_clk in shift mode
[[crossing]]
scheme = "reset"
from = ["mrst_n", "arst_n", "prst_n"]
to = ["u_clock_reset.u_mclk_reset_sync.stages", "u_clock_reset.u_aclk_reset_sync.stages", "u_clock_reset.u_pclk_reset_sync.stages"]
modes = ["func"]
reason = "each reset sets its two synchronizer stages asynchronously and is released on the domain's own clock (specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_mclk_reset_sync.stages[1]", "u_clock_reset.u_aclk_reset_sync.stages[1]", "mrst_n", "arst_n"]
to = ["u_clock_reset.u_aclk_reset_to_mclk.first_stage", "u_clock_reset.u_mclk_reset_to_aclk.first_stage", "u_clock_reset.u_mclk_reset_to_pclk.first_stage"]
modes = ["func"]
reason = "a domain's synchronized reset seen in another domain through two flops, asserted and released on the receiving clock (specification, Resets)"

[[crossing]]
scheme = "other"
from = ["mrst_n", "arst_n"]
modes = ["func"]
reason = "the assertion of a reset passes asynchronously through its synchronizer's set into the synchronous resets of its domain, as the specification's Resets section gives, and each register takes it within two cycles of a reset held at least eight cycles of the slowest clock. The release comes only from the synchronizer's last stage on the domain's clock."

[[crossing]]
scheme = "synchroniser"
from = [
    "u_ch0.u_ingress.write_gray", "u_ch0.u_ingress.read_gray", "u_ch1.u_ingress.write_gray", "u_ch1.u_ingress.read_gray",
    "u_ch0.u_completion.write_gray", "u_ch0.u_completion.read_gray", "u_ch1.u_completion.write_gray", "u_ch1.u_completion.read_gray",
]
reason = "Gray-coded pointers of the two-clock FIFOs, one bit changing for each push or pop (specification, Overview)"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_ch0.u_ingress.write_request", "u_ch0.u_ingress.write_ack", "u_ch0.u_ingress.read_request", "u_ch0.u_ingress.read_ack",
    "u_ch1.u_ingress.write_request", "u_ch1.u_ingress.write_ack", "u_ch1.u_ingress.read_request", "u_ch1.u_ingress.read_ack",
    "u_ch0.u_completion.write_request", "u_ch0.u_completion.write_ack", "u_ch0.u_completion.read_request", "u_ch0.u_completion.read_ack",
    "u_ch1.u_completion.write_request", "u_ch1.u_completion.write_ack", "u_ch1.u_completion.read_request", "u_ch1.u_completion.read_ack",
]
reason = "block and acknowledge flags of the two-clock FIFO reset, each held until the other side answers (specification, Resets, two-clock FIFO reset)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ch0.epoch", "u_ch1.epoch", "u_ch0.ports_open", "u_ch1.ports_open"]
reason = "fabric epoch, toggled once for each arst_n, and the mclk side's port-open flag, both level signals (specification, Resets, fabric epoch)"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_bridge.acknowledge", "u_dfs.busy", "u_timing_sets.active_set"]
reason = "four-phase handshake of the register bridge, and the frequency-change busy flag and active set shown in the pclk status register, which change at most once per handshake (interface manual, Register map)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write", "u_apb.hold_address", "u_apb.hold_data"]
to = ["u_bridge.*", "u_timing_sets.*"]
reason = "address and data of an APB access, held stable in pclk from before the request rises until the acknowledge falls, and read on mclk only after the synchronized request (specification, Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_data", "u_bridge.response_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "read data and error of the mclk side, held stable from before the acknowledge rises until the request falls, and read on pclk only after the synchronized acknowledge"

