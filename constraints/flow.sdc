# The flow times both modes on one set of trees. Scan stays free, so that scan_clk reaches every
# register through the root muxes beside the functional clocks, and hold repair sees the shift paths,
# the crossings that shift mode makes synchronous and the tester's strobes. Sign-off holds each mode
# by case analysis instead.
set ::dmc_scan_free 1
set ::dmc_reset_removal_timed 1
source [file join $::env(DESIGN_DIR) .. constraints func.sdc]

# scan_clk, never at once with the functional clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_clock_groups -physically_exclusive -group {mclk aclk pclk} -group {scan_clk}

# removal at the reset synchronizers in functional mode
set_input_delay {*}[at_mean_arrival mclk] -min 0 [get_ports mrst_n]
set_input_delay {*}[at_mean_arrival aclk] -min 0 [get_ports arst_n]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports prst_n]

# every port against the tester's scan_clk strobe, hold only
set outside [at_mean_arrival scan_clk]
set data_inputs [get_ports -filter "direction == input" {ch* apb_* *rst_n scan_in*}]
set_input_delay {*}$outside -min 0 -add_delay $data_inputs
set_output_delay {*}$outside -min 0 -add_delay [all_outputs]
