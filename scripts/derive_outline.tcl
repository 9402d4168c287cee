set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]
set target 0.56
set ratio 1.5

# placed areas in um2
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set taps 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        incr taps
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline of the placed design
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set margin [expr {([$core xMin] - [$die xMin]) / $micron}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / $micron}]
set row_height [expr {[$site getHeight] / $micron}]
set used [expr {$cell_area + $tap_area + $macro_area}]

puts [format "standard cells  %9.1f um2" $cell_area]
puts [format "taps            %9.1f um2 (%d cells)" $tap_area $taps]
puts [format "macros          %9.1f um2 (%d)" $macro_area $macros]
puts [format "placed design   %9.1f um2 in a core of %.1f um2, %.1f%%" $used $core_area [expr {100.0 * $used / $core_area}]]

# Taps stand at a fixed pitch along every row, so their area follows the core area. The die keeps the
# margin of the placed design round the core, its height is a whole number of rows and its width a
# whole number of sites, and the row count that comes nearest the target is taken.
set tap_density [expr {$tap_area / $core_area}]
set best ""
set first_rows [expr {int(sqrt($used / $target * $ratio) / $row_height) - 20}]
for {set rows $first_rows} {$rows < $first_rows + 40} {incr rows} {
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2 * $margin}]
    set die_width [expr {round($die_height / $ratio / $site_width) * $site_width}]
    set core_width [expr {$die_width - 2 * $margin}]
    set area [expr {$core_width * $core_height}]
    set utilization [expr {($cell_area + $macro_area + $tap_density * $area) / $area}]
    if {$best eq "" || abs($utilization - $target) < abs([lindex $best 0] - $target)} {
        set best [list $utilization $die_width $die_height $core_width $core_height]
    }
}
lassign $best utilization die_width die_height core_width core_height

puts [format "outline at %.1f%%: die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um" \
    [expr {100.0 * $utilization}] $die_width $die_height [expr {$die_height / $die_width}] $core_width $core_height]
puts [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
