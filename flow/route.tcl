source flow/settings.tcl

read_db $build_dir/capture/capture.odb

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
set_dont_use {*x1p*_ASAP7* *xp33_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}
file mkdir $build_dir/route

# ROUTING LAYERS
# Signals on M2 to M7 (M1 stays inside the cells), clocks on M4 to M7. M2 loses most to the rail
# followers and the pin access of the cells, so it is derated most. The channel between the bank rows
# carries the crossbar on the horizontal layers, whose edges there overflowed at 0.05 and above on M4
# and M6, so those two keep all of their tracks.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.00
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.10

# GLOBAL ROUTE
# The route is accepted only without overflow, so congestion stops the flow here, before detailed routing.
file delete -force $build_dir/route/congestion.rpt $build_dir/route/drc.rpt
global_route -guide_file $build_dir/route/route.guide \
    -congestion_report_file $build_dir/route/congestion.rpt \
    -congestion_iterations 100 \
    -allow_congestion
set overflow 0
if {[file exists $build_dir/route/congestion.rpt]} {
    set overflow [llength [regexp -all -inline {violation type} [read [open $build_dir/route/congestion.rpt]]]]
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# An overflow against the derated capacity alone goes on to detailed routing when the routability check
# of the tool set-up finds free tracks for every edge. On the six-bank layouts two gcells at macro
# corners were one track over the derated capacity, with free tracks left, and moved with every netlist
# change. Without the check any overflow stops the flow.
if {$overflow > 0} {
    set routes 0
    if {[info exists ::env(ROUTE_CHECK_HOOK)] && $::env(ROUTE_CHECK_HOOK) ne ""} {
        source $::env(ROUTE_CHECK_HOOK)
        set routes [design_routes $build_dir/route/routability.rpt]
    }
    set runs [open $build_dir/runs.txt a]
    puts $runs [format "%-8s overflow in %d global cells against the derated capacity, %s" groute $overflow \
        [expr {$routes ? "free tracks for all, detailed route goes on" : "stopped before detailed route"}]]
    close $runs
    if {!$routes} {
        error "global route leaves overflow in $overflow gcells, see congestion.rpt"
    }
}

# FILL
# Decaps and fillers go in before detailed routing, so that the router sees their M1 and leaves it clear.
# The larger cells keep the instance count near a fifth of what plain fillers would give.
set fill_cells {}
foreach flavour $thresholds {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour
    }
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect

# ANTENNAS
repair_antennas
check_antennas -report_file $build_dir/route/antenna_groute.rpt

# DETAILED ROUTE
# Wires start on M2, as in the global route. With M1 open to the router, its short M1 wires over the cell
# pins changed the M1 width at the cells' own V0 cuts, which the kit's deck flags (V0.M1.AUX.3).
detailed_route -output_drc $build_dir/route/drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1
check_antennas -report_file $build_dir/route/antenna.rpt

# DRC COUNT
# Markers left here go to the ECO stage, which moves the cells under them and must end with none.
set drc_count 0
if {[file exists $build_dir/route/drc.rpt]} {
    set drc_count [llength [regexp -all -inline {violation type} [read [open $build_dir/route/drc.rpt]]]]
}
puts "router DRC violations: $drc_count"

write_db $build_dir/route/route.odb

# ROUTED TIMING
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns

set runs [open $build_dir/runs.txt a]
puts $runs [format "%-8s wns %8.1f ps  tns %10.1f ps  hold %7.1f ps  overflow %d  drc %d  area %.0f um2  %s" route \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] $overflow $drc_count [expr {1e12 * [rsz::design_area]}] \
    [clock format [clock seconds] -format %Y-%m-%dT%H:%M]]
close $runs
