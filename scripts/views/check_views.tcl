set handle [open $::env(FIGURES)]
set layout [read $handle]
close $handle
set design [dict get $layout design]
set failures {}

# abstract in an empty database
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$::env(VIEW_LEF) has no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {abs($width - [dict get $layout width]) > 1e-3 || abs($height - [dict get $layout height]) > 1e-3} {
    lappend failures "the abstract is $width x $height um and the layout [dict get $layout width] x [dict get $layout height]"
}
set sides {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set side [expr {
        [$box xMin] == 0 ? "west" :
        [$box xMax] == [$master getWidth] ? "east" :
        [$box yMin] == 0 ? "south" :
        [$box yMax] == [$master getHeight] ? "north" : "inside"
    }]
    dict set sides [$mterm getName] $side
}
dict for {pin side} [dict get $layout pins] {
    if {![dict exists $sides $pin]} {
        lappend failures "the abstract has no pin $pin"
    } elseif {[dict get $sides $pin] ne $side} {
        lappend failures "pin $pin lies [dict get $sides $pin] in the abstract and $side in the layout"
    }
}
foreach pin [dict keys $sides] {
    if {![dict exists $layout pins $pin]} {
        lappend failures "the abstract has a pin $pin that the layout lacks"
    }
}
puts "views-check lef: $width x $height um, [dict size $sides] signal pins against [dict size [dict get $layout pins]] in the layout"

# timing model under a top that holds only the block
read_liberty $::env(VIEW_LIB)
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    dict set directions $name [string tolower [$mterm getIoType]]
    dict set widths $name [expr {max($index, [dict exists $widths $name] ? [dict get $widths $name] : -1)}]
}
set top $::env(VIEWS_WORK)/check/top.v
set handle [open $top w]
puts $handle "module top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    puts $handle "  [dict get $directions $name] [expr {$width >= 0 ? "\[$width:0\] " : ""}]$name;"
}
puts $handle "  $design u_block ([join [lmap name [dict keys $widths] { string cat . $name ( $name ) }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $top
link_design top
set connected [llength [get_pins u_block/*]]
if {$connected != [dict size $sides]} {
    lappend failures "the model joins $connected of the [dict size $sides] pins of the abstract"
}

# the derate and load that the committed constraints give the block, and a clock that reaches the block's pin
# with no delay, as it reached the port when the model was written
set port [dict get $layout port]
create_clock -name mclk -period 1111 [get_ports mclk]
set_propagated_clock [get_clocks mclk]
set_load 4 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_output_delay 0 -clock mclk [get_ports $port]
set end [lindex [find_timing_paths -to [get_ports $port] -path_delay [dict get $layout path_delay] -sort_by_slack] 0]
set arrival [get_property [lindex [get_property $end points] end] arrival]
set difference [expr {$arrival - [dict get $layout arrival]}]
puts [format "views-check lib: %s %s arrival at %s %.2f ps, layout %.2f ps, difference %.2f ps" [file tail $::env(VIEW_LIB)] \
    [dict get $layout path_delay] $port $arrival [dict get $layout arrival] $difference]
if {abs($difference) > $::env(TOLERANCE_PS)} {
    lappend failures "the model's arrival at $port is [format %.2f $difference] ps off the layout's"
}

# the other models parse and hold the cell
foreach library $::env(OTHER_LIBS) {
    if {$library eq $::env(VIEW_LIB)} {
        continue
    }
    read_liberty $library
    set name [file rootname [file tail $library]]
    if {![llength [get_lib_cells -quiet $name/$design]]} {
        lappend failures "$library holds no cell $design"
    }
}

foreach failure $failures {
    puts "views-check FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "views-check PASS: abstract and [file tail $::env(VIEW_LIB)] agree with the layout"
