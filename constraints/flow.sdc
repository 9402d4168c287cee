# scan_en stays free in the flow, so the chains get hold repair on the functional clock trees
set ::dmc_scan_en_free 1

# Shift mode times removal at the reset synchronizers and hold at the scan outputs against the
# tester's strobe. Both are timed in the flow too, so that hold repair pads them on the functional trees.
set ::dmc_reset_removal_timed 1
source [file join $::env(DESIGN_DIR) .. constraints func.sdc]
set_input_delay {*}[at_mean_arrival mclk] -min 0 [get_ports mrst_n]
set_input_delay {*}[at_mean_arrival aclk] -min 0 [get_ports arst_n]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports prst_n]
set_output_delay {*}[at_mean_arrival mclk] -min 0 [get_ports scan_out*]
