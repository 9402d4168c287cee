set db [ord::get_db]
set block [ord::get_db_block]

# synchronizer and reset-synchronizer stages stay plain flops, out of the chains
set synchronizers {}
set listing [open $::env(SYNCHRONIZER_LIST)]
foreach line [split [read $listing] \n] {
    if {$line ne ""} {
        lappend synchronizers "$line.*"
    }
}
close $listing

# scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# swap every other register for its SDFH twin of the same drive and Vt
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN?x([0-9])_ASAP7_75t_(SL|L|R)$} $master -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set synchronizer 0
    foreach pattern $synchronizers {
        if {[string match $pattern $name]} {
            set synchronizer 1
            break
        }
    }
    if {$synchronizer} {
        incr kept
        continue
    }

    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {[string match DFFHQN* $master]} {
        set output [[$inst findITerm QN] getNet]
    } else {
        set output [[$inst findITerm Q] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$scan findITerm D] connect $data
    [$scan findITerm CLK] connect $clock
    [$scan findITerm SE] connect $enable_net

    # SDFH has only QN, so a register that drove Q gets an inverter behind it
    if {$output ne "NULL"} {
        if {[string match DFFHQN* $master]} {
            [$scan findITerm QN] connect $output
        } else {
            set inverted [odb::dbNet_create $block ${name}_scan_qn]
            [$scan findITerm QN] connect $inverted
            set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_scan_q]
            [$inverter findITerm A] connect $inverted
            [$inverter findITerm Y] connect $output
        }
    }
    incr swapped
}

puts "scan swap: $swapped registers now SDFH, $kept synchronizer stages kept plain"
