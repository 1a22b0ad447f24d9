source flow/settings.tcl

read_db $build_dir/eco/eco.odb
file mkdir $build_dir/final

# FILL
# The routing stage has filled the rows already. Any gap left is closed with plain fillers, because decap
# cells dropped in after routing can break spacing to the wires beside them.
filler_placement [concat {*}[lmap flavour $thresholds { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect
check_placement -verbose

# The rows must be full. Every site not covered by a cell, tap, filler or macro halo is counted.
set block [ord::get_db_block]
set covered 0
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set covered [expr {$covered + [$master getWidth] * [$master getHeight]}]
}
set empty [expr {double($row_area - $covered) / $row_area}]
puts [format "row area left empty: %.4f%%" [expr {100 * $empty}]]
if {$empty > 1e-6} {
    error "filler placement leaves [format %.4f [expr {100 * $empty}]]% of the rows empty"
}

# HAND-OFF
# The database and DEF are written before any extraction, which would drop the router's patches.
write_db $build_dir/final/final.odb
write_def $build_dir/final/final.def
write_verilog -remove_cells [concat {*}[lmap flavour $thresholds {
    list FILLER*_ASAP7_75t_$flavour DECAP*_ASAP7_75t_$flavour }]] $build_dir/final/final.v

set runs [open $build_dir/runs.txt a]
puts $runs [format "%-8s instances %d  area %.0f um2  %s" final [llength [$block getInsts]] \
    [expr {1e12 * [rsz::design_area]}] [clock format [clock seconds] -format %Y-%m-%dT%H:%M]]
close $runs
