source flow/settings.tcl

# One corner a session. With both loaded, the fast view would take the slow clock-to-output and hide
# hold misses at the next level up.
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/final/final.odb

set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
foreach macro $macro_names {
    read_liberty $lib_dir/$macro.lib
}

# CONSTRAINTS
# The driving cells are left out. They name a cell of the slow library, whose delay the timing model
# would add to every arc, also in the fast view.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# PARASITICS
# The kit has one set of extraction rules, so both corners carry the same SPEF.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
report_worst_slack -max
report_worst_slack -min

# CORNER-FREE VIEWS
# The abstract, the netlist and the constraints are written once, from the slow corner's session.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    file copy -force $build_dir/final/final.v $views_dir/$design.v
    foreach mode {func shift capture} {
        file copy -force constraints/$mode.sdc $views_dir/$mode.sdc
    }
    foreach file [glob constraints/*.tcl] {
        file copy -force $file $views_dir/[file tail $file]
    }
}
