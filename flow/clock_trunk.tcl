set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the trunk runs west along the boundary between the channels
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {$trunk_y - ($trunk_y - [$core yMin]) % $row_height}]
set core_east [$core xMax]

proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc sink_centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    place_at $inst $x $y
    return $inst
}

# regional gates, the ICG cell in each dmc_clock_gate
set found {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *.u_icg [$inst getName]]} {
        lappend found [$inst getName]
    }
}

# The leaf trees are built in tap order and the router's result follows that order, so the gates
# keep release 1.0's order, by hierarchy with each channel's rank gates ahead of its queue gate.
set gates {}
foreach name [lsort $found] {
    lappend gates [list [file rootname [file rootname $name]] [string match *queue_gate* $name] $name]
}
set gates [lmap entry [lsort -index 0 [lsort -integer -index 1 $gates]] {lindex $entry 2}]

# root muxes: LVT like the rest of the clock network
set root_net [[[$block findInst [lindex $gates 0]] findITerm CLK] getNet]
set mux [[driver_of $root_net] getInst]
# aclk and pclk muxes, behind their port buffers
proc clock_mux {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
        return [clock_mux [[$inst findITerm Y] getNet]]
    }
    return NULL
}
set other_muxes {}
foreach port {aclk pclk} {
    lappend other_muxes [list $port [clock_mux [[$block findBTerm $port] getNet]]]
}
foreach inst [concat [list $mux] [lmap entry $other_muxes {lindex $entry 1}]] {
    set lvt [string map {_ASAP7_75t_R _ASAP7_75t_L} [[$inst getMaster] getName]]
    $inst swapMaster [$db findMaster $lvt]
}

# scan_clk reaches each mux through a buffer of its own beside it, in place of the buffers
# that placement put on the net
set scan_net [[[$block findInst input_buffer_scan_clk] findITerm Y] getNet]
proc from_scan_clock {net scan_net} {
    if {$net eq $scan_net} {
        return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    return [from_scan_clock [[[$driver getInst] findITerm A] getNet] $scan_net]
}
set scan_feeds {}
foreach inst [concat [list $mux] [lmap entry $other_muxes {lindex $entry 1}]] {
    set feed [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] scan_feed_[$inst getName]]
    set feed_net [odb::dbNet_create $block scan_feed_[$inst getName]_clk]
    $feed_net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [from_scan_clock $net $scan_net]} {
            $iterm disconnect
            $iterm connect $feed_net
        }
    }
    [$feed findITerm A] connect $scan_net
    [$feed findITerm Y] connect $feed_net
    lappend scan_feeds [list $feed $inst]
}
set unloaded 1
while {$unloaded} {
    set unloaded 0
    foreach iterm [$scan_net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_feed_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set unloaded 1
            break
        }
    }
}

# mux and trunk root at the mclk pin
place_at $mux [expr {$core_east - 3 * $dbu}] $trunk_y
foreach entry $scan_feeds {
    lassign $entry feed inst
    lassign [$inst getLocation] x y
    place_at $feed $x [expr {$y + $row_height}]
}

# taps: the seven regional gates, and the ungated sinks by quadrant
set ungated {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $gates [$inst getName]] >= 0} {
        continue
    }
    lappend ungated $iterm
}
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set quadrants {north_east {} north_west {} south_east {} south_west {}}
foreach iterm $ungated {
    set box [[$iterm getInst] getBBox]
    set side [expr {[$box yMin] >= $trunk_y ? "north" : "south"}]
    set half [expr {[$box xMin] >= $middle_x ? "east" : "west"}]
    dict lappend quadrants ${side}_$half $iterm
}

set taps {}
foreach name $gates {
    set gate [$block findInst $name]
    set leaves {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend leaves $iterm
        }
    }
    lassign [sink_centroid $leaves] x y
    set y [expr {$y >= $trunk_y ? $trunk_y : $trunk_y - $row_height}]
    place_at $gate $x $y
    lappend taps [list $gate CLK $x]

    # enable flop beside its gate, with the inverter that its QN needs
    set step [expr {$y >= $trunk_y ? $row_height : -$row_height}]
    set enable [driver_of [[$gate findITerm ENA] getNet]]
    while {$enable ne "NULL"} {
        set inst [$enable getInst]
        set y [expr {$y + $step}]
        place_at $inst $x $y
        if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            break
        }
        set enable [driver_of [[$inst findITerm A] getNet]]
    }
}

foreach {quadrant sinks} $quadrants {
    if {[llength $sinks] == 0} {
        continue
    }
    lassign [sink_centroid $sinks] x y
    set y [expr {[string match north* $quadrant] ? $trunk_y : $trunk_y - $row_height}]
    set tap [new_cell BUFx4f_ASAP7_75t_L clock_tap_$quadrant $x $y]
    set net [odb::dbNet_create $block clock_tap_${quadrant}_clk]
    $net setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    [$tap findITerm Y] connect $net
    lappend taps [list $tap A $x]
}

# trunk: root buffer at the mux, then one buffer for the east taps and one for the west taps
set root [new_cell BUFx12f_ASAP7_75t_L clock_trunk_root [expr {$core_east - 6 * $dbu}] $trunk_y]
foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
        $iterm disconnect
    }
}
[$root findITerm A] connect $root_net
set main [odb::dbNet_create $block clock_trunk_main]
$main setSigType CLOCK
[$root findITerm Y] connect $main
set trunk_nets [list [$root_net getName] clock_trunk_main]

set east_x 0.0
set east_count 0
set west_x 0.0
set west_count 0
foreach tap $taps {
    set x [lindex $tap 2]
    if {$x >= $middle_x * 0.85} {
        set east_x [expr {$east_x + $x}]
        incr east_count
    } else {
        set west_x [expr {$west_x + $x}]
        incr west_count
    }
}
foreach side {east west} {
    set count [set ${side}_count]
    if {$count == 0} {
        continue
    }
    set x [expr {[set ${side}_x] / $count}]
    set buffer [new_cell BUFx12f_ASAP7_75t_L clock_trunk_$side $x [expr {$trunk_y - $row_height}]]
    [$buffer findITerm A] connect $main
    set net [odb::dbNet_create $block clock_trunk_${side}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend trunk_nets clock_trunk_${side}_clk
    set trunk_buffer($side) $net
}
set leaf_nets {}
foreach tap $taps {
    lassign $tap inst pin x
    set side [expr {$x >= $middle_x * 0.85 ? "east" : "west"}]
    [$inst findITerm $pin] connect $trunk_buffer($side)
    set output [expr {$pin eq "CLK" ? "GCLK" : "Y"}]
    lappend leaf_nets [[$inst findITerm $output] getNet]
}

# trunk cells stay as placed and sized, on double width and spacing
create_ndr -name clock_trunk -spacing *2 -width *2
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
    set_dont_touch [get_nets $name]
}
foreach name {clock_trunk_root clock_trunk_east clock_trunk_west} {
    if {[$block findInst $name] ne "NULL"} {
        set_dont_touch [get_cells $name]
    }
}

# aclk and pclk: a root buffer behind each mux, which the balance step pads to the mclk taps
# so that the three trees meet in shift mode
set tree_nets [lmap net $leaf_nets {$net getName}]
foreach entry $other_muxes {
    lassign $entry port other_mux
    foreach iterm [$other_mux getITerms] {
        if {[$iterm isOutputSignal]} {
            set root_net [$iterm getNet]
        }
    }
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    lassign [sink_centroid $loads] x y
    set buffer [new_cell BUFx12f_ASAP7_75t_L clock_${port}_root $x $y]
    set tree [odb::dbNet_create $block clock_${port}_tree]
    $tree setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tree
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $tree
    lappend tree_nets clock_${port}_tree
}
puts "clock trunk: [llength $taps] taps at y [expr {$trunk_y / double($dbu)}], trees on [llength $tree_nets] nets"
foreach tap $taps {
    lassign $tap inst pin x
    puts [format "  %-36s x %7.2f" [$inst getName] [expr {$x / $dbu}]]
}
set tree_cells {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_args [list -clk_nets $tree_nets -buf_list $tree_cells -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets -apply_ndr half]
if {[info exists ::env(CTS_ARGS)]} {
    lappend cts_args {*}$::env(CTS_ARGS)
}
set ::env(CTS_ARGS) $cts_args
set_wire_rc -clock -layer M5
