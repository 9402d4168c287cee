foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}
read_db $::env(TARGET_DB)
if {[info exists ::env(TARGET_CASE)]} {
    source $::env(TARGET_CASE)
}
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(TARGET_SPEF)]} {
    read_spef $::env(TARGET_SPEF)
} else {
    estimate_parasitics -placement
}
source [file join [file dirname [info script]] mclk_sinks.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set sinks [mclk_sinks]

# cells between the root and the regional gates
set trunk {}
foreach inst [$clock_block getInsts] {
    if {[cell_kind [[$inst getMaster] getName]] eq "gate"} {
        lassign [net_origin [[$inst findITerm CLK] getNet]] origin path
        foreach cell $path {
            dict set trunk $cell 1
        }
    }
}

# An arrival is the mean of the early and late arrivals, which under the symmetric 5% derate is the
# delay without derate. The timing budget holds the derate as a term of its own, and the port budgets
# count from the same mean.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

set groups {}
set all_arrivals {}
set untraced 0
set flop_count 0
dict for {pin info} $sinks {
    if {[dict get $info kind] ne "flop"} {
        continue
    }
    incr flop_count
    set arrival [arrival $pin]
    if {[dict get $info origin] eq "" || $arrival eq ""} {
        incr untraced
        continue
    }

    if {[dict get $info origin] ne $clock_root} {
        set group [list region [dict get $info origin]]
    } else {
        # an ungated flop belongs to the first cell below the trunk on its path
        set path [dict get $info path]
        set tap [expr {[llength $path] ? [lindex $path end] : $clock_root}]
        foreach cell $path {
            if {![dict exists $trunk $cell]} {
                set tap $cell
                break
            }
        }
        set group [list tap $tap]
    }
    dict lappend groups $group $arrival
    lappend all_arrivals $arrival
}

# what keeps the figures from being measured
set unmeasured {}
set unmodelled [unmodelled_masters]
if {[llength $unmodelled]} {
    lappend unmeasured "[llength $unmodelled] masters without a timing model, such as [lindex $unmodelled 0]"
}
if {$flop_count == 0} {
    lappend unmeasured "no register clock pins on mclk"
}
if {$untraced > 0} {
    lappend unmeasured "$untraced flops with no arrival or no path back to mclk"
}
set unbuffered [unbuffered_flops $sinks]
if {$flop_count > 0 && 2 * $unbuffered > $flop_count} {
    lappend unmeasured "$unbuffered of $flop_count flops have no buffer on their clock path, so the tree is not built"
    set groups {}
    set all_arrivals {}
}

# figures by group
set failures 0
proc report_group {kind name arrivals} {
    set count [llength $arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    set skew [expr {$latest - $earliest}]
    set passed [expr {$latest <= $::insertion_limit && $skew <= $::skew_limit}]
    if {!$passed} {
        incr ::failures
    }
    set gate_arrival ""
    if {$kind eq "region"} {
        set gate_arrival [format " gate_ps %.1f" [arrival [get_pins $name/CLK]]]
    }
    puts [format "%s %s flops %d min_ps %.1f mean_ps %.1f max_ps %.1f skew_ps %.1f%s %s" \
        $kind $name $count $earliest $mean $latest $skew $gate_arrival [expr {$passed ? "PASS" : "FAIL"}]]
}

foreach group [lsort -index 0 [lsort -index 1 [dict keys $groups]]] {
    report_group {*}$group [dict get $groups $group]
}
if {[llength $all_arrivals]} {
    report_group all mclk $all_arrivals
}

# register file clock pins, listed but not judged
foreach {pin origin} [mclk_macro_pins] {
    puts [format "macro %s origin %s arrival_ps %.1f" [get_full_name $pin] $origin [arrival $pin]]
}

foreach reason $unmeasured {
    puts "unmeasured $reason"
}
set judged [expr {[dict size $groups] + ([llength $all_arrivals] > 0)}]
if {[llength $unmeasured]} {
    puts "clock_report FAIL: not measured"
} elseif {$failures} {
    puts "clock_report FAIL: $failures of $judged groups over $insertion_limit ps insertion or $skew_limit ps skew"
} else {
    puts "clock_report PASS: $judged groups within $insertion_limit ps insertion and $skew_limit ps skew"
}
exit [expr {$failures > 0 || [llength $unmeasured] > 0}]
