# the eight register files taken out of the design, which the utilization must refuse
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "case: $removed register files removed"
