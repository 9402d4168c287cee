read_db $::env(FINAL_ODB)

# The database keeps the cut resistances that the flow gave each via layer, in ohms. The platform's
# setRC.tcl is not sourced here: without a Liberty file read it takes its kohm values as ohms, and
# the vias then lose their resistance.
set via_layer [[ord::get_db_tech] findLayer V1]
if {[$via_layer getResistance] <= 0} {
    error "V1 has no resistance in [file tail $::env(FINAL_ODB)], so the vias would be extracted without resistance"
}

# The kit's rules hold one model, so every corner gets the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
set first [lindex $::env(VIEWS_SPEF) 0]
write_spef $first
foreach spef [lrange $::env(VIEWS_SPEF) 1 end] {
    file copy -force $first $spef
}
