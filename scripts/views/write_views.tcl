foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set design [$block getName]
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set notes [open $work/notes/layout.txt w]

proc microns {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# abstract
write_abstract_lef -bloat_occupied_layers $work/abstract.lef
set handle [open $work/abstract.lef]
set abstract [read $handle]
close $handle

# The abstract blocks every used layer over the whole die, the supply pins' layer too. On that layer
# only the gaps between the supply pins are blocked, so that the chip grid can land on the pins.
set supply_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_boxes $box
            set supply_layer [[$box getTechLayer] getName]
        }
    }
}
if {![llength $supply_boxes]} {
    error "the layout has no supply pins, so the abstract has none"
}
foreach net {VDD VSS} {
    if {![regexp "PIN $net\n\[^\n\]*\n\[^\n\]*\n    PORT\n      LAYER $supply_layer ;" $abstract]} {
        error "the abstract has no $net pin on $supply_layer"
    }
}

set die [$block getDieArea]
set edges [list [$die xMin] [$die xMax]]
foreach box $supply_boxes {
    lappend edges [$box xMin] [$box xMax]
}
set edges [lsort -integer -unique $edges]
set gaps {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered {}
    foreach box $supply_boxes {
        if {[$box xMin] <= $left && [$box xMax] >= $right} {
            lappend covered [list [$box yMin] [$box yMax]]
        }
    }
    set bottom [$die yMin]
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span low high
        if {$low > $bottom} {
            lappend gaps "     RECT  [microns $left] [microns $bottom] [microns $right] [microns $low] ;"
        }
        set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < [$die yMax]} {
        lappend gaps "     RECT  [microns $left] [microns $bottom] [microns $right] [microns [$die yMax]] ;"
    }
}
set split [string first "\n  OBS\n" $abstract]
set obstructions [string range $abstract $split end]
set pattern "\n    LAYER $supply_layer ;\n(     RECT \[^\n\]*\n)+"
if {![regsub $pattern $obstructions "\n    LAYER $supply_layer ;\n[join $gaps \n]\n" obstructions]} {
    error "the abstract has no obstruction on $supply_layer"
}
set handle [open $views/$design.lef w]
puts -nonewline $handle "[string range $abstract 0 [expr {$split - 1}]]$obstructions"
close $handle

set edge_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set side [expr {
        [$box xMin] == [$die xMin] ? "west" :
        [$box xMax] == [$die xMax] ? "east" :
        [$box yMin] == [$die yMin] ? "south" :
        [$box yMax] == [$die yMax] ? "north" : "inside"
    }]
    dict set edge_layers $side [[$box getTechLayer] getName] 1
}
set edges [lmap side [lsort [dict keys $edge_layers]] { string cat $side " on " [join [dict keys [dict get $edge_layers $side]] /] }]
puts $notes "$design.lef: abstract of the [microns [$die dx]] x [microns [$die dy]] um block. Signal pins lie on the\
    die edge ([join $edges {, }]), VDD and VSS on the $supply_layer straps. Every used layer below $supply_layer is\
    blocked over the whole outline, and $supply_layer between the supply straps."

# netlist, without cells that have only supply pins
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $physical [$master getName]]} {
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $views/$design.v
set families [lsort -unique [lmap master [dict keys $physical] { regsub {x?[0-9p]*_.*$} $master {*} }]]
puts $notes "$design.v: routed netlist with the scan chains stitched, without the cells whose only pins are\
    supplies ([join $families {, }])."

# scan chains, traced through buffers and inverters from each scan input to its scan output, past
# the functional loads and output ports of each flop
proc next_stage {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inversions + [string match INV* $master]}]]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan chains: net [$net getName] reaches [llength $found] scan inputs or outputs, not one"
    }
    return [lindex $found 0]
}

set handle [open $::env(CHAIN_LIST)]
set stitched [lrange [split [string trim [read $handle]] \n] 1 end]
close $handle
set csv [open $views/scan_chains.csv w]
puts $csv "chain,scan_in,scan_out,length,clock,inversions,flops"
foreach line $stitched {
    lassign $line chain port clock length first last
    set flops {}
    set inversions 0
    set stage [next_stage [[$block findBTerm "scan_in\[$port\]"] getNet]]
    while {[lindex $stage 0] eq "flop"} {
        lassign $stage kind inst links
        lappend flops $inst
        incr inversions [expr {$links + 1}]
        set stage [next_stage [[$inst findITerm QN] getNet]]
    }
    lassign $stage kind output links
    incr inversions $links
    set names [lmap inst $flops { string map {\\ {}} [$inst getName] }]
    if {[llength $flops] != $length || [lindex $names 0] ne $first || [lindex $names end] ne $last} {
        error "scan chains: chain $chain traces to [llength $flops] flops from [lindex $names 0] to\
            [lindex $names end], and the stitch listed $length from $first to $last"
    }
    if {$output ne "scan_out\[$port\]"} {
        error "scan chains: chain $chain from scan_in\[$port\] ends at $output"
    }
    puts $csv "$chain,scan_in\[$port\],$output,$length,$clock,$inversions,[join $names { }]"
}
close $csv
puts $notes "scan_chains.csv: the [llength $stitched] scan chains as traced in the routed netlist, each with its\
    ports, length, clock tree, the inversions from scan input to scan output (every SDFH stage shifts through\
    QN) and its flops from scan input to scan output."

# constraints by mode, with the port budgets against the routed clock arrivals
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
dict for {mode sdc} $::env(MODE_SDC) {
    read_sdc -mode $mode $sdc
}
dict for {mode sdc} $::env(MODE_SDC) {
    write_sdc -mode $mode $work/$mode.sdc
    set handle [open $work/$mode.sdc]
    set written [read $handle]
    close $handle
    # the written numbers are in ps and fF, which the file itself does not state
    set handle [open $views/${design}_$mode.sdc w]
    puts $handle "set_units -time ps -capacitance fF"
    puts -nonewline $handle $written
    close $handle
}
puts $notes "${design}_func.sdc, ${design}_shift.sdc: the block's constraints of each mode as they apply to the\
    routed layout, in ps and fF. Each port budget counts from the register nearest the mean clock arrival at the\
    slow corner (-reference_pin), so the files name the block's own pins and go with the netlist and SPEF views."
close $notes
