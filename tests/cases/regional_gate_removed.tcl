# the timing-set gate taken out and its loads moved onto the ungated net at its input, which the floorplan check must refuse
set block [ord::get_db_block]
set name u_timing_sets.u_gate.u_icg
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
odb::dbInst_destroy $gate
puts "case: $name removed, $moved loads moved to [$ungated getName]"
