set flow_dir [file dirname [info script]]

# buffers at the clock and scan input pins
source [file join $flow_dir port_buffers.tcl]

# mclk trunk and taps, aclk and pclk roots
source [file join $flow_dir clock_trunk.tcl]
