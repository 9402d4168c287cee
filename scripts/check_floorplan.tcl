set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(PLACED_DEF)
if {[info exists ::env(FLOORPLAN_CASE)]} {
    source $::env(FLOORPLAN_CASE)
}

set block [ord::get_db_block]
set failures 0
proc verdict {passed name detail} {
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# flow settings
set settings {}
set listing [open $::env(FLOW_CONFIG)]
foreach line [split [read $listing] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $listing

set die [$block getDieArea]
set core [$block getCoreArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set micron [$block getDefUnits]

# utilization: placed standard cells, taps and macros over the core, before the clock tree
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set outline [format "%.2f x %.2f um" [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
verdict [expr {abs($utilization - 56.0) <= 1.0}] utilization [format "%.1f%% of the core (56 +- 1), die %s" $utilization $outline]
set ratio [expr {double([$die dy]) / [$die dx]}]
verdict [expr {abs($ratio - 1.5) <= 0.02}] outline [format "height over width %.3f (1.5, long edges east and west)" $ratio]

# macros: eight register files, no R90, a keep-out free of cells, and room in front of the pins
verdict [expr {[llength $macros] == 8}] macro_count "[llength $macros] register files (8)"
set halo_x [expr {int([dict get $settings MACRO_ROWS_HALO_X] * $micron)}]
set halo_y [expr {int([dict get $settings MACRO_ROWS_HALO_Y] * $micron)}]
set pin_room [expr {4 * $micron}]
foreach macro $macros {
    set name [$macro getName]
    set orientation [$macro getOrient]
    verdict [expr {$orientation in {R0 MX MY R180}}] orientation "$name is $orientation"

    set box [$macro getBBox]
    set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > [lindex $keep_out 0] && [$cell xMin] < [lindex $keep_out 2]
            && [$cell yMax] > [lindex $keep_out 1] && [$cell yMin] < [lindex $keep_out 3]} {
            incr intruders
        }
    }
    verdict [expr {$intruders == 0}] keep_out "$name has $intruders cells within its keep-out"

    # pins lie on the left edge of the unturned macro, so R0 and MX face west, MY and R180 east
    if {$orientation in {R0 MX}} {
        set front [list [expr {[$box xMin] - $pin_room}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $pin_room}] [$box yMax]]
    }
    set clear [expr {[lindex $front 0] >= [$core xMin] && [lindex $front 2] <= [$core xMax]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$other_box xMax] > [lindex $front 0] && [$other_box xMin] < [lindex $front 2]
            && [$other_box yMax] > [lindex $front 1] && [$other_box yMin] < [lindex $front 3]} {
            set clear 0
        }
    }
    verdict $clear pin_room "$name has 4 um of core free of macros in front of its pins"
}

# regional clock gates, the ICG cell in each dmc_clock_gate
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *.u_icg [$inst getName]]} {
        lappend gates [$inst getName]
    }
}
verdict [expr {[llength $gates] == 7}] regional_gates "[llength $gates] regional clock gates (7)"

# every cell on the supplies
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                incr unpowered
            }
        }
    }
}
verdict [expr {$unpowered == 0}] supplies "$unpowered supply pins off VDD and VSS"

# pin sides, with each channel's pins in its own half
set sides {
    ch0_dfi_*  east  north
    ch1_dfi_*  east  south
    ch0_req_*  west  north
    ch0_cpl_*  west  north
    ch1_req_*  west  south
    ch1_cpl_*  west  south
    ch*_dp_*   south any
    apb_*      north any
    scan_*     north any
    pclk       north any
    prst_n     north any
    mclk       east  any
    mrst_n     east  any
    aclk       west  any
    arst_n     west  any
}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern edge half} $sides {
        if {[string match $pattern $name]} {
            set expected [list $edge $half]
            break
        }
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set half [expr {$y > $die_middle ? "north" : "south"}]
    incr pin_count
    if {$expected eq "" || $edge ne [lindex $expected 0] || ([lindex $expected 1] ne "any" && $half ne [lindex $expected 1])} {
        lappend misplaced "$name ($edge edge, $half half)"
    }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides "[expr {$pin_count - [llength $misplaced]}] of $pin_count pins on their edge and half[expr {[llength $misplaced] ? ", not: [join [lrange $misplaced 0 9] {, }]" : ""}]"

# routing layers
set tech [ord::get_db_tech]
set lowest [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
set highest [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
verdict [expr {$lowest >= 1 && $highest == 7}] routing_layers \
    "signals from [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER] (M1 to M7)"
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} && [[$shape getTechLayer] getRoutingLevel] > 7} {
                incr high_pins
            }
        }
    }
}
verdict [expr {$high_pins == 0}] pin_layers "$high_pins signal pin shapes above M7"

# clock root of a clock net, through buffers, clock gates and the root muxes
set clock_roots {}
proc clock_roots {net} {
    set name [$net getName]
    if {[dict exists $::clock_roots $name]} {
        return [dict get $::clock_roots $name]
    }
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {mclk aclk pclk}} {
            lappend roots [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"
                && (![string match ICG* [[$inst getMaster] getName]] || [[$input getMTerm] getName] eq "CLK")} {
                lappend roots {*}[clock_roots [$input getNet]]
            }
        }
    }
    set roots [lsort -unique $roots]
    dict set ::clock_roots $name $roots
    return $roots
}

# the scan inputs on a net, looking through buffers
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $loads
}

# the scan outputs a net reaches, looking through buffers
proc scan_ports {net} {
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend ports [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend ports {*}[scan_ports [[$inst findITerm Y] getNet]]
        }
    }
    return $ports
}

# scan chains, traced from each scan input to its scan output
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set port_count 0
set chained 0
set longest 0
set unused {}
set faults {}
set lengths {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    incr port_count
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            lappend faults "scan_in\[$index\] forks after $length flops"
            break
        }
        set flop [lindex $loads 0]
        incr length
        lappend clocks {*}[clock_roots [[$flop findITerm CLK] getNet]]
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL" || $length > $scan_flops} {
            lappend faults "scan_in\[$index\] breaks after $length flops"
            break
        }
    }
    if {$length == 0} {
        lappend unused $index
        continue
    }
    incr chained $length
    set longest [expr {max($longest, $length)}]
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        lappend faults "scan_in\[$index\] crosses clock trees {$clocks}"
    } else {
        dict lappend lengths [lindex $clocks 0] $length
    }
    if {[scan_ports $net] ne [list "scan_out\[$index\]"]} {
        lappend faults "scan_in\[$index\] ends at {[scan_ports $net]}"
    }
}
set chains [expr {$port_count - [llength $unused]}]
verdict [expr {$port_count == 32 && $chains == 32}] scan_chain_count "$chains chains on $port_count scan port pairs (32)"
verdict [expr {[llength $unused] == 0}] scan_ports \
    "[llength $unused] scan port pairs without a chain[expr {[llength $unused] ? " (scan_in [join $unused {, }])" : ""}]"
verdict [expr {$longest <= 500}] scan_chain_length "longest chain $longest flops (at most 500)"
verdict [expr {$chained == $scan_flops}] scan_coverage "$chained of $scan_flops scan flops in a chain"
verdict [expr {[llength $faults] == 0}] scan_chain_shape "[llength $faults] broken or mixed chains[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }]" : ""}]"

# chains by clock tree, as the flow's setting shares them out, and even within each tree
if {[info exists ::env(SCAN_CHAINS)]} {
    set shares $::env(SCAN_CHAINS)
} else {
    set shares [dict get $settings SCAN_CHAINS]
}
foreach {clock expected} $shares {
    set clock_lengths [expr {[dict exists $lengths $clock] ? [dict get $lengths $clock] : {}}]
    set count [llength $clock_lengths]
    if {$count == 0} {
        verdict 0 scan_chains_$clock "no chains on $clock ($expected)"
        continue
    }
    set shortest_chain [tcl::mathfunc::min {*}$clock_lengths]
    set longest_chain [tcl::mathfunc::max {*}$clock_lengths]
    verdict [expr {$count == $expected && $longest_chain - $shortest_chain <= 1}] scan_chains_$clock \
        "$count chains on $clock ($expected), of $shortest_chain to $longest_chain flops"
}

# synchronizer stages stay out of the chains
set listing [open $::env(SYNCHRONIZER_LIST)]
set synchronizers [lsearch -all -inline -not [split [read $listing] \n] {}]
close $listing
set scanned_stages 0
foreach inst [$block getInsts] {
    foreach prefix $synchronizers {
        if {[string match $prefix.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            incr scanned_stages
        }
    }
}
verdict [expr {[llength $synchronizers] > 0 && $scanned_stages == 0}] synchronizers \
    "$scanned_stages scan flops among the stages of [llength $synchronizers] synchronizers"

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
