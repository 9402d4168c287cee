source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_release.odb 5_0_release.sdc

set db [ord::get_db]
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/fastroute.tcl
remove_fillers

source $::env(ECO_PATCH)
set report [open $::env(ECO_REPORT) w]

# names in the database escape the brackets of the netlists' names
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [db_name $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco: no net $name in the released layout"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the released layout"
    }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc new_net {name} {
    set block [ord::get_db_block]
    set label eco_[string map {[ _ ] _} $name]
    set net [$block findNet $label]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $label]
        lappend ::eco_nets $label
    }
    return $net
}

set eco_nets {}
set eco_insts {}
set touched {}
set constant_count 0

# the net that a source of the patch names
proc source_net {source} {
    set kind [lindex [dict keys $source] 0]
    switch $kind {
        routed {
            set net [find_net [dict get $source routed]]
            lappend ::touched [$net getName]
            return $net
        }
        new {
            return [new_net [dict get $source new]]
        }
        register {
            set name [dict get $source register]
            set inst [[ord::get_db_block] findInst [db_name $name]]
            if {$inst ne "NULL"} {
                set net [[$inst findITerm [dict get $source pin]] getNet]
                lappend ::touched [$net getName]
                return $net
            }
            return [new_net "${name}_[dict get $source pin]"]
        }
        const {
            set value [dict get $source const]
            set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] eco_tie_[incr ::constant_count]]
            lappend ::eco_insts $tie
            set net [odb::dbNet_create [ord::get_db_block] eco_tie_net_$::constant_count]
            lappend ::eco_nets [$net getName]
            [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
            return $net
        }
    }
    error "eco: unknown source $source"
}

# new logic cells
foreach cell [dict get $patch added_cells] {
    set master [$db findMaster [dict get $cell type]]
    set inst [odb::dbInst_create $block $master eco_[dict get $cell name]]
    lappend eco_insts $inst
    dict for {pin source} [dict get $cell pins] {
        [$inst findITerm $pin] connect [source_net $source]
    }
}

# new registers, as scan flops on the clock net and scan enable of the nearest register of their domain
set added_registers {}
foreach register [dict get $patch added_registers] {
    set name [dict get $register name]
    regexp {^DFFHQNx([0-9])_ASAP7_75t_(SL|L|R)$} [dict get $register type] -> drive vt
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
    lappend eco_insts $inst
    lappend added_registers $inst
    dict for {pin source} [dict get $register pins] {
        if {$pin eq "CLK"} {
            continue
        }
        if {$pin eq "QN"} {
            [$inst findITerm QN] connect [new_net "${name}_QN"]
        } else {
            [$inst findITerm $pin] connect [source_net $source]
        }
    }

    # a register of the same module on the same clock lends its leaf clock net and scan enable
    set sibling [find_inst [dict get $register clock_peer]]
    [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
    dict set siblings $inst $sibling
    puts $report "register [$inst getName] clock [[[$sibling findITerm CLK] getNet] getName] from [$sibling getName]"
}

# pins whose input changed
foreach change [dict get $patch changed_pins] {
    if {[dict exists $change port]} {
        error "eco: a changed output port is not handled"
    }
    set inst [find_inst [dict get $change cell]]
    set pin [dict get $change pin]
    if {[dict get $change width] > 1} {
        set pin "$pin\[[dict get $change bit]\]"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        $iterm disconnect
    }
    $iterm connect [source_net [dict get $change source]]
}

# logic left without loads
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match {*SDF*} [$master getName]]
            || [string match {DFF*} [$master getName]] || [string match {ICG*} [$master getName]]
            || [lsearch -exact $eco_insts $inst] >= 0} {
            continue
        }
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$outputs == 0 || $loads > 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isInputSignal]} {
                lappend touched [$net getName]
            }
        }
        set net [output_net $inst]
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        set sweeping 1
    }
}
foreach name $removed {
    puts $report "removed $name"
}

# each new register joins the scan chain of its clock peer, right behind it
foreach inst $added_registers {
    set peer [dict get $siblings $inst]
    # the next scan input may sit behind hold buffers of the shift path
    set next NULL
    set nets [list [[$peer findITerm QN] getNet]]
    while {$next eq "NULL" && [llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set name [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$name eq "SI"} {
                set next $iterm
                break
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
                lappend nets [output_net [$iterm getInst]]
            }
        }
    }
    if {$next eq "NULL"} {
        error "eco: [$peer getName] ends its chain, so [$inst getName] cannot follow it"
    }
    set feed [$next getNet]
    $next disconnect
    $next connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $feed
    lappend touched [$feed getName]
    puts $report "scan [$inst getName] after [$peer getName]"
}

# new cells start at the mean place of what they connect to, and only they are legalized
set placed {}
foreach inst $eco_insts {
    dict set placed $inst 0
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $eco_insts {
        set count 0
        set sum_x 0
        set sum_y 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ([dict exists $placed $neighbour] && ![dict get $placed $neighbour])} {
                    continue
                }
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
}
foreach inst $eco_insts {
    if {![dict get $placed $inst]} {
        error "eco: [$inst getName] has nothing placed to sit beside"
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed $inst] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lappend locked $inst
}

# every cell of the release is held in place and as it is, while new cells move and change.
# Nets between release cells alone are held too: hold repair otherwise pads release paths that
# sign-off passed but that lie inside the flow's hold margin, which cost 1,311 buffers in run s6.
set locked_names {}
foreach inst $locked {
    dict set locked_names [$inst getName] 1
}
set held_nets {}
proc hold_release {held} {
    foreach inst $::locked {
        $inst setPlacementStatus [expr {$held ? "LOCKED" : "PLACED"}]
        $inst setDoNotTouch $held
    }
    if {!$held} {
        foreach net $::held_nets {
            $net setDoNotTouch 0
        }
        set ::held_nets {}
        return
    }
    set free {}
    foreach name $::touched {
        dict set free $name 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::locked_names [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set free [[$iterm getNet] getName] 1
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $free [$net getName]]} {
            continue
        }
        $net setDoNotTouch 1
        lappend ::held_nets $net
    }
    puts $::report "nets held for repair [llength $::held_nets]"
}

# The copied cones come sized for the new synthesis, not for where they now sit, so repair
# works on them at placement and again at global routing
proc repair_new_cells {} {
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement
}

# the clock networks, from each clock port through buffers, muxes and gates to the registers,
# are the release's tree and stay as they are
set clock_nets {}
foreach port {mclk aclk pclk scan_clk} {
    lappend clock_nets [[$block findBTerm $port] getNet]
}
set seen {}
while {[llength $clock_nets] > 0} {
    set clock_nets [lassign $clock_nets net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [regexp {^(DFF|SDF|fakeregfile)} $master]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend clock_nets [$output getNet]
            }
        }
    }
}
puts $report "clock nets held [dict size $seen]"

set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# the layout tool's own settings for the repair, where the build gives them
if {[info exists ::env(ECO_REPAIR_SETTINGS)]} {
    source $::env(ECO_REPAIR_SETTINGS)
}
hold_release 1

# A patch of thousands of cells piles up where many of them share inputs, since each starts at the
# mean place of its neighbours. Where the build asks for it, the new cells are spread among the
# locked release cells first, with room kept beside each.
if {[info exists ::env(ECO_PLACE_DENSITY)]} {
    global_placement -incremental -skip_io -routability_driven -density $::env(ECO_PLACE_DENSITY) \
        -pad_left $::env(ECO_PLACE_PADDING) -pad_right $::env(ECO_PLACE_PADDING)
}
detailed_placement
estimate_parasitics -placement
repair_new_cells
hold_release 0
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# cells that repair added are new cells too, and some that it removed are gone
set eco_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $locked_names [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        lappend eco_insts $inst
    }
}

# every net whose pins changed or moved is routed again
set rerouted {}
lappend touched {*}$eco_nets
foreach inst $eco_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
puts $report "cells added [llength $eco_insts], removed [llength $removed], nets rerouted [llength $rerouted]"

# the wires that are left, to tell later which of them the repair and global routing took off
set wire_sizes {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set wire_sizes [$net getName] [[$net getWire] length]
    }
}

# the router may take the few crowded edges that global routing leaves, where the build allows it
set congestion {}
if {[info exists ::env(ECO_ALLOW_CONGESTION)] && $::env(ECO_ALLOW_CONGESTION)} {
    set congestion -allow_congestion
}
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -congestion_iterations 30 -verbose {*}$congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

hold_release 1
global_route -start_incremental
repair_new_cells
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repair.rpt
hold_release 0
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# the wires that the route keeps, and the ECO's cells, for the routing stage
set handle [open $::env(RESULTS_DIR)/5_1_eco_kept.txt w]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL" && [dict exists $wire_sizes [$net getName]]
        && [dict get $wire_sizes [$net getName]] == [$wire length]} {
        puts $handle [$net getName]
    }
}
close $handle
set handle [open $::env(RESULTS_DIR)/5_1_eco_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $locked_names [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        puts $handle [$inst getName]
    }
}
close $handle
close $report

orfs_write_db $::env(RESULTS_DIR)/5_1_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_eco_grt.sdc
