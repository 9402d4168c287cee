read_db $::env(CHAIN_DB)
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# the chains as they now run, from each scan input through the SI pins to its scan output
proc chain_next {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend nets [output_net $inst]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                return $bterm
            }
        }
    }
    return NULL
}

set release_chains [open $::env(CHAIN_LIST)]
set chain_lines [lrange [split [string trim [read $release_chains]] \n] 1 end]
close $release_chains
set chains [open $::env(CHAIN_REPORT) w]
puts $chains "chain port clock flops first last"
foreach line $chain_lines {
    lassign $line chain port clock
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set flops {}
    while {1} {
        set next [chain_next $net]
        if {$next eq "NULL" || [string match *dbBTerm* $next]} {
            break
        }
        lappend flops [$next getName]
        set net [[$next findITerm QN] getNet]
    }
    if {$next eq "NULL" || [$next getName] ne "scan_out\[$port\]"} {
        set last [lindex $flops end]
        error "eco: chain $chain stops after [llength $flops] flops at $last"
    }
    puts $chains "$chain $port $clock [llength $flops] [lindex $flops 0] [lindex $flops end]"
}
close $chains

