# a placed netlist with the A1 and B inputs of one and-or or or-and gate swapped, which the equivalence check must refuse
# The gate is taken from the logic in front of the APB read data registers, so that a read shortly after reset
# shows the fault. A fault deep in the channel needs the memory started first, which the search does not reach.
set block [ord::get_db_block]

proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDFH|DFF|ICG)} $master]}]
}

# the D nets of the registers behind the APB read data, looking through the port buffers
set queue {}
foreach bterm [$block getBTerms] {
    if {![string match apb_prdata* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[is_register $driver]} {
            lappend queue [[$driver findITerm D] getNet]
            break
        }
        set net [[$driver findITerm A] getNet]
    }
}
set queue [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queue]

# breadth first through the logic in front of them, up to the next registers
set seen {}
set gate ""
while {[llength $queue] > 0 && $gate eq ""} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            continue
        }
        set first_pin [$inst findITerm A1]
        set second_pin [$inst findITerm B]
        if {$second_pin eq "NULL"} {
            set second_pin [$inst findITerm B1]
        }
        if {[regexp {^(AO|OA)} [[$inst getMaster] getName]] && $first_pin ne "NULL" && $second_pin ne "NULL"} {
            set first [$first_pin getNet]
            set second [$second_pin getNet]
            if {$first ne "NULL" && $second ne "NULL" && $first ne $second} {
                set gate $inst
                break
            }
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }
}
if {$gate eq ""} {
    error "case: no and-or gate with distinct A1 and B nets in front of the APB read data"
}

$first_pin disconnect
$second_pin disconnect
$first_pin connect $second
$second_pin connect $first
puts "case: [[$first_pin getMTerm] getName] ([$first getName]) and [[$second_pin getMTerm] getName] ([$second getName]) of [$gate getName] ([[$gate getMaster] getName]) swapped"
