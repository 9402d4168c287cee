# a scan input cut off from its chain, which the floorplan check must refuse
[[ord::get_db_block] findBTerm {scan_in[31]}] disconnect
