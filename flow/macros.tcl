source flow/settings.tcl
source flow/libraries.tcl
source flow/geometry.tcl

read_db $build_dir/floorplan/floorplan.odb

# MACRO PLACEMENT
# Places follow the data flow (see geometry.tcl). They are already on the 2.16 um grid of rows and M4 tracks,
# so the placer must not move them.
set plan [floorplan_geometry]
foreach place [dict get $plan places] {
    lassign $place inst x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# LEGALITY
# Every macro must lie inside the core and clear of the others, or the flow stops here.
set core [[ord::get_db_block] getCoreArea]
set placed [lmap place [dict get $plan places] { lindex $place 0 }]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

file mkdir $build_dir/macros
set report [open $build_dir/macros/macros.rpt w]
foreach place [dict get $plan places] {
    lassign $place inst x y orientation
    set box [$inst getBBox]
    puts $report [format "%-48s %-18s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_db $build_dir/macros/macros.odb
