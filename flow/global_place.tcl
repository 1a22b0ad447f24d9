source flow/settings.tcl
source flow/libraries.tcl

read_db $build_dir/scan_swap/scan_swap.odb
read_sdc $mode_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SYNCHRONIZERS
# The nets from each first stage to its second get no buffers, so that nothing is added between the stages.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *sync_stage1* [$inst getName]]} continue
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        $net setDoNotTouch 1
        incr held
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(INV|CKINV)} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
}
puts "nets between synchronizer stages held: $held"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

file mkdir $build_dir/global_place
write_db $build_dir/global_place/global_place.odb
