# one bank-state flop of channel 0 rank 0 moved ahead of its gate onto the trunk, which the clock report must refuse
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
    if {[string match u_ch0.u_core.u_rank0_banks.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"
        && ($flop eq "" || [string compare [$inst getName] [$flop getName]] < 0)} {
        set flop $inst
    }
}
if {$flop eq ""} {
    error "case: no flop of u_ch0.u_core.u_rank0_banks"
}

set trunk_net [[[$block findInst u_ch0.u_core.u_rank0_gate.u_icg] findITerm CLK] getNet]
set clock_pin [$flop findITerm CLK]
set leaf_net [$clock_pin getNet]
# the trunk's pad nets are dont-touch after the tree
$trunk_net setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect $trunk_net
puts "case: CLK of [$flop getName] moved from [$leaf_net getName] to [$trunk_net getName] ahead of the rank 0 gate"
