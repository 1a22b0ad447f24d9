# Arguments: the RTL file list, the output folder.
lassign $argv rtl_list out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# LIBRARIES
# Standard cells first, since the first library sets the units (ps, fF). SS corner, three thresholds.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}

# Macros stay black boxes with their own timing views.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# CELL CHOICE
# The platform's own exclusions, then every flop without a scan twin: DFFHQx4 and DFFLQx4 have Q, and the
# scan flops SDFH* have only QN. Scan flops and new clock gates come later from the layout flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}

# Leaky cells count as larger, which keeps SLVT under its share.
set_layout_estimate -figures {leak_price 0.12}

# REGISTERS
# Registers keep their names and stored values, so that the layout, scan swap and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set files {}
foreach line [split [string trim [read [open $rtl_list]]] "\n"] {
    if {$line ne ""} { lappend files $line }
}
read_rtl -top tavua_ssa {*}$files
read_sdc -read_dir /opt/signoff constraints/func.sdc

# SYNTHESIS
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.rpt
report_cell_usage -flat > $out_dir/cells_flat.rpt
report_estimate > $out_dir/estimate.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/synth.v
