set flow_dir [file dirname [info script]]

# pad the early taps of the mclk trunk, then legalize the pads
source [file join $flow_dir clock_balance.tcl]
detailed_placement
estimate_parasitics -placement

# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
source [file join $flow_dir .. constraints flow.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
