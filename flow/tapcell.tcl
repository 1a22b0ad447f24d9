source flow/settings.tcl
source flow/libraries.tcl

read_db $build_dir/pins/pins.odb

# ROW TAPS
# Rows are cut 2 um round every macro, which is the macros' halo.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

# SHORT ROWS
# tapcell leaves rows under 14 um without taps, which are the rows of the register channels between facing
# banks. Every such row gets one tap at its west end, and a second at its east end if it is longer than the
# tap distance.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $tap_cell]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set covered 0
    if {[dict exists $taps_by_row $y]} {
        foreach x [dict get $taps_by_row $y] {
            if {$x >= $row_x0 && $x < $row_x1} { set covered 1 }
        }
    }
    if {$covered} continue
    set places [list $row_x0]
    if {$row_x1 - $row_x0 > $tap_distance * [$block getDbUnitsPerMicron]} {
        lappend places [expr {$row_x1 - [$tap_master getWidth]}]
    }
    foreach x $places {
        set tap [odb::dbInst_create $block $tap_master "TAP_channel_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x $y
        $tap setPlacementStatus LOCKED
        incr added
    }
}
puts "taps added in short rows: $added"

file mkdir $build_dir/tapcell
write_db $build_dir/tapcell/tapcell.odb
