foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}
read_db $::env(TARGET_DB)
if {[info exists ::env(TARGET_CASE)]} {
    source $::env(TARGET_CASE)
}
read_sdc $::env(TIMING_SDC)
source [file join [file dirname [info script]] mclk_sinks.tcl]

set target 85.0
set sinks [mclk_sinks]

# flops by regional gate
set regions {}
set flops 0
set gated 0
set untraced 0
dict for {pin info} $sinks {
    if {[dict get $info kind] ne "flop"} {
        continue
    }
    incr flops
    set origin [dict get $info origin]
    if {$origin eq ""} {
        incr untraced
    } elseif {$origin ne $clock_root} {
        incr gated
        dict incr regions $origin
    }
}
foreach region [lsort [dict keys $regions]] {
    puts "region $region flops [dict get $regions $region]"
}
puts "ungated flops [expr {$flops - $gated - $untraced}]"

# register file clock pins are listed and not counted
foreach {pin origin} [mclk_macro_pins] {
    puts "macro [get_full_name $pin] origin $origin"
}

set unmodelled [unmodelled_masters]
if {$flops == 0 || $untraced > 0 || [llength $unmodelled]} {
    puts "gating_share FAIL: $flops register clock pins on mclk, $untraced not traced back to mclk,\
        [llength $unmodelled] masters without a timing model"
    exit 1
}
set share [expr {100.0 * $gated / $flops}]
puts [format "gated_share_pct %.1f" $share]
set passed [expr {$share >= $target}]
puts [format "gating_share %s: %d of %d mclk flops behind a regional gate, %.1f%% (at least %.0f%%)" \
    [expr {$passed ? "PASS" : "FAIL"}] $gated $flops $share $target]
exit [expr {!$passed}]
