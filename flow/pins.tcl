set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# bit ports of each bus, lowest index first
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
        dict lappend buses $bus [list $index $name]
    } else {
        dict lappend buses $name [list 0 $name]
    }
}

proc expand_ports {buses word} {
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $word -> bus low high]} {
        set bits {}
        foreach bit [lsort -integer -index 0 [dict get $buses $bus]] {
            if {[lindex $bit 0] >= $low && [lindex $bit 0] <= $high} {
                lappend bits [lindex $bit 1]
            }
        }
        return $bits
    }
    if {![dict exists $buses $word]} {
        error "pin order: no port $word"
    }
    return [lmap bit [lsort -integer -index 0 [dict get $buses $word]] {lindex $bit 1}]
}

set order_file [file join [file dirname [info script]] pin_order.cfg]
set listing [open $order_file]
set lines [split [read $listing] \n]
close $listing

set placed {}
foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    lassign $words edge from to
    set ports {}
    foreach word [lrange $words 3 end] {
        set parts [lmap part [split $word +] {expand_ports $buses $part}]
        if {[llength $parts] == 1} {
            lappend ports {*}[lindex $parts 0]
            continue
        }
        foreach first [lindex $parts 0] second [lindex $parts 1] {
            foreach port [list $first $second] {
                if {$port ne ""} {
                    lappend ports $port
                }
            }
        }
    }

    set count [llength $ports]
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {$from + ($to - $from) * ($index + 0.5) / $count}]
        switch $edge {
            west {set layer M4; set location [list 0 [expr {$share * $die_height}]]}
            east {set layer M4; set location [list $die_width [expr {$share * $die_height}]]}
            south {set layer M5; set location [list [expr {$share * $die_width}] 0]}
            north {set layer M5; set location [list [expr {$share * $die_width}] $die_height]}
            default {error "pin order: unknown edge $edge"}
        }
        set port [lindex $ports $index]
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        lappend placed $port
    }
}

# every port has its place in the order file
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        error "pin order: [$bterm getName] is not in [file tail $order_file]"
    }
}
