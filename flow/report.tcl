source flow/settings.tcl
source flow/libraries.tcl
source flow/geometry.tcl

set report_mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]

read_db $build_dir/place_repair/placed.odb
read_sdc constraints/$report_mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
file mkdir $build_dir/report
set report [open $build_dir/report/$report_mode.rpt w]

# TIMING AT SS
puts $report "TIMING ($report_mode, SS, placement parasitics)"
foreach {label command} {setup_wns {report_wns -digits 1} setup_tns {report_tns -digits 1} hold_worst {report_worst_slack -min -digits 1}} {
    with_output_to_variable text $command
    puts $report [format "  %-10s %s" $label [string trim $text]]
}
with_output_to_variable text { report_checks -path_delay max -group_path_count 3 -format end }
puts $report $text
with_output_to_variable text { report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance} -digits 1 }
puts $report $text

# REGION DENSITY
if {$report_mode ne "func"} {
    close $report
    puts [read [open $build_dir/report/$report_mode.rpt]]
    exit
}

# Standard cell area over the row area inside each region, cells counted by their centre.
proc box_overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

set regions [dict get [floorplan_geometry] regions]
set cell_area [dict create]
set row_area [dict create]
dict for {region box} $regions {
    dict set cell_area $region 0.0
    dict set row_area $region 0.0
}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_coords [lmap value [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]] { microns $value }]
    dict for {region box} $regions {
        dict set row_area $region [expr {[dict get $row_area $region] + [box_overlap {*}$row_coords {*}$box]}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict for {region coords} $regions {
        lassign $coords x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            dict set cell_area $region [expr {[dict get $cell_area $region] + $area}]
        }
    }
}

puts $report "REGION DENSITY (limit [format %.0f [expr {100 * $region_density_limit}]]%)"
set over {}
dict for {region box} $regions {
    set rows [dict get $row_area $region]
    set density [expr {$rows > 0 ? [dict get $cell_area $region] / $rows : 0.0}]
    set verdict [expr {$density <= $region_density_limit ? "" : "OVER"}]
    if {$verdict ne ""} { lappend over $region }
    puts $report [format "  %-26s %7.1f um2 cells on %7.1f um2 rows  %5.1f%%  %s" $region [dict get $cell_area $region] $rows [expr {100 * $density}] $verdict]
}
close $report
puts [read [open $build_dir/report/$report_mode.rpt]]
