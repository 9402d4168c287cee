# two cells in every five swapped to their SLVT masters, which the threshold-voltage share must refuse
set block [ord::get_db_block]
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_(L|R)$} $name _SL slvt_name] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set slvt [$db findMaster $slvt_name]
    if {$slvt ne "NULL" && [incr index] % 5 < 2} {
        $inst swapMaster $slvt
        incr swapped
    }
}
puts "case: $swapped cells swapped to SLVT"
