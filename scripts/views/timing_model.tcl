foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set design [$block getName]
read_spef $::env(TIMING_SPEF)

# The model is written from the committed constraints without their set_driving_cell line, so that
# no driver on the clock port counts into the model's arcs and again at the chip.
set name [file rootname [file tail $::env(MODEL)]]
set handle [open $::env(MODE_SDC)]
set constraints [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set model_sdc $::env(VIEWS_WORK)/$name.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $constraints
close $handle

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name $name -cell_name $design $::env(VIEWS_WORK)/$name.lib
set handle [open $::env(VIEWS_WORK)/$name.lib]
set model [read $handle]
close $handle
set note "estimate: the register file fakeregfile_32x46 has a typical view only"
if {![regsub {comment : "";} $model "comment : \"$note\";" model]} {
    error "the model of $name has no comment line to mark as an estimate"
}
set handle [open $::env(MODEL) w]
puts -nonewline $handle $model
close $handle

# outline, pin sides and the worst DFI output path of the layout, for the read-back
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set side [expr {
        [$box xMin] == [$die xMin] ? "west" :
        [$box xMax] == [$die xMax] ? "east" :
        [$box yMin] == [$die yMin] ? "south" :
        [$box yMax] == [$die yMax] ? "north" : "inside"
    }]
    dict set pins [$bterm getName] $side
}
set path_delay $::env(PATH_DELAY)
set end [lindex [find_timing_paths -to [get_ports -filter "direction == output" ch0_dfi_*] -path_delay $path_delay -sort_by_slack] 0]
set port [get_full_name [get_property $end endpoint]]
set arrival [get_property [lindex [get_property $end points] end] arrival]
set handle [open $::env(FIGURES) w]
puts $handle [list design $design width [expr {double([$die dx]) / $dbu}] height [expr {double([$die dy]) / $dbu}] \
    pins $pins port $port path_delay $path_delay arrival $arrival]
close $handle

set handle [open $::env(VIEWS_WORK)/notes/$name.txt w]
puts $handle "$name.lib: timing model of the routed block in mode $::env(MODE) with the $::env(CORNER) cells and\
    parasitics, without the on-chip variation derate, which the chip applies to the cell. Its figures are estimates,\
    because the register files (fakeregfile_32x46) have a typical view only."
close $handle
