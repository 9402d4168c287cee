set db [ord::get_db]
set block [ord::get_db_block]

# taps of the mclk trunk and the aclk and pclk roots, as the trunk script named them
set taps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_tap_* $name] || $name in {clock_aclk_root clock_pclk_root}} {
        lappend taps [list $inst A Y]
    } elseif {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        lappend taps [list $inst CLK GCLK]
    }
}

proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[tree_sinks [$output getNet]]
                }
            }
        } elseif {![$master isBlock]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach name $pins {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock balance: no arrival at [lindex $pins 0] and the rest of its tap"
    }
    return [expr {$total / $count}]
}

# one buffer in front of a tap input, placed on the tap
proc pad_tap {inst pin index} {
    set block [ord::get_db_block]
    set input [$inst findITerm $pin]
    set trunk [$input getNet]
    set name "clock_pad_[string map {. _ / _} [$inst getName]]_$index"
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
    lassign [$inst getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $trunk setDoNotTouch 0
    $input disconnect
    [$pad findITerm A] connect $trunk
    [$pad findITerm Y] connect $net
    $input connect $net
    $trunk setDoNotTouch 1
    $net setDoNotTouch 1
    $pad setDoNotTouch 1
}

set tap_sinks {}
foreach tap $taps {
    lassign $tap inst pin output
    dict set tap_sinks [$inst getName] [tree_sinks [[$inst findITerm $output] getNet]]
}

# pad the early taps to the latest one, a buffer a round, until each lies within half a buffer of it
set step 18.0
set pad_above [expr {$step / 2}]

# With CLOCK_PAD_BELOW_LATEST a tap is padded only while a whole buffer still leaves it early. A tap
# padded past the latest one raises the highest insertion, which crossed the limit of 350 ps in
# release 1.2's first layout.
if {[info exists ::env(CLOCK_PAD_BELOW_LATEST)] && $::env(CLOCK_PAD_BELOW_LATEST)} {
    set pad_above $step
}
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set means {}
    foreach tap $taps {
        set name [[lindex $tap 0] getName]
        dict set means $name [mean_arrival [dict get $tap_sinks $name]]
    }
    if {$round == 0} {
        set latest [tcl::mathfunc::max {*}[dict values $means]]
    }
    set padded 0
    foreach tap $taps {
        lassign $tap inst pin
        set name [$inst getName]
        set short [expr {$latest - [dict get $means $name]}]
        puts [format "clock balance round %d: %-36s mean %6.1f ps, %5.1f ps early" $round $name [dict get $means $name] $short]
        if {$short > $pad_above} {
            pad_tap $inst $pin $round
            incr padded
        }
    }
    if {$padded == 0} {
        break
    }
}
