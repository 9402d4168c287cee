# An ECO's new modules stay whole at their ports, so that each output is a net of its own that the
# netlist patch can find by its port in the module netlist. The flat netlist then names the cells of
# those modules by their instance's path.
set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)

source [file join [file dirname [info script]] synth.tcl]

write_netlist -flat -paths $output/$::env(DESIGN_NAME).v
write_netlist $output/$::env(DESIGN_NAME)_modules.v
