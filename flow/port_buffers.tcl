set db [ord::get_db]
set block [ord::get_db_block]

# The flow buffers no input under case analysis, which leaves the clock ports and the scan
# inputs wired straight to their first cell. Each gets a buffer at its pin.
proc buffer_input {port master} {
    set block [ord::get_db_block]
    set name [$port getName]
    set net [$port getNet]
    set cell_name "input_buffer_[string map {[ _ ] {}} $name]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell_name]
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set inner [odb::dbNet_create $block "${cell_name}_out"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    if {[$net getSigType] eq "CLOCK"} {
        $inner setSigType CLOCK
    }
}

foreach name {mclk aclk pclk} {
    buffer_input [$block findBTerm $name] BUFx4f_ASAP7_75t_L
}
# scan_clk runs to all three root muxes, so its pin buffer is a strong one
buffer_input [$block findBTerm scan_clk] BUFx12f_ASAP7_75t_L
foreach port [$block getBTerms] {
    if {[string match {scan_in*} [$port getName]] && [$port getNet] ne "NULL"} {
        buffer_input $port BUFx2_ASAP7_75t_R
    }
}
