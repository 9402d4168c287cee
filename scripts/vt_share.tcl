read_db $::env(TARGET_DB)
if {[info exists ::env(TARGET_CASE)]} {
    source $::env(TARGET_CASE)
}

set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]
set slvt_limit 32.0

# standard cells by threshold voltage, from the master name's suffix; taps, fill and decap left out
set counts {SLVT 0 LVT 0 RVT 0 other 0}
set areas {SLVT 0.0 LVT 0.0 RVT 0.0 other 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    switch -glob -- [$master getName] {
        *_SL {set vt SLVT}
        *_L {set vt LVT}
        *_R {set vt RVT}
        default {set vt other}
    }
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
if {$cells == 0} {
    puts "vt_share FAIL: no standard cells in [file tail $::env(TARGET_DB)]"
    exit 1
}
puts "cells $cells area_um2 [format %.1f $area]"
foreach vt {SLVT LVT RVT other} {
    puts [format "%s cells %d share_pct %.1f area_um2 %.1f area_pct %.1f" $vt [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / $cells}] [dict get $areas $vt] [expr {100.0 * [dict get $areas $vt] / $area}]]
}

set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set passed [expr {$share <= $slvt_limit}]
puts [format "vt_share %s: SLVT %.1f%% of %d cells (at most %.0f%%)" [expr {$passed ? "PASS" : "FAIL"}] $share $cells $slvt_limit]
exit [expr {!$passed}]
