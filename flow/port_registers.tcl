set block [ord::get_db_block]
set core [$block getCoreArea]

# the register behind each port: the flop that drives an output, or the flops that an input
# feeds, looking through buffers and inverters
proc port_flops {net direction depth} {
    set flops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} {
            continue
        }
        if {$direction eq "INPUT" && ![$iterm isInputSignal]} {
            continue
        }
        if {[regexp {^(SDFH|DFFHQN)} $master]} {
            if {$direction eq "OUTPUT" || [[$iterm getMTerm] getName] eq "D"} {
                lappend flops $inst
            }
        } elseif {$depth > 0 && [regexp {^(BUF|INV)} $master]} {
            set pin [expr {$direction eq "OUTPUT" ? "A" : "Y"}]
            if {[[$inst findITerm $pin] getNet] ne "NULL"} {
                lappend flops {*}[port_flops [[$inst findITerm $pin] getNet] $direction [expr {$depth - 1}]]
            }
        }
    }
    return $flops
}

# row segments by height, and the taps that already stand in them
set rows {}
foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# the row segment at a height that holds x, or nothing
proc row_at {rows y x width} {
    if {![dict exists $rows $y]} {
        return ""
    }
    foreach row [dict get $rows $y] {
        set box [$row getBBox]
        if {[$box xMin] <= $x && $x + $width <= [$box xMax]} {
            return $row
        }
    }
    return ""
}

# Each register goes to the first site by its pin that no tap or other port register holds,
# stepping inward from the edge. Legalization then makes room among the placed cells.
set first_row [lindex [dict values $rows] 0 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set moved {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getNet] eq "NULL" || [regexp {^(scan_|mclk|aclk|pclk|[amp]rst_n)} $name]} {
        continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list west [expr {$pin_x - [$core xMin]}] east [expr {[$core xMax] - $pin_x}] \
        south [expr {$pin_y - [$core yMin]}] north [expr {[$core yMax] - $pin_y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]

    foreach flop [port_flops [$bterm getNet] [$bterm getIoType] 3] {
        if {[dict exists $moved [$flop getName]]} {
            continue
        }
        set width [[$flop getMaster] getWidth]
        set found 0
        for {set step 0} {$step < 40 && !$found} {incr step} {
            foreach side {0 1 -1 2 -2} {
                switch $edge {
                    west {set x [expr {[$core xMin] + $step * $width}]; set y [expr {$pin_y + $side * $row_height}]}
                    east {set x [expr {[$core xMax] - ($step + 1) * $width}]; set y [expr {$pin_y + $side * $row_height}]}
                    south {set x [expr {$pin_x + $side * $width}]; set y [expr {[$core yMin] + $step * $row_height}]}
                    north {set x [expr {$pin_x + $side * $width}]; set y [expr {[$core yMax] - ($step + 1) * $row_height}]}
                }
                set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
                set row [row_at $rows $y $x $width]
                if {$row eq ""} {
                    continue
                }
                set origin [lindex [$row getOrigin] 0]
                set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
                set free 1
                if {[dict exists $taken $y]} {
                    foreach span [dict get $taken $y] {
                        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                            set free 0
                            break
                        }
                    }
                }
                if {$free} {
                    $flop setOrient [$row getOrient]
                    $flop setLocation $x $y
                    $flop setPlacementStatus PLACED
                    dict lappend taken $y [list $x [expr {$x + $width}]]
                    dict set moved [$flop getName] 1
                    set found 1
                    break
                }
            }
        }
    }
}
puts "port registers: [dict size $moved] moved to their pins"
