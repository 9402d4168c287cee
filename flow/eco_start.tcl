read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# An earlier ECO stage leaves the clock nets that it held marked dont_touch in its final database.
# The new registers must join those nets, and the stage marks them again itself.
set cleared 0
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr cleared
    }
}
set held 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        incr held
    }
}
puts "eco start: dont_touch cleared on $cleared nets, $held cells still dont_touch"

write_db $::env(ECO_START_OUT)
