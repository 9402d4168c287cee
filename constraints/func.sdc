set_units -time ps -capacitance fF

# mclk
create_clock -name mclk -period 1111 [get_ports mclk]
set_clock_uncertainty -setup 33.4 [get_clocks mclk]
set_clock_uncertainty -hold 8 [get_clocks mclk]

# aclk
create_clock -name aclk -period 1000 [get_ports aclk]
set_clock_uncertainty -setup 30 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# functional mode
if {![info exists ::dmc_scan_free]} {
    # scan_mode low selects the functional clock at each root mux and uses the reset synchronizers
    set_case_analysis 0 [get_ports scan_mode]

    # shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register file has a typical view only, so it gets twice the derate of the cells
set register_files [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46" *]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

source /opt/signoff/sdc.tcl

# DFI to the PHY
set dfi_inputs [get_ports -filter "direction == input" ch*_dfi_*]
set dfi_outputs [get_ports -filter "direction == output" ch*_dfi_*]
set outside [at_mean_arrival mclk]
set_input_delay {*}$outside -max 440 $dfi_inputs
set_input_delay {*}$outside -min 0 $dfi_inputs
set_output_delay {*}$outside -max 440 $dfi_outputs
set_output_delay {*}$outside -min 0 $dfi_outputs

# data-path descriptors
set descriptor_inputs [get_ports -filter "direction == input" ch*_dp_*]
set descriptor_outputs [get_ports -filter "direction == output" ch*_dp_*]
set_input_delay {*}$outside -max 500 $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs
set_output_delay {*}$outside -max 500 $descriptor_outputs
set_output_delay {*}$outside -min 0 $descriptor_outputs

# requests and completions
set fabric_inputs [get_ports -filter "direction == input" {ch*_req_* ch*_cpl_*}]
set fabric_outputs [get_ports -filter "direction == output" {ch*_req_* ch*_cpl_*}]
set outside [at_mean_arrival aclk]
set_input_delay {*}$outside -max 500 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 500 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# resets
# mrst_n is asserted asynchronously at its own synchronizer, so one mclk period bounds it
set_max_delay 1111 -ignore_clock_latency -from [get_ports mrst_n]

# arst_n is asserted asynchronously at its own synchronizer, so one aclk period bounds it
set_max_delay 1000 -ignore_clock_latency -from [get_ports arst_n]

# prst_n is asserted asynchronously at its own synchronizer, so one pclk period bounds it
set_max_delay 10000 -ignore_clock_latency -from [get_ports prst_n]

if {![info exists ::dmc_reset_removal_timed]} {
    # no hold check on the asynchronous set of a synchronizer
    set_false_path -hold -from [get_ports {mrst_n arst_n prst_n}]
}

# scan ports
if {![info exists ::dmc_scan_free]} {
    # the tester holds the shift clock and the scan inputs low in functional mode
    set_case_analysis 0 [get_ports scan_clk]

    # scan inputs are held low too, as only shift reads them
    set_case_analysis 0 [get_ports scan_in*]
}

# a scan output shows the last flop of its chain, which nothing samples in functional mode, so it is only bounded
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]

# aclk and mclk crossings
# gray pointers, reset flags and the epoch enter synchronizers, so each bit is held to one aclk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks mclk]

# the first synchronizer stage takes no hold check
set_false_path -hold -from [get_clocks aclk] -to [get_clocks mclk]

# the same bound for the pointers and flags that go back to aclk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks aclk]

# the first synchronizer stage takes no hold check
set_false_path -hold -from [get_clocks mclk] -to [get_clocks aclk]

# pclk and mclk crossings
# the register handshake holds address and data until its request has passed the synchronizer, so one mclk period bounds them
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks mclk]

# held data and the synchronized request take no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks mclk]

# read data and status are held until the acknowledge has passed the pclk synchronizer
set_max_delay 1111 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks pclk]

# held data and the synchronized acknowledge take no hold check
set_false_path -hold -from [get_clocks mclk] -to [get_clocks pclk]
