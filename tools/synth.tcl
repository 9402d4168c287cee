set platform $::env(PLATFORM_DIR)
set output $::env(SYNTH_DIR)
file mkdir $output

set_thread_count $::env(NUM_CORES)

# slow corner, LVT first so that flops and clock cells default to it
foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_32x46.lef
flow_source $platform/setRC.tcl

# cells the layout does not take
# DFFHQx4 and the negative-edge flops have no scan twin, so every register maps to DFFHQN and is swapped for SDFH in layout
# registers are LVT, as the picker loop needs their clock-to-output
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers as written
# the RTL check and the equivalence check pair registers by name, so none are merged or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# synchronizers stay whole, and their instances are listed for the scan stitch
set_keep_hierarchy dmc_sync dmc_reset_sync

read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set listing [open $output/synchronizers.txt w]
foreach instance [get_cells -hierarchical -filter "ref_name =~ dmc_sync* || ref_name =~ dmc_reset_sync*" *] {
    puts $listing [get_full_name $instance]
}
close $listing

# an ECO build follows the operators and polarities of the release it patches
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}

set stages $output/stages
file delete -force $stages
synthesize -stages $stages {*}$like
report_choices > $output/choices.txt

report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_cell_usage -flat > $output/cells_flat.txt
report_checks -path_count 20 > $output/paths.txt
write_netlist -flat $output/$::env(DESIGN_NAME).v
