source flow/settings.tcl

read_db $build_dir/route/route.odb

# TIMING CORNERS
define_corners SS FF
set lib_dir $platform_dir/lib/NLDM
set corner_libs [dict create]
foreach corner {SS FF} {
    foreach vt {RVT LVT SLVT} {
        dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    }
    foreach macro $macro_names {
        dict lappend corner_libs $corner $lib_dir/$macro.lib
    }
    foreach file [dict get $corner_libs $corner] {
        read_liberty -corner $corner $file
    }
}

set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
# Shift joins as a mode of its own, so that hold between domains on scan_clk is repaired too. Its scenes
# come before its constraints, because the port budgets look up the clock arrival in them. Capture is left
# out: in a session with other modes its port budgets on scan_clk find the wrong registers.
set_mode shift
foreach corner {SS FF} {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
}
read_sdc -mode shift constraints/shift.sdc
set_mode func
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp33_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}
file mkdir $build_dir/eco

# PARASITICS
# A sign-off run's SPEF of this same layout is read per corner when ECO_SPEF_DIR names its folder.
# Otherwise the routed wires are extracted here. The kit has one set of rules for both corners.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach corner {SS FF} {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
} else {
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -for_timing
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps" $start_setup $start_hold]
global_route -start_incremental
remove_fillers

# ROUTER MARKERS
# The cells under a marker that the routing stage left move four sites east before the placement below
# legalizes them, which gives the router other ways into their pins. The markers seen were M1 corner
# spacing between hold buffers. Mirroring the cells in place was tried and made M1 shorts with their
# neighbours.
set nudged 0
if {[file exists $build_dir/route/drc.rpt]} {
    set site [expr {round($site_width * $dbu)}]
    set pattern {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
    foreach {match x0 y0 x1 y1} [regexp -all -inline $pattern [read [open $build_dir/route/drc.rpt]]] {
        set marker [odb::Rect x [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
            if {![$marker intersects [[$inst getBBox] getBox]]} continue
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + 4 * $site}] $y
            incr nudged
        }
    }
}
puts "cells moved off router markers: $nudged"

# TEST CONTROL TREES
# scan_en and test_mode are constant in every mode, so no repair sees their slew. The tree that the
# placement stage built was sized on estimated wires, and on routed wires its leaves reached 858 ps of
# slew against 320. Its cells are freed and repaired once more on the extracted wires with the case
# analysis lifted. The margin covers the wires that the router adds to new buffers and the sign-off
# extraction.
set test_control_cells 0
foreach port {scan_en test_mode} {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![$inst isDoNotTouch] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            $inst setDoNotTouch 0
            incr test_control_cells
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}
puts "test control tree cells freed: $test_control_cells"

# The placement repair grouped loads by netlist, not by place, and left some 127 um from their branch,
# where the repair below only buffers the wire at its driver end (two SE pins of pass 14 read 389 ps at
# sign-off). Loads over 60 um from their driver are gathered by 30 um tiles, and each tile gets a buffer
# at its centre and repeaters every 50 um back towards the driver, as the scan clock branches do.
set far_reach [expr {round(60.0 * $dbu)}]
set tile [expr {round(30.0 * $dbu)}]
set repeater_step [expr {round(50.0 * $dbu)}]
set core [$block getCoreArea]
set repeaters 0
set tree_nets {}
foreach port {scan_en test_mode} {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend tree_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}
foreach net $tree_nets {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set tiles [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_reach} continue
        dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
    }
    dict for {key iterms} $tiles {
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $iterms]}]
        set y [expr {$sum_y / [llength $iterms]}]
        set load_pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }]
        set dx [expr {$driver_x - $x}]
        set dy [expr {$driver_y - $y}]
        set length [expr {abs($dx) + abs($dy)}]
        for {set walked 0} {$walked < $length - $repeater_step / 2} {incr walked $repeater_step} {
            # Laid from the loads back towards the driver, the horizontal leg next to the loads.
            if {$walked <= abs($dx)} {
                set at_x [expr {$x + ($dx < 0 ? -$walked : $walked)}]
                set at_y $y
            } else {
                set at_x $driver_x
                set at_y [expr {$y + ($dy < 0 ? -1 : 1) * ($walked - abs($dx))}]
            }
            set at_x [expr {min(max($at_x, [$core xMin]), [$core xMax])}]
            set at_y [expr {min(max($at_y, [$core yMin]), [$core yMax])}]
            set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $load_pins \
                -location [list [expr {double($at_x) / $dbu}] [expr {double($at_y) / $dbu}]] \
                -buffer_name test_control_repeater_$repeaters -net_name test_control_repeater_${repeaters}_net]
            set load_pins [list [sta::db_to_sta_pin [[sta::sta_to_db_inst $buffer] findITerm A]]]
            incr repeaters
        }
    }
}
puts "test control repeaters: $repeaters"

set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin 30 -cap_margin 30
set_case_analysis 0 $test_controls

# REPAIR
# Only cells on failing paths change, so that the routed neighbourhood stays as it is. Without
# -hold_missed_only the hold repair also pads ends that already meet, which cost 2,982 buffers for 16
# failing ends on the first routed database. Ends under 14 ps of hold are padded too. Sign-off's own
# extraction read hold at FF up to 4 ps below this stage's, and its capture-mode port budgets take their
# reference from a register whose clock arrives about 4 ps later than the one this flow finds (pass 23:
# apb_pwdata[0] at +2.2 ps in sign-off against +6.6 ps here). A margin of 10 left +4.7 ps at sign-off.
repair_design
repair_timing -setup -few_cells
repair_timing -hold -few_cells -hold_missed_only -hold_margin 14

# SYNCHRONIZER SCAN INPUTS
# A synchronizer's second stage takes its scan input straight from the first stage, whose output may feed
# nothing else, so the hold repair cannot pad that input. Where it still misses hold, a first stage that
# repair had enlarged goes back to the smallest scan flop of its threshold, whose slower clock-to-output
# covers a few ps (pass 16 missed by 2 ps at FF behind an SDFHx4 first stage).
set first_stages_reduced 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    set end_pin [$path_end pin]
    if {![string match *sync_stage2*/SI [get_full_name $end_pin]]} continue
    set net [[sta::sta_to_db_pin $end_pin] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set first [$iterm getInst]
        set master [[$first getMaster] getName]
        if {![regexp {^SDFHx[2-9]} $master]} continue
        $first swapMaster [[ord::get_db] findMaster [regsub {^SDFHx[0-9]+} $master SDFHx1]]
        incr first_stages_reduced
    }
}
puts "synchronizer first stages set back to SDFHx1: $first_stages_reduced"
detailed_placement
check_placement

# FILL
# The rows are filled again as the routing stage filled them, before any wire is laid.
set fill_cells {}
foreach flavour $thresholds {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour
    }
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect

# WIRES OF CHANGED CELLS
# A net keeps no wire where one of its cells was added, resized or moved, so that the router lays it anew.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets laid anew: [dict size $touched]"
global_route -end_incremental

file delete -force $build_dir/eco/drc.rpt
detailed_route -output_drc $build_dir/eco/drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1

set drc_count 0
if {[file exists $build_dir/eco/drc.rpt]} {
    set drc_count [llength [regexp -all -inline {violation type} [read [open $build_dir/eco/drc.rpt]]]]
}
puts "router DRC violations: $drc_count"

write_db $build_dir/eco/eco.odb

# TIMING AFTER THE ECO
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

unset_case_analysis $test_controls
report_check_types -max_slew -max_capacitance -violators > $build_dir/eco/test_controls.rpt
set_case_analysis 0 $test_controls
puts "electrical misses with the test controls switching: [regexp -all {VIOLATED} [read [open $build_dir/eco/test_controls.rpt]]]"
report_worst_slack -max
report_worst_slack -min
report_tns

source flow/clock_report.tcl
set insertion [report_insertion $build_dir/eco/clocks.rpt {core_clk phy_clk emu_clk apb_clk}]
puts [join $insertion \n]

set runs [open $build_dir/runs.txt a]
puts $runs [format "%-8s wns %8.1f ps  tns %10.1f ps  hold %7.1f ps  overflow -  drc %d  area %.0f um2  %s" eco \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] $drc_count [expr {1e12 * [rsz::design_area]}] \
    [clock format [clock seconds] -format %Y-%m-%dT%H:%M]]
foreach line $insertion {
    if {[string match "SS *" $line]} { puts $runs "         $line" }
}
close $runs

if {$drc_count > 0} {
    error "the ECO route leaves $drc_count violations, see drc.rpt"
}
