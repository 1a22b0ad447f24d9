# FIRST STAGES OF SYNCHRONIZERS
# Every signal that changes domain enters a sync_2ff, whose first register is sync_stage1. The register files
# have no timing arc from write to read, so their data needs no exception.
proc startpoints_of {pin} {
    if {[llength [info commands all_fanin]]} {
        return [all_fanin -to $pin -startpoints_only -flat]
    }
    return [get_fanin -to $pin -startpoints_only]
}

# Each register keeps the clocks that reach its clock pins under this mode's case analysis. all_registers
# -clock does not follow the case analysis through the test muxes, so in capture it would put scan_clk on
# every register and hide the crossings from the scan_clk domains into core_clk and phy_clk.
set register_clocks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    foreach clock [get_property $pin clocks] {
        if {[dict exists $register_clocks $cell] && [get_name $clock] in [dict get $register_clocks $cell]} continue
        dict lappend register_clocks $cell [get_name $clock]
    }
}

set bus_width [dict create]
set stage1_pin [dict create]
set stage1_bus [dict create]
set stage1_captures [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
    set name [get_full_name $pin]
    if {![regexp {^(.*)sync_stage1.*/D$} $name -> synchronizer]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $register_clocks $cell]} continue
    dict set stage1_pin $name $pin
    dict set stage1_bus $name $synchronizer
    dict incr bus_width $synchronizer
    dict set stage1_captures $name [dict get $register_clocks $cell]
}

# SOURCES
# A multi-bit synchronizer launched on core_clk gets 0.5 ns, so that its bits never spread over a whole core
# period. Every other crossing gets 1.0 ns.
set crossing_pins [dict create]
set crossing_ports [dict create]
dict for {name pin} $stage1_pin {
    set synchronizer [dict get $stage1_bus $name]
    set captures [dict get $stage1_captures $name]
    foreach start [startpoints_of $pin] {
        if {[$start is_top_level_port]} {
            dict lappend crossing_ports [get_full_name $start] $pin
            continue
        }
        set cell [get_full_name [$start instance]]
        if {![dict exists $register_clocks $cell]} continue
        foreach launch [dict get $register_clocks $cell] {
            if {$launch in $captures} continue
            set bound [expr {$launch eq "core_clk" && [dict get $bus_width $synchronizer] > 1 ? 500 : 1000}]
            dict lappend crossing_pins [list $launch $bound] $pin
        }
    }
}

# EXCEPTIONS
# Crossings into synchronizer first stages are bounded from the launching clock, without clock latency.
dict for {key pins} $crossing_pins {
    lassign $key launch bound
    set pins [lsort -unique $pins]
    # Clock-domain crossing into synchronizer first stages, bounded without clock latency.
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to $pins \
        -comment "crossing from $launch into synchronizer first stages"
    # The first stage may resolve on either edge, so the crossing has no hold check.
    set_false_path -hold -from [get_clocks $launch] -to $pins \
        -comment "synchronizer first stage, no hold relation to $launch"
}

# Ports sampled straight into a synchronizer of another domain are bounded like any crossing.
dict for {port pins} $crossing_ports {
    set pins [lsort -unique $pins]
    # Port sampled straight into a synchronizer of another domain, bounded like any crossing.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports $port] -to $pins \
        -comment "port $port sampled by synchronizer first stages"
    # The synchronizer resolves the port on either edge, so it has no hold check.
    set_false_path -hold -from [get_ports $port] -to $pins \
        -comment "synchronizer first stage, no hold relation to port $port"
}
