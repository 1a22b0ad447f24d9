source flow/settings.tcl
source flow/libraries.tcl

read_verilog $build_dir/synth/synth.v
link_design $design
read_sdc $mode_sdc

# AREA
# Utilization is counted as sign-off counts it: cells, taps and macros over the core. The scan flops that
# replace the plain flops after this step are counted already.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
        incr flop_count
    }
}

# OUTLINE
# Width over height is fixed, and the height must hold two bank rows and the middle channel. The tap count
# depends on the outline, so it is estimated twice.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [master_area $tap_master]
set bank_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set least_height [expr {2 * $bank_height + $middle_channel + $macro_grid}]
set tap_estimate 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($cell_area + $scan_growth + $tap_estimate + $macro_area) / $target_utilization}]
    set core_height [expr {sqrt($core_area / $aspect_ratio)}]
    set core_height [expr {max($core_height, $least_height)}]
    set core_height [expr {ceil($core_height / $row_height) * $row_height}]
    set core_width [expr {round($aspect_ratio * $core_height / $site_width) * $site_width}]
    set rows [expr {round($core_height / $row_height)}]
    set tap_estimate [expr {$rows * (ceil($core_width / (2.0 * $tap_distance)) + 2) * $tap_area}]
}
set utilization [expr {($cell_area + $scan_growth + $tap_estimate + $macro_area) / ($core_width * $core_height)}]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# DERIVATION
file mkdir $build_dir/floorplan
set report [open $build_dir/floorplan/outline.rpt w]
puts $report [format "cell area            %10.1f um2" $cell_area]
puts $report [format "scan flop growth     %10.1f um2 (%d flops)" $scan_growth $flop_count]
puts $report [format "tap estimate         %10.1f um2" $tap_estimate]
puts $report [format "macro area           %10.1f um2" $macro_area]
puts $report [format "target utilization   %10.2f" $target_utilization]
puts $report [format "least core height    %10.2f um (two bank rows and the middle channel)" $least_height]
puts $report [format "core                 %10.2f x %.2f um, ratio %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
puts $report [format "utilization          %10.3f" $utilization]
puts $report [format "die                  %10.2f x %.2f um" $die_width $die_height]
close $report
puts [read [open $build_dir/floorplan/outline.rpt]]

write_db $build_dir/floorplan/floorplan.odb
