# both queue gates bypassed, their loads moved onto the ungated net at the gate input, which the gating share must refuse
set block [ord::get_db_block]
foreach name {u_ch0.u_core.u_queue_gate.u_icg u_ch1.u_core.u_queue_gate.u_icg} {
    set gate [$block findInst $name]
    set ungated [[$gate findITerm CLK] getNet]
    set gated [[$gate findITerm GCLK] getNet]
    set moved 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $ungated
            incr moved
        }
    }
    puts "case: $moved loads of $name moved from [$gated getName] to [$ungated getName]"
}
