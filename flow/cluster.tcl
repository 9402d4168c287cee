set block [ord::get_db_block]
set core [$block getCoreArea]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]
set half_height [expr {[$core dy] / 2}]

# the picker loop of a channel: registered picks, age matrices, per-entry control flags and the
# bank timers whose ready flags the next pick reads
set members {
    u_picker.*
    rank0_pick*
    rank1_pick*
    u_read_queue.u_age.*
    u_write_queue.u_age.*
    u_read_queue.valid*
    u_write_queue.valid*
    u_read_queue.hit*
    u_write_queue.hit*
    u_read_queue.urgent*
    u_write_queue.urgent*
    u_read_queue.dependen*
    u_write_queue.dependen*
    u_read_queue.marked*
    u_write_queue.marked*
    u_read_queue.*_flag*
    u_write_queue.*_flag*
    u_rank0_banks.g_bank*
    u_rank1_banks.g_bank*
    u_rank0_banks.open*
    u_rank1_banks.open*
}

# Each cluster is a fence at the east of its half, clear of the DFI band at the edge. The placer
# keeps other cells out of a region, so it is sized for the loop's registers at 60% density and
# their logic gathers round it.
set density 0.60
set east [expr {[$core xMax] - int(0.08 * [$core dx])}]
set width [expr {int(0.25 * [$core dx])}]
set west [expr {$east - $width}]

foreach channel {0 1} {
    set prefix u_ch$channel.u_core.
    set cells {}
    set area 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $prefix* $name]} {
            continue
        }
        set local [string range $name [string length $prefix] end]
        foreach pattern $members {
            if {[string match $pattern $local]} {
                lappend cells $inst
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
                break
            }
        }
    }
    if {[llength $cells] == 0} {
        error "cluster: no picker loop cells found in channel $channel"
    }

    set height [expr {int($area / $density / $width)}]
    if {$channel == 0} {
        set south [expr {$trunk_y + ($half_height - $height) / 2}]
    } else {
        set south [expr {$trunk_y - ($half_height + $height) / 2}]
    }
    set region [odb::dbRegion_create $block picker_ch$channel]
    odb::dbBox_create $region $west $south $east [expr {$south + $height}]
    $region setRegionType EXCLUSIVE
    foreach inst $cells {
        $region addInst $inst
    }
    puts "cluster: [llength $cells] cells of channel $channel in [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um"
}
