# one flop of the chain on scan_in[5] takes its scan input from three flops upstream,
# which shortens that chain by two flops and leaves its inversion unchanged
set block [ord::get_db_block]
set port 5
set position 200

# the scan flop that a net reaches, looking through buffers
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[string match BUF* $master] && [$iterm isInputSignal]} {
            set flop [next_flop [[$inst findITerm Y] getNet]]
            if {$flop ne ""} {
                return $flop
            }
        }
    }
    return ""
}

set chain {}
set net [[$block findBTerm "scan_in\[$port\]"] getNet]
while {[llength $chain] <= $position} {
    set flop [next_flop $net]
    if {$flop eq ""} {
        error "case: the chain on scan_in\[$port\] ends after [llength $chain] flops"
    }
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
}

set victim [lindex $chain $position]
set source [lindex $chain [expr {$position - 3}]]
set scan_input [$victim findITerm SI]
$scan_input disconnect
$scan_input connect [[$source findITerm QN] getNet]
puts "case: SI of [$victim getName], flop $position on scan_in\[$port\], now from QN of [$source getName]"
