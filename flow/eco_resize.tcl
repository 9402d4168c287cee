source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_RESIZE_DB).odb $::env(ECO_RESIZE_DB).sdc

set block [ord::get_db_block]
set db [ord::get_db]

set eco_cells {}
set handle [open $::env(RESULTS_DIR)/5_1_eco_cells.txt]
foreach name [split [string trim [read $handle]] \n] {
    dict set eco_cells $name 1
}
close $handle

if {[string match *grt* $::env(ECO_RESIZE_DB)]} {
    estimate_parasitics -global_routing
} else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}

# the faster threshold of a release cell, same footprint and pins
proc faster {master} {
    if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
        return ${base}_ASAP7_75t_L
    }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        return ${base}_ASAP7_75t_SL
    }
    return ""
}

# Release cells on the paths that miss setup, at most once each: the logic between registers of the
# release, never a register, clock cell or a cell of the patch. Only the threshold changes, so no
# cell moves and no wire changes.
proc failing_release_cells {} {
    set found {}
    foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [dict exists $::eco_cells [$inst getName]]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF|ICG|fakeregfile|TAP|FILL|DECAP)} $master] || [faster $master] eq ""} {
                continue
            }
            if {[[ord::get_db] findMaster [faster $master]] eq "NULL"} {
                continue
            }
            dict set found [$inst getName] $master
        }
    }
    return $found
}

set report [open $::env(ECO_REPORT) a]
puts "eco resize: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
set candidates [failing_release_cells]
puts "eco resize: [dict size $candidates] release cells on paths that miss setup"

# The estimate at global routing names the cells, and only those may change after routing.
if {[info exists ::env(ECO_RESIZE_LIST)] && ![string match *grt* $::env(ECO_RESIZE_DB)]} {
    set allowed {}
    set handle [open $::env(ECO_RESIZE_LIST)]
    foreach line [split [string trim [read $handle]] \n] {
        dict set allowed [lindex $line 0] 1
    }
    close $handle
    set swapped {}
    for {set round 1} {$round <= 3} {incr round} {
        set changed 0
        dict for {name master} [failing_release_cells] {
            if {![dict exists $allowed $name] || [dict exists $swapped $name]} {
                continue
            }
            set inst [$block findInst $name]
            $inst swapMaster [$db findMaster [faster $master]]
            dict set swapped $name [list $master [faster $master]]
            incr changed
        }
        puts "eco resize: round $round, $changed release cells to a faster threshold"
        if {$changed == 0} {
            break
        }
    }

    # a faster cell must not cost hold, so any that a hold miss runs through goes back
    set reverted 0
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
            if {[dict exists $swapped $name]} {
                [$block findInst $name] swapMaster [$db findMaster [lindex [dict get $swapped $name] 0]]
                dict unset swapped $name
                incr reverted
            }
        }
    }
    dict for {name masters} $swapped {
        puts $report "resized $name [lindex $masters 0] [lindex $masters 1]"
    }
    puts "eco resize: [dict size $swapped] release cells resized, $reverted taken back for hold"
    puts "eco resize: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
} else {
    set handle [open $::env(ECO_RESIZE_OUT) w]
    dict for {name master} $candidates {
        puts $handle "$name $master [faster $master]"
    }
    close $handle
}
close $report
