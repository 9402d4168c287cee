# The clock scripts source this after reading the libraries, the database and the constraints.
# An origin is the regional clock gate above a clock pin, or the mclk port where there is none, and
# a path lists the cells from that origin down to the pin.

set clock_block [ord::get_db_block]
set clock_root [get_full_name [get_property [get_clocks mclk] sources]]
set cell_kinds {}
set net_origins {}

# A clock gate has a clock input that clocks no register inside it, which tells it from a flop
# without the Liberty properties that only some timers give.
proc cell_kind {master} {
    if {[dict exists $::cell_kinds $master]} {
        return [dict get $::cell_kinds $master]
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set clock_inputs 0
    set register_clocks 0
    if {$cell ne ""} {
        foreach port [get_lib_pins -of_objects $cell] {
            if {[get_property $port direction] eq "input"} {
                incr clock_inputs [get_property $port is_clock]
                incr register_clocks [get_property $port is_register_clock]
            }
        }
    }
    if {$cell eq ""} {
        set kind unknown
    } elseif {[[[ord::get_db] findMaster $master] isBlock]} {
        set kind macro
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $cell is_inverter]} {
        set kind inverter
    } elseif {$register_clocks > 0} {
        set kind register
    } elseif {$clock_inputs > 0} {
        set kind gate
    } else {
        set kind logic
    }
    dict set ::cell_kinds $master $kind
    return $kind
}

proc net_origin {net} {
    set name [$net getName]
    if {[dict exists $::net_origins $name]} {
        return [dict get $::net_origins $name]
    }
    dict set ::net_origins $name [list "" {}]

    set result [list "" {}]
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $::clock_root} {
            set result [list $::clock_root {}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [cell_kind [[$inst getMaster] getName]]
        if {$kind eq "gate"} {
            set result [list [$inst getName] {}]
        } elseif {$kind in {buffer inverter logic}} {
            # the root scan mux is the only logic cell on the path, and its mclk input is the one that leads back
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                    continue
                }
                lassign [net_origin [$input getNet]] origin path
                if {$origin ne ""} {
                    set result [list $origin [concat $path [list [$inst getName]]]]
                    break
                }
            }
        }
        break
    }
    dict set ::net_origins $name $result
    return $result
}

# {pin {kind flop|gate|macro origin O path P}} of the register clock pins on mclk
proc mclk_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock mclk -clock_pins] {
        set name [get_full_name $pin]
        set split [string last / $name]
        set inst_name [string range $name 0 $split-1]
        set inst [$::clock_block findInst $inst_name]
        if {$inst eq "NULL"} {
            # the database keeps the bus brackets of a register name escaped, and some timers print them bare
            set inst [$::clock_block findInst [string map {\[ \\\[ \] \\\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "mclk_sinks: no instance for $name in the database"
        }
        set kind [cell_kind [[$inst getMaster] getName]]
        if {$kind ni {gate macro}} {
            set kind flop
        }
        set net [[$inst findITerm [string range $name $split+1 end]] getNet]
        lassign [net_origin $net] origin path
        dict set sinks $pin [dict create kind $kind origin $origin path $path]
    }
    return $sinks
}

# {pin origin} of the register file inputs that mclk reaches. all_registers finds only their read clocks,
# so the write clocks are found by tracing.
proc mclk_macro_pins {} {
    set pins {}
    foreach inst [$::clock_block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set origin [lindex [net_origin [$iterm getNet]] 0]
                if {$origin ne ""} {
                    lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $origin
                }
            }
        }
    }
    return $pins
}

# flops whose clock path holds no buffer or inverter, as before the tree is built
proc unbuffered_flops {sinks} {
    set count 0
    dict for {pin info} $sinks {
        if {[dict get $info kind] ne "flop"} {
            continue
        }
        set buffered 0
        foreach cell [dict get $info path] {
            if {[cell_kind [[[$::clock_block findInst $cell] getMaster] getName]] in {buffer inverter}} {
                set buffered 1
                break
            }
        }
        if {!$buffered} {
            incr count
        }
    }
    return $count
}

# masters of placed logic that no library describes, which leave their paths untimed
proc unmodelled_masters {} {
    set masters {}
    foreach inst [$::clock_block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && [cell_kind [$master getName]] eq "unknown"} {
            dict set masters [$master getName] 1
        }
    }
    return [dict keys $masters]
}
