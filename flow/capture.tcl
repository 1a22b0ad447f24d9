source flow/settings.tcl

# At-speed capture has a session of its own. Loaded beside func and shift, the port budgets on scan_clk
# take their mean arrival from registers of the other modes, which showed as false hold misses of about
# 300 ps. After the clock trees the mode is repaired here. After routing it is only reported.
set stage [expr {[info exists ::env(CAPTURE_STAGE)] ? $::env(CAPTURE_STAGE) : "cts"}]
set database [dict get {cts cts/cts.odb eco eco/eco.odb} $stage]
read_db $build_dir/$database

# TIMING CORNERS
define_corners SS FF
set lib_dir $platform_dir/lib/NLDM
foreach corner {SS FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    }
    foreach macro $macro_names {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

set ::clock_tree_built 1
read_sdc constraints/capture.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp33_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}
set_dont_touch [get_cells -quiet scan_balance_*]
file mkdir $build_dir/capture

# PARASITICS
if {$stage eq "cts"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -for_timing
}

# Worst slack of one corner, in ps.
proc corner_slack {corner min_max} {
    set worst inf
    foreach path_end [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, 1e12 * [$path_end slack])}]
    }
    return $worst
}

proc capture_summary {label} {
    return [format "%-14s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps (SS %.1f, FF %.1f)" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
        [corner_slack SS min] [corner_slack FF min]]
}

set report [open $build_dir/capture/capture_$stage.rpt w]
puts $report [capture_summary "before repair"]

# REPAIR
# Hold at SS and FF, with the same margin that the clock tree stage keeps for the routed wires. Setup is
# only reported: core_clk and phy_clk run at their functional rates here, as in func, whose repair covers
# them. A setup repair in this mode also sized the emulator and APB logic for the 10 ns scan_clk, which
# left func 200 ps short after routing.
if {$stage eq "cts"} {
    repair_timing -hold -hold_margin 10
    detailed_placement
    check_placement
    estimate_parasitics -placement
    puts $report [capture_summary "after repair"]
    write_db $build_dir/capture/capture.odb
}

# REPORTS
foreach corner {SS FF} {
    with_output_to_variable text { report_checks -path_delay min -corner $corner -group_path_count 3 -format end }
    puts $report "HOLD AT $corner\n$text"
}
with_output_to_variable text { report_checks -path_delay max -corner SS -group_path_count 3 -format end }
puts $report "SETUP AT SS\n$text"
close $report
puts [read [open $build_dir/capture/capture_$stage.rpt]]

set runs [open $build_dir/runs.txt a]
puts $runs [format "%-8s wns %8.1f ps  tns %10.1f ps  hold %7.1f ps  (capture mode, after %s)  %s" capture \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $stage \
    [clock format [clock seconds] -format %Y-%m-%dT%H:%M]]
close $runs
