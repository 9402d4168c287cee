foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set failures {}

# Drivers without parasitics pass only where their net has no load, as a routed net always has wires.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unloaded 0
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} {
        lappend failures "$name drives [get_full_name $net] with $loads loads and has no parasitics"
    } else {
        incr unloaded
    }
}
puts "views-check spef: [file tail $::env(SPEF)] on [file tail $::env(NETLIST)], $unloaded drivers without parasitics,\
    all on nets without a load, and [llength $failures] on loaded nets"

# constraints of each mode on the netlist with its parasitics
dict for {mode sdc} $::env(MODE_SDC) {
    read_sdc -mode $mode $sdc
    set_mode $mode
    puts "views-check sdc: [file tail $sdc] read as mode $mode, with the clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]"
}

foreach failure [lrange $failures 0 19] {
    puts "views-check FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "views-check PASS: every loaded net of the netlist has parasitics in [file tail $::env(SPEF)]"
