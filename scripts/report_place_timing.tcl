foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}
read_db $::env(PLACED_ODB)
with_output_to_variable sdc_messages {read_sdc $::env(TIMING_SDC)}
puts $sdc_messages
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# every constraint matches something, and every endpoint is constrained
set failures 0
set unmatched [regexp -all -line -nocase {warning.*(not found|does nothing|matches no)} $sdc_messages]
if {$unmatched} {
    puts "FAIL constraints: $unmatched commands of the constraints match nothing"
    incr failures
}
with_output_to_variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
puts $setup_messages
if {[regexp -all -line {^Warning} $setup_messages]} {
    puts "FAIL check_setup: unconstrained endpoints, unclocked registers or loops"
    incr failures
}

# worst slack at the slow corner
report_worst_slack -max
report_worst_slack -min
report_tns

# ends of the worst paths in each group, then the worst mclk and aclk paths in full
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
foreach clock {mclk aclk} {
    report_checks -path_delay max -path_group $clock -fields {fanout cap slew} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

exit [expr {$failures > 0}]
