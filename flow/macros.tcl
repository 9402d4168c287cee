set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set trunk_y [expr {$core_bottom + $core_height / 2}]

# columns: the FIFOs behind the port band, the payloads beside the row bits and comparators
# The port band is 16 um wide so that its rows stay long enough for taps.
set fifo_x [expr {$core_left + 16.0}]
set payload_x [expr {$core_left + 0.40 * $core_width}]
set macro_height 16.8
set trunk_gap 10.0
set stack_gap 6.0

foreach channel {0 1} {
    set fifos {}
    set payloads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_32x46" || ![string match u_ch$channel.* [$inst getName]]} {
            continue
        }
        switch -glob [$inst getName] {
            *u_ingress.* {set fifos [linsert $fifos 0 [$inst getName]]}
            *u_completion.* {lappend fifos [$inst getName]}
            default {lappend payloads [$inst getName]}
        }
    }
    set payloads [lsort $payloads]
    if {[llength $fifos] != 2 || [llength $payloads] != 2} {
        error "macros: channel $channel has FIFOs {$fifos} and payloads {$payloads}"
    }

    # channel 0 stacks north of the trunk, channel 1 is its mirror image to the south
    # Pins are on the left edge, so both orientations face the pins west.
    foreach column [list $fifo_x $payload_x] names [list $fifos $payloads] {
        for {set level 0} {$level < 2} {incr level} {
            set offset [expr {$trunk_gap + $level * ($macro_height + $stack_gap)}]
            if {$channel == 0} {
                set y [expr {$trunk_y + $offset}]
                set orientation R0
            } else {
                set y [expr {$trunk_y - $offset - $macro_height}]
                set orientation MX
            }
            place_macro -macro_name [lindex $names $level] -location [list $column $y] -orientation $orientation
        }
    }
}
