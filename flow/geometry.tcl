proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid {origin 0.0}} {
    return [expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}]
}

# Bus bit or scalar port name to a sort key: base name and index.
proc port_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        return [list $base $index]
    }
    return [list $name -1]
}

proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp "^${pattern}$" $name]} {
            lappend found $name
        }
    }
    return [lsort -command compare_ports $found]
}

proc compare_ports {a b} {
    lassign [port_key $a] base_a index_a
    lassign [port_key $b] base_b index_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    return [expr {$index_a - $index_b}]
}

# MACRO GROUPS
# Macros are found by the instance names of their wrappers, in a fixed order.
proc macro_groups {} {
    set groups [dict create bank {} tag_cmd {} tag_state {} tag_count {} rx_fifo {} tx_fifo {} emu_in {} emu_out {}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        switch -regexp -matchvar match -- $name {
            {g_bank\[(\d+)\]}              { dict lappend groups bank [list [lindex $match 1] $inst] }
            {u_tag_cmd\.}                  { dict lappend groups tag_cmd [list 0 $inst] }
            {u_tag_state\.}                { dict lappend groups tag_state [list 0 $inst] }
            {u_tag_count\.}                { dict lappend groups tag_count [list 0 $inst] }
            {g_pair\[(\d+)\]\.u_rx_fifo\.} { dict lappend groups rx_fifo [list [lindex $match 1] $inst] }
            {g_pair\[(\d+)\]\.u_tx_fifo\.} { dict lappend groups tx_fifo [list [lindex $match 1] $inst] }
            {u_in_fifo\.}                  { dict lappend groups emu_in [list 0 $inst] }
            {u_out_fifo\.}                 { dict lappend groups emu_out [list 0 $inst] }
            default { error "macro $name belongs to no floorplan group" }
        }
    }
    dict for {group members} $groups {
        if {![llength $members]} { error "no macro found for the floorplan group $group" }
        dict set groups $group [lmap member [lsort -integer -index 0 $members] { lindex $member 1 }]
    }
    return $groups
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# MACRO PLACES
# Returns {instance x y orientation} for every macro, and the regions used by the density report.
proc floorplan_geometry {} {
    global halo register_channel middle_channel macro_grid site_width link_share east_strip tag_share

    set core [[ord::get_db_block] getCoreArea]
    set core_x0 [microns [$core xMin]]
    set core_y0 [microns [$core yMin]]
    set core_x1 [microns [$core xMax]]
    set core_y1 [microns [$core yMax]]
    set core_height [expr {$core_y1 - $core_y0}]
    set groups [macro_groups]
    set places {}

    # Bank field: facing pairs (MY, register channel, R0) back to back across two halos. The top row takes the
    # first pairs and the bottom row the rest from its east end, so six banks leave the bottom-west slot to the
    # packers and every bank keeps a partner.
    set banks [dict get $groups bank]
    lassign [master_size [lindex $banks 0]] bank_width bank_height
    lassign [bank_rows [llength $banks]] pair_count top_pairs
    set pair_width [snap_up [expr {2 * $bank_width + $register_channel}] $site_width]
    set pair_step [snap_up [expr {$pair_width + 2 * $halo}] $site_width]
    lassign [field_span] field_x0 field_x1
    set bottom_y $core_y0
    set top_y [snap_down [expr {$core_y1 - $bank_height}] $macro_grid]
    if {$top_y - ($bottom_y + $bank_height) < $middle_channel} {
        error "core height [format %.2f $core_height] um leaves no $middle_channel um channel between the bank rows"
    }
    set bottom_columns {}
    set index 0
    foreach bank $banks {
        set pair [expr {$index / 2}]
        if {$pair < $top_pairs} {
            set column $pair
            set y $top_y
        } else {
            set column [expr {$top_pairs - ($pair_count - $pair)}]
            set y $bottom_y
            if {$column ni $bottom_columns} { lappend bottom_columns $column }
        }
        set pair_x [expr {$field_x0 + $column * $pair_step}]
        if {$index % 2 == 0} {
            lappend places [list $bank $pair_x $y MY]
        } else {
            lappend places [list $bank [snap_up [expr {$pair_x + $bank_width + $register_channel}] $site_width $core_x0] $y R0]
        }
        incr index
    }

    # Tag column a little east of the bank field, pins east, so that the sequencer and the emulator link lie in
    # one region between the tags and the emulator FIFOs. The macros stand one grid step apart, inside each
    # other's halo, so that no row piece without straps is left between them.
    set east_width [expr {$core_x1 - $field_x1}]
    set tag_x [snap_down [expr {$field_x1 + $tag_share * $east_width}] $site_width $core_x0]
    set y $core_y1
    foreach group {tag_cmd tag_state tag_count} {
        set inst [lindex [dict get $groups $group] 0]
        lassign [master_size $inst] width height
        set y [snap_down [expr {$y - $height}] $macro_grid]
        lappend places [list $inst $tag_x $y MY]
        set y [expr {$y - $macro_grid}]
    }

    # Emulator FIFOs near the east edge, pins west, each beside the middle of its own pin group. The strip to
    # the east is left for the port flops and buffers.
    set pins [pin_plan]
    foreach {group pattern} {emu_in emu_in_* emu_out emu_out_*} {
        set inst [lindex [dict get $groups $group] 0]
        lassign [master_size $inst] width height
        set ys [lmap entry [dict values [dict filter [dict get $pins east] key $pattern]] { lindex $entry 1 }]
        set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set x [snap_down [expr {$core_x1 - $east_strip - $width}] $site_width $core_x0]
        set y [snap_down [expr {$middle - $height / 2}] $macro_grid]
        lappend places [list $inst $x $y R0]
    }

    # Pair FIFOs in two columns, one pair to each quarter of the height, port 0 north. Each FIFO faces the side
    # that reads it, where its read stage makes most of its logic: the transmit column faces the link bands,
    # the receive column the packers.
    set column_x [snap_down [expr {$core_x0 + $link_share * ($field_x0 - $core_x0)}] $site_width $core_x0]
    set fifo_width [lindex [master_size [lindex [dict get $groups rx_fifo] 0]] 0]
    set pairs [llength [dict get $groups rx_fifo]]
    foreach {group x orientation} [list tx_fifo $column_x R0 rx_fifo [expr {$column_x + $fifo_width + 2 * $halo}] MY] {
        set pair 0
        foreach inst [dict get $groups $group] {
            lassign [master_size $inst] width height
            set middle [expr {$core_y1 - ($pair + 0.5) * $core_height / $pairs}]
            lappend places [list $inst [snap_down $x $site_width $core_x0] [snap_down [expr {$middle - $height / 2}] $macro_grid] $orientation]
            incr pair
        }
    }

    # REGIONS
    # Boxes {x0 y0 x1 y1} that the density report and the floorplan check judge.
    set regions {}
    set band_height [expr {$core_height / 8}]
    for {set port 0} {$port < 8} {incr port} {
        set y1 [expr {$core_y1 - $port * $band_height}]
        dict set regions link_band_$port [list $core_x0 [expr {$y1 - $band_height}] [expr {$column_x - $halo}] $y1]
    }
    for {set column 0} {$column < $top_pairs} {incr column} {
        set x0 [expr {$field_x0 + $column * $pair_step + $bank_width}]
        dict set regions register_channel_top_$column [list $x0 $top_y [expr {$x0 + $register_channel}] $core_y1]
        if {$column in $bottom_columns} {
            dict set regions register_channel_bottom_$column [list $x0 $bottom_y [expr {$x0 + $register_channel}] [expr {$bottom_y + $bank_height}]]
        }
    }
    for {set column 0} {$column < $top_pairs} {incr column} {
        if {$column in $bottom_columns} continue
        set x0 [expr {$field_x0 + $column * $pair_step}]
        dict set regions field_gap_$column [list $x0 $bottom_y [expr {$x0 + $pair_width}] [expr {$bottom_y + $bank_height}]]
    }
    dict set regions middle_channel [list $field_x0 [expr {$bottom_y + $bank_height}] $field_x1 $top_y]
    dict set regions packers [list [expr {$column_x + 2 * $fifo_width + 3 * $halo}] $core_y0 $field_x0 $core_y1]
    dict set regions east [list $field_x1 $core_y0 $core_x1 $core_y1]

    return [dict create places $places regions $regions field [list $field_x0 $field_x1] tag_x $tag_x]
}

# PIN PLACES
# Returns, for each edge, {port {x y}} in placing order.
proc pin_plan {} {
    global halo register_channel pin_depth
    set die [[ord::get_db_block] getDieArea]
    set core [[ord::get_db_block] getCoreArea]
    set die_x0 [microns [$die xMin]]
    set die_y0 [microns [$die yMin]]
    set die_x1 [microns [$die xMax]]
    set die_y1 [microns [$die yMax]]
    set core_y0 [microns [$core yMin]]
    set core_y1 [microns [$core yMax]]
    set height [expr {$core_y1 - $core_y0}]
    lassign [field_span] field_x0 field_x1
    set plan [dict create west {} north {} south {} east {}]

    # West: eight port bands, port 0 north, phy_clk and phy_rst_n at the middle of the edge.
    set band [expr {$height / 8}]
    for {set port 0} {$port < 8} {incr port} {
        set names {}
        foreach {base width} {phy_rx_data 16 phy_rx_isk 2 phy_rx_oob 3 phy_tx_data 16 phy_tx_isk 2 phy_tx_oob 2} {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend names "$base\[[expr {$port * $width + $bit}]\]"
            }
        }
        set pitch [expr {$band / ([llength $names] + 2)}]
        set y [expr {$core_y1 - $port * $band - $pitch}]
        foreach name $names {
            set y [expr {$y - $pitch}]
            dict set plan west $name [list $die_x0 $y]
        }
    }
    set middle [expr {($core_y0 + $core_y1) / 2}]
    dict set plan west phy_clk [list $die_x0 [expr {$middle + 0.25}]]
    dict set plan west phy_rst_n [list $die_x0 [expr {$middle - 0.25}]]

    # North and south: the pass-through bus straight over the bank field, bit i of both edges at one x.
    set pitch [expr {($field_x1 - $field_x0) / 288.0}]
    for {set bit 0} {$bit < 288} {incr bit} {
        set x [expr {$field_x0 + ($bit + 0.5) * $pitch}]
        dict set plan north "pass_in\[$bit\]" [list $x $die_y1]
        dict set plan south "pass_out\[$bit\]" [list $x $die_y0]
    }

    # South, east of the field: core clock and reset beside the core OCC, then the test pins.
    set x [expr {$field_x1 + 2 * $halo}]
    foreach name [concat core_clk core_rst_n scan_clk test_mode scan_en [ports_matching {scan_in\[\d+\]}] [ports_matching {scan_out\[\d+\]}]] {
        dict set plan south $name [list $x $die_y0]
        set x [expr {$x + 1.0}]
    }

    # East: the emulator link on the upper two thirds, APB below, each with its clock and reset first.
    set emu [concat emu_clk emu_rst_n [ports_matching {emu_in_.*}] [ports_matching {emu_out_.*}]]
    set apb [concat apb_clk apb_rst_n [ports_matching {apb_p.*}]]
    foreach {names top bottom} [list $emu $core_y1 [expr {$core_y0 + $height / 3}] $apb [expr {$core_y0 + $height / 3}] $core_y0] {
        set pitch [expr {($top - $bottom) / ([llength $names] + 1)}]
        set y $top
        foreach name $names {
            set y [expr {$y - $pitch}]
            dict set plan east $name [list $die_x1 $y]
        }
    }
    return $plan
}

# Pairs of banks in all, and pairs in the top row.
proc bank_rows {bank_count} {
    set pair_count [expr {($bank_count + 1) / 2}]
    return [list $pair_count [expr {($pair_count + 1) / 2}]]
}

# The field is as wide as the top row and centred in the core.
proc field_span {} {
    global halo register_channel site_width
    set core [[ord::get_db_block] getCoreArea]
    set core_x0 [microns [$core xMin]]
    set core_x1 [microns [$core xMax]]
    set banks [dict get [macro_groups] bank]
    lassign [master_size [lindex $banks 0]] bank_width
    lassign [bank_rows [llength $banks]] pair_count top_pairs
    set pair_width [snap_up [expr {2 * $bank_width + $register_channel}] $site_width]
    set field_width [expr {$pair_width + ($top_pairs - 1) * [snap_up [expr {$pair_width + 2 * $halo}] $site_width]}]
    set field_x0 [snap_down [expr {$core_x0 + ($core_x1 - $core_x0 - $field_width) / 2}] $site_width $core_x0]
    return [list $field_x0 [expr {$field_x0 + $field_width}]]
}
