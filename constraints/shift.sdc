set_units -time ps -capacitance fF

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# scan_mode high puts scan_clk on the mclk, aclk and pclk roots, opens every regional gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]

# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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

# scan ports
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, resets and the functional clocks
# the tester drives and strobes them on scan_clk, so they keep the same budget as the scan ports
set other_inputs [get_ports -filter "direction == input" {ch* apb_* *rst_n mclk aclk pclk}]
set other_outputs [get_ports -filter "direction == output" {ch* apb_*}]
set_input_delay {*}$outside -max 5000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 5000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
