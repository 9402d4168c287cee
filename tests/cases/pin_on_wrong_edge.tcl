# a DFI chip select taken from the east edge to the west edge, which the floorplan check must refuse
place_pin -pin_name {ch0_dfi_cs[0]} -layer M4 -location {0 150} -force_to_die_boundary
