set flow_dir [file dirname [info script]]

# port registers next to their pins, after the placer has settled the logic behind them
source [file join $flow_dir port_registers.tcl]

# scan chains by location
source [file join $flow_dir scan_stitch.tcl]
