source flow/settings.tcl
source flow/libraries.tcl

read_db $build_dir/pdn/pdn.odb

# SCAN FLOP SWAP
# Each DFFHQNxN becomes SDFHxN of the same threshold. Both store D and drive QN, so D, CLK and QN keep their
# nets, SE joins scan_en, and SI stays open until the chains are stitched by location.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc excluded {name} {
    global scan_exclude
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(DFF|SDF)} $master_name]} continue
    if {[excluded $name]} {
        lappend kept [list $name $master_name "excluded: OCC or reset synchronizer"]
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        lappend kept [list $name $master_name "no scan twin"]
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set old_name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $old_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# LIST
file mkdir $build_dir/scan_swap
set report [open $build_dir/scan_swap/unscanned.rpt w]
puts $report "# flops left out of the scan chains: instance, cell, reason"
foreach entry $kept {
    puts $report [join $entry "\t"]
}
close $report
puts "swapped $swapped flops to scan flops, [llength $kept] left out (unscanned.rpt)"

write_db $build_dir/scan_swap/scan_swap.odb
