set db [ord::get_db]
set block [ord::get_db_block]
set max_length 500
set functional_clocks {mclk aclk pclk}

# functional clock ports behind a clock net, through buffers, clock gates and the root muxes
set ::scan_clock_roots {}
proc clock_roots {net} {
    set name [$net getName]
    if {[dict exists $::scan_clock_roots $name]} {
        return [dict get $::scan_clock_roots $name]
    }
    set roots {}
    foreach bterm [$net getBTerms] {
        lappend roots [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set inputs [list [$inst findITerm CLK]]
        } else {
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend inputs $input
                }
            }
        }
        foreach input $inputs {
            if {[$input getNet] ne "NULL"} {
                lappend roots {*}[clock_roots [$input getNet]]
            }
        }
    }
    set roots [lsort -unique $roots]
    dict set ::scan_clock_roots $name $roots
    return $roots
}

# a new buffer at a port, inside the core next to its pin
proc port_buffer {bterm name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [ord::microns_to_dbu 2])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [ord::microns_to_dbu 2])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# the net behind an input port's buffer, with a buffer added where the port has none yet
proc buffered_input {bterm} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set driven [[lindex $loads 0] getInst]
        if {[string match BUF* [[$driven getMaster] getName]]} {
            return [[$driven findITerm Y] getNet]
        }
    }
    if {[llength $loads] == 0} {
        set label [string map {[ _ ] {}} [$bterm getName]]
        set buffer [port_buffer $bterm ${label}_buffer]
        set inner [odb::dbNet_create $block ${label}_buffered]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        return $inner
    }
    return $net
}

# scan flops by clock tree
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set roots {}
    foreach root [clock_roots [[$inst findITerm CLK] getNet]] {
        if {$root in $functional_clocks} {
            lappend roots $root
        }
    }
    if {[llength $roots] != 1} {
        error "scan stitch: [$inst getName] is clocked from {$roots}, not from one functional root"
    }
    lassign [$inst getLocation] x y
    dict lappend domains [lindex $roots 0] [list $inst $x $y]
}

# chains per tree, one for each scan port pair, at most 500 flops each
set chain_counts $::env(SCAN_CHAINS)
set port_count 0
while {[$block findBTerm "scan_in\[$port_count\]"] ne "NULL"} {
    incr port_count
}
set total 0
dict for {clock count} $chain_counts {
    incr total $count
}
if {$total != $port_count} {
    error "scan stitch: SCAN_CHAINS gives $total chains for $port_count scan port pairs"
}
dict for {clock flops} $domains {
    if {![dict exists $chain_counts $clock]} {
        error "scan stitch: SCAN_CHAINS has no chains for the [llength $flops] flops on $clock"
    }
    if {[llength $flops] > $max_length * [dict get $chain_counts $clock]} {
        error "scan stitch: [llength $flops] flops on $clock do not fit in [dict get $chain_counts $clock] chains of $max_length"
    }
}
dict for {clock count} $chain_counts {
    if {![dict exists $domains $clock]} {
        error "scan stitch: SCAN_CHAINS gives chains to $clock, which clocks no scan flop"
    }
}

# order by location: each tree is cut into stripes of equal count from west to east, and each
# stripe runs south along its west half and back north along its east half, so both ends lie
# near the scan pins on the north edge
set chains {}
dict for {clock flops} $domains {
    set count [dict get $chain_counts $clock]
    set flops [lsort -integer -index 1 $flops]
    set size [llength $flops]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set first [expr {$stripe * $size / $count}]
        set last [expr {($stripe + 1) * $size / $count - 1}]
        set members [lrange $flops $first $last]
        set middle [lindex $members [expr {[llength $members] / 2}] 1]
        set west {}
        set east {}
        foreach flop $members {
            if {[lindex $flop 1] < $middle} {
                lappend west $flop
            } else {
                lappend east $flop
            }
        }
        set order [concat [lsort -integer -decreasing -index 2 $west] [lsort -integer -index 2 $east]]
        lappend chains [list $middle $clock $order]
    }
}
set chains [lsort -integer -index 0 $chains]

# scan ports spread over the chains from west to east
set port_order {}
for {set index 0} {$index < $port_count} {incr index} {
    lappend port_order [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]]
}
set port_order [lsort -integer -index 1 $port_order]

# stitch
set enable_source [buffered_input [$block findBTerm scan_en]]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
puts $report "chain port clock flops first last"
set chain_index 0
foreach chain $chains {
    lassign $chain middle clock order
    set port [lindex $port_order [expr {int(($chain_index + 0.5) * $port_count / [llength $chains])}] 0]

    set previous [buffered_input [$block findBTerm "scan_in\[$port\]"]]
    set sum_x 0
    set sum_y 0
    foreach flop $order {
        lassign $flop inst x y
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $previous
        }
        incr sum_x $x
        incr sum_y $y
    }

    # the last QN takes over the scan output from the tie cell that held it low, through a port buffer
    set output [$block findBTerm "scan_out\[$port\]"]
    set tied [$output getNet]
    $output disconnect
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            break
        }
        set upstream "NULL"
        if {[string match BUF* $master]} {
            set upstream [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied $upstream
    }
    set buffer [port_buffer $output "scan_out_buffer_$port"]
    set outer [odb::dbNet_create $block "scan_out_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $outer
    $output connect $outer

    # scan enable buffer at the chain's centre
    set length [llength $order]
    set enable_net [odb::dbNet_create $block "scan_enable_$chain_index"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$chain_index"]
    [$buffer findITerm A] connect $enable_source
    [$buffer findITerm Y] connect $enable_net
    $buffer setLocation [expr {$sum_x / $length}] [expr {$sum_y / $length}]
    $buffer setPlacementStatus PLACED
    foreach flop $order {
        set enable [[lindex $flop 0] findITerm SE]
        $enable disconnect
        $enable connect $enable_net
    }

    puts $report "$chain_index $port $clock $length [[lindex $order 0 0] getName] [[lindex $order end 0] getName]"
    incr chain_index
}
close $report

set lengths {}
foreach chain $chains {
    lappend lengths [llength [lindex $chain 2]]
}
puts "scan stitch: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# supplies of the new buffers
global_connect
