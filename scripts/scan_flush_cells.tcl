lassign $argv output kit_folder
set own_models [lrange $argv 2 end]
set groups {AO INVBUF OA SEQ SIMPLE}

# The kit models the RVT cells only. The LVT and SLVT cells behave alike, so each
# model is repeated under their names.
set models [open $output w]
foreach vt {R L SL} {
    foreach group $groups {
        set source [open [lindex [glob $kit_folder/asap7sc7p5t_${group}_RVT_TT_*.v] 0]]
        set text [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] [read $source]]
        close $source

        set skip 0
        foreach line [split $text \n] {
            if {[regexp {^module (\S+)} $line -> name] && $name in $own_models} {
                set skip 1
            }
            if {$skip} {
                if {[string match endmodule* $line]} {
                    set skip 0
                }
                continue
            }

            # Flop and latch outputs change 10 ps after the clock. In a run without delays a flop
            # on a deeper clock branch could otherwise take the bit that its neighbour has just
            # shifted, depending on how the simulator orders events within one time step.
            regsub {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $line {\1buf #(0.01) (\2, \3);} line
            puts $models $line
        }
    }
}
close $models
