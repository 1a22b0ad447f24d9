source flow/settings.tcl
source flow/libraries.tcl
source flow/geometry.tcl

read_db $build_dir/macros/macros.odb

# PIN PLACEMENT
# West and east pins go on the horizontal layer, north and south pins on the vertical one.
set plan [pin_plan]
set placed 0
dict for {edge pins} $plan {
    set layer [expr {$edge in {west east} ? $horizontal_pin_layer : $vertical_pin_layer}]
    dict for {name location} $pins {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            error "the pin plan names $name, which the design lacks"
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr placed
    }
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![dict exists [dict get $plan west] [$bterm getName]] && ![dict exists [dict get $plan east] [$bterm getName]]
        && ![dict exists [dict get $plan north] [$bterm getName]] && ![dict exists [dict get $plan south] [$bterm getName]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "the pin plan leaves out [llength $unplaced] ports, such as [lrange $unplaced 0 4]"
}
puts "placed $placed pins"

file mkdir $build_dir/pins
write_db $build_dir/pins/pins.odb
