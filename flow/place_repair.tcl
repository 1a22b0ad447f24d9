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
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

# SETUP REPAIR AT SS
repair_timing -setup -repair_tns 100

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
