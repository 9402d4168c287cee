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

proc release_wire {name} {
    set net [[ord::get_db_block] findNet $name]
    $net destroySWires
    $net clearSpecial
    [dict get $::held $name] attach $net
    dict unset ::held $name
}

# Where the router leaves violations against held wires, those nets get their wires back as
# ordinary ones, which it may move, and it routes again. From the second round on, held wires
# near a violation between other nets go back too.
for {set round 1} {$round <= 5} {incr round} {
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
    set released 0
    foreach name [dict keys $nearby] {
        if {[dict exists $held $name]} {
            release_wire $name
            puts $report "released $name"
            incr released
        }
    }
    puts $report "route round $round: $count violations, $released held wires released near them"
    if {$count == 0 || $released == 0} {
        break
    }
}
foreach name [dict keys $held] {
    release_wire $name
}
file copy -force $drc $::env(REPORTS_DIR)/eco_route_drc.rpt

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
