source flow/settings.tcl
source flow/libraries.tcl

read_db $build_dir/scan_stitch/scan_stitch.odb
read_sdc $mode_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# CONSTRAINT CHECK
# Every endpoint must be timed and every input and output must carry a budget; any finding stops the flow.
file mkdir $build_dir/place_repair
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops \
    -generated_clocks > $build_dir/place_repair/check_setup.rpt
if {[file size $build_dir/place_repair/check_setup.rpt] > 0} {
    puts [read [open $build_dir/place_repair/check_setup.rpt]]
    error "the constraints leave gaps, see check_setup.rpt"
}

# ELECTRICAL REPAIR
# scan_en and test_mode are held constant in every mode, so the timer gives their nets no slew and the
# repair would leave the scan enable net, which reaches every flop, to a chain of small cells (527 ps of
# slew against 320 at sign-off). Their case analysis is lifted for the electrical repair alone.
estimate_parasitics -placement
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
buffer_ports -buffer_cell $port_buffer

# Ports whose logic sits behind a buffer now, each of which must keep one. A flop alone on a port
# needs none, and setup repair takes such buffers out of pass_in.
proc port_buffered {bterm} {
    set iterms [[$bterm getNet] getITerms]
    foreach iterm $iterms {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential]} continue
        if {[llength $iterms] != 1 || ![regexp {^(BUF|HB)} [$master getName]]} { return 0 }
    }
    return 1
}
set buffered_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getNet] ne "NULL" && [port_buffered $bterm]} { lappend buffered_ports $bterm }
}

repair_design
set_case_analysis 0 $test_controls

# The cells of the two test control trees are kept from here on. Every later repair sees these nets as
# constant, and the clock tree stage's repair sized their cells down for area until scan_en reached
# 800 ps of slew.
set held 0
foreach port {scan_en test_mode} {
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            $inst setDoNotTouch 1
            incr held
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}
puts "test control tree cells held: $held"

# SETUP REPAIR AT SS
repair_timing -setup -repair_tns 100

# PORT BUFFERS
# Setup repair can take out the buffer of a port that feeds logic (it took those of apb_pwrite and
# phy_rst_n in pass 25), and sign-off wants a buffer between every port and its logic. Such a port gets
# one back here.
set rebuffered {}
foreach bterm $buffered_ports {
    if {[port_buffered $bterm]} continue
    set net [$bterm getNet]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name port_buffer_[llength $rebuffered] -net_name port_net_[llength $rebuffered]
    lappend rebuffered [$bterm getName]
}
puts "ports buffered again after setup repair: [llength $rebuffered] $rebuffered"

# LEGALIZE
detailed_placement
improve_placement
check_placement -verbose

# SUPPLY PINS
# Repair adds cells after the grid was built, so every supply pin is connected again and checked.
global_connect
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    error "[llength $open_supplies] supply pins are unconnected, such as [lrange $open_supplies 0 2]"
}

write_db $build_dir/place_repair/placed.odb
write_def $build_dir/place_repair/placed.def
write_verilog $build_dir/place_repair/placed.v
