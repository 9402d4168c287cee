source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_eco_grt.odb 5_1_eco_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) a]

proc read_names {path} {
    set names {}
    set handle [open $path]
    foreach name [split [string trim [read $handle]] \n] {
        dict set names $name 1
    }
    close $handle
    return $names
}
set kept_names [read_names $::env(RESULTS_DIR)/5_1_eco_kept.txt]

proc bins {x0 y0 x1 y1} {
    set keys {}
    for {set x [expr {$x0 / 2000}]} {$x <= $x1 / 2000} {incr x} {
        for {set y [expr {$y0 / 2000}]} {$y <= $y1 / 2000} {incr y} {
            lappend keys $x,$y
        }
    }
    return $keys
}

# pins of the ECO's cells
set pin_bins {}
set pin_areas {}
foreach name [dict keys [read_names $::env(RESULTS_DIR)/5_1_eco_cells.txt]] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set pin [llength $pin_areas]
        lappend pin_areas $area
        foreach key [bins {*}$area] {
            dict lappend pin_bins $key $pin
        }
    }
}

proc pins_under {x0 y0 x1 y1} {
    set pins {}
    foreach key [bins $x0 $y0 $x1 $y1] {
        if {![dict exists $::pin_bins $key]} {
            continue
        }
        foreach pin [dict get $::pin_bins $key] {
            lassign [lindex $::pin_areas $pin] a0 b0 a1 b1
            if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# A held wire keeps its shapes but not its net's non-default rule, so the router would put new
# wires on the track beside a clock wire that the rule kept clear in the release. Those tracks are
# blocked for the route wherever they are still free, from M4 up, where the tree's trunk runs.
set strips {}
set strip_bins {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$rule eq "NULL" || $wire eq "NULL" || ![dict exists $kept_names [$net getName]]} {
        continue
    }
    set spacings {}
    foreach layer_rule [$rule getLayerRules] {
        dict set spacings [[$layer_rule getLayer] getName] [$layer_rule getSpacing]
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [$shape getTechLayer]
        set layer_name [$layer getName]
        if {[$layer getRoutingLevel] < 4 || ![dict exists $spacings $layer_name]} {
            continue
        }
        set pitch [$layer getPitch]
        set width [$layer getWidth]
        set spacing [$layer getSpacing]
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        if {[$layer getDirection] eq "HORIZONTAL"} {
            lassign [list $x0 $x1 $y0 $y1] low high side0 side1
        } else {
            lassign [list $y0 $y1 $x0 $x1] low high side0 side1
        }
        if {$high - $low <= $side1 - $side0} {
            continue
        }
        set centre [expr {($side0 + $side1) / 2}]
        set half [expr {($side1 - $side0) / 2}]
        foreach sign {-1 1} {
            for {set step 1} {1} {incr step} {
                set gap [expr {$step * $pitch - $width / 2 - $half}]
                if {$gap >= [dict get $spacings $layer_name]} {
                    break
                }
                if {$gap < $spacing} {
                    continue
                }
                set track [expr {$centre + $sign * $step * $pitch}]
                set strip [llength $strips]
                lappend strips [list $layer_name [$layer getDirection] $track $low $high $width $spacing]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set area [list $low [expr {$track - $width / 2}] $high [expr {$track + $width / 2}]]
                } else {
                    set area [list [expr {$track - $width / 2}] $low [expr {$track + $width / 2}] $high]
                }
                foreach key [bins {*}$area] {
                    dict lappend strip_bins $layer_name,$key $strip
                }
            }
        }
    }
}

# parts of a strip that other shapes take, with an end-of-line margin
set strip_taken {}
proc take_strips {layer_name x0 y0 x1 y1} {
    foreach key [bins $x0 $y0 $x1 $y1] {
        if {![dict exists $::strip_bins $layer_name,$key]} {
            continue
        }
        foreach strip [dict get $::strip_bins $layer_name,$key] {
            lassign [lindex $::strips $strip] name direction track low high width spacing
            if {$direction eq "HORIZONTAL"} {
                lassign [list $x0 $x1 $y0 $y1] along0 along1 side0 side1
            } else {
                lassign [list $y0 $y1 $x0 $x1] along0 along1 side0 side1
            }
            set margin [expr {$width / 2 + $spacing}]
            if {$side1 <= $track - $margin || $side0 >= $track + $margin} {
                continue
            }
            set end [expr {2 * ($width + $spacing)}]
            if {$along1 + $end <= $low || $along0 - $end >= $high} {
                continue
            }
            dict lappend ::strip_taken $strip [list [expr {$along0 - $end}] [expr {$along1 + $end}]]
        }
    }
}
proc take_wire_strips {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
        set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer_name $layers {
        take_strips $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer_name $layers {
                take_strips $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        take_strips M4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            take_strips [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# The router moves sound neighbouring wires to make way, so every wire that it need not touch
# is lent to its net as special wiring for the route, and given back after it.
set held {}
set held_bins {}
set crossings {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || ![dict exists $kept_names [$net getName]]} {
        continue
    }
    set name [$net getName]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set swire [odb::dbSWire_create $net ROUTED]
    set areas {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set bottom [[$via getBottomLayer] getName]
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            set bottom [[$shape getTechLayer] getName]
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        set area [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lappend areas $area
        take_wire_strips $shape
        if {$bottom in {M1 M2}} {
            foreach pin [pins_under {*}$area] {
                dict lappend crossings $pin [list $name [$shape yMin] [$shape yMax]]
            }
        }
    }
    foreach key [lsort -unique [concat {*}[lmap area $areas {bins {*}$area}]]] {
        dict lappend held_bins $key $name
    }
    $wire detach
    $net setSpecial
    dict set held $name $wire
}

proc release_wire {name} {
    set net [[ord::get_db_block] findNet $name]
    $net destroySWires
    $net clearSpecial
    [dict get $::held $name] attach $net
    dict unset ::held $name
}

# A pin that held wires leave fewer than two free M2 tracks across has no way in, so the wires
# over it go back to the router, which may move them.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M2]] getGridY]
set shut 0
dict for {pin over} $crossings {
    lassign [lindex $pin_areas $pin] x0 y0 x1 y1
    set free 0
    foreach track $tracks {
        if {$track < $y0 || $track > $y1} {
            continue
        }
        set taken 0
        foreach crossing $over {
            lassign $crossing name bottom top
            if {$track >= $bottom && $track <= $top} {
                set taken 1
                break
            }
        }
        incr free [expr {!$taken}]
    }
    if {$free >= 2} {
        continue
    }
    incr shut
    foreach crossing $over {
        set name [lindex $crossing 0]
        if {[dict exists $held $name]} {
            release_wire $name
            puts $report "movable $name"
        }
    }
}
puts $report "wires held through the route [dict size $held], ECO pins with too few tracks $shut"

# the free parts of each strip become blockages for the route
set blockages {}
set blocked 0
for {set strip 0} {$strip < [llength $strips]} {incr strip} {
    lassign [lindex $strips $strip] layer_name direction track low high width spacing
    set taken {}
    if {[dict exists $strip_taken $strip]} {
        set taken [lsort -integer -index 0 [dict get $strip_taken $strip]]
    }
    set start $low
    foreach part [concat $taken [list [list $high $high]]] {
        lassign $part taken0 taken1
        set stop [expr {min($taken0, $high)}]
        if {$stop - $start >= 2 * ($width + $spacing)} {
            set layer [[ord::get_db_tech] findLayer $layer_name]
            if {$direction eq "HORIZONTAL"} {
                set area [list $start [expr {$track - $width / 2}] $stop [expr {$track + $width / 2}]]
            } else {
                set area [list [expr {$track - $width / 2}] $start [expr {$track + $width / 2}] $stop]
            }
            lappend blockages [odb::dbObstruction_create $block $layer {*}$area]
            incr blocked [expr {$stop - $start}]
        }
        set start [expr {max($start, $taken1)}]
    }
}
puts $report "tracks beside clock wires blocked [llength $blockages] times, [expr {$blocked / $dbu}] um"

# Where the router leaves violations against held wires, those nets get their wires back as
# ordinary ones, which it may move, and it routes again. From the second round on, held wires
# near a violation between other nets go back too.
set rounds 5
if {[info exists ::env(ECO_ROUTE_ROUNDS)]} {
    set rounds $::env(ECO_ROUTE_ROUNDS)
}
for {set round 1} {$round <= $rounds} {incr round} {
    set drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
    detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
    set handle [open $drc]
    set text [read $handle]
    close $handle
    set count [regexp -all {violation type:} $text]
    set nearby {}
    foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
            {srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
        set named 0
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set name [string range $source 4 end]
            if {[dict exists $held $name]} {
                dict set nearby $name 1
                set named 1
            }
        }
        if {$named || $round == 1} {
            continue
        }
        set margin 0.2
        set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
            expr {round($value * $dbu)}
        }]
        lassign $area a0 b0 a1 b1
        foreach key [bins {*}$area] {
            if {![dict exists $held_bins $key]} {
                continue
            }
            foreach name [dict get $held_bins $key] {
                if {![dict exists $held $name] || [dict exists $nearby $name]} {
                    continue
                }
                foreach box [[lindex [[$block findNet $name] getSWires] 0] getWires] {
                    if {[$box xMin] < $a1 && [$box xMax] > $a0 && [$box yMin] < $b1 && [$box yMax] > $b0} {
                        dict set nearby $name 1
                        break
                    }
                }
            }
        }
    }
    if {$count != [llength [regexp -all -inline {srcs:} $text]]} {
        error "eco: $drc has violations without sources"
    }
    # The clock tree's wires stay, since a rerouted clock wire moves the skew that hold was
    # repaired against. The new wires beside them are the ones to move.
    set released 0
    foreach name [dict keys $nearby] {
        if {![dict exists $held $name]} {
            continue
        }
        if {[[$block findNet $name] isDoNotTouch]} {
            puts $report "clock wire kept $name"
            continue
        }
        release_wire $name
        puts $report "released $name"
        incr released
    }
    puts $report "route round $round: $count violations, $released held wires released near them"
    if {$count == 0 || $released == 0} {
        break
    }
}
foreach name [dict keys $held] {
    release_wire $name
}
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
file copy -force $drc $::env(REPORTS_DIR)/eco_route_drc.rpt

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
