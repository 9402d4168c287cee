foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}
read_db $::env(TARGET_DB)
if {[info exists ::env(TARGET_CASE)]} {
    source $::env(TARGET_CASE)
}
read_sdc $::env(TIMING_SDC)
source [file join [file dirname [info script]] mclk_sinks.tcl]

set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]
set target 56.0
set tolerance 1.0
# the clock tree, hold buffers and repair are planned to add 6 to 8 points
set grown_limit 64.0

# areas as the floorplan check counts them, with fill and decap left out
set counts {cells 0 taps 0 macros 0 fill 0}
set areas {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind fill
    } else {
        set kind cells
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

# stage of the database
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set sinks [mclk_sinks]
set flops [llength [lsearch -all -exact [lmap {pin info} $sinks {dict get $info kind}] flop]]
set tree [expr {$flops > 0 && 2 * [unbuffered_flops $sinks] <= $flops}]
if {$unplaced > 0} {
    set stage floorplan
} elseif {$routed} {
    set stage routed
} elseif {$tree} {
    set stage clock_tree
} else {
    set stage placed
}

puts "stage $stage"
foreach kind {cells taps macros fill} {
    puts [format "%s count %d area_um2 %.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "core_area_um2 %.1f" $core_area]
if {$core_area <= 0} {
    puts "utilization FAIL: the database has no core area"
    exit 1
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization_pct %.1f" $utilization]

if {$stage in {floorplan placed}} {
    set passed [expr {abs($utilization - $target) <= $tolerance}]
    set rule [format "%.0f +- %.0f before the clock tree" $target $tolerance]
} else {
    set passed [expr {$utilization >= $target - $tolerance && $utilization <= $grown_limit}]
    set rule [format "%.0f to %.0f after the clock tree" [expr {$target - $tolerance}] $grown_limit]
}
puts [format "utilization %s: %.1f%% of the core at stage %s (%s)" [expr {$passed ? "PASS" : "FAIL"}] \
    $utilization $stage $rule]
exit [expr {!$passed}]
