set flow_dir [file dirname [info script]]

# scan flops replace the plain ones before placement sees the netlist
source [file join $flow_dir scan_swap.tcl]

# picker loop clusters
source [file join $flow_dir cluster.tcl]
