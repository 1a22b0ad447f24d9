source flow/settings.tcl

read_db $build_dir/place_repair/placed.odb

# TIMING CORNERS
# SS for setup, FF for hold. The macro views are typical only, so the same files serve both corners.
define_corners SS FF
set lib_dir $platform_dir/lib/NLDM
set corner_libs [dict create]
foreach corner {SS FF} {
    foreach vt {RVT LVT SLVT} {
        dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    }
    foreach macro $macro_names {
        dict lappend corner_libs $corner $lib_dir/$macro.lib
    }
    foreach file [dict get $corner_libs $corner] {
        read_liberty -corner $corner $file
    }
}

read_sdc -mode func constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wire at its signal average (51 ohm/um). The trees are routed on M5 and M6,
# so they are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/cts

# CLOCK ROOTS
# Each OCC and test clock mux goes beside its own clock pin, so that the functional clock reaches the
# mux on a short wire and the tree starts at the pin. The global placer pulls them towards the test pins.
proc pin_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_mux_iterm {root} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$root." [$inst getName]] == 0 && [string match AO22* [[$inst getMaster] getName]]} {
            return [$inst findITerm B1]
        }
    }
    error "no scan clock mux under $root"
}

set root_pins [dict create u_occ_core core_clk u_occ_phy phy_clk u_tcm_emu emu_clk u_tcm_apb apb_clk]
set core [$block getCoreArea]
set inset [expr {round(3.0 * $dbu)}]
dict for {root port} $root_pins {
    lassign [pin_centre [$block findBTerm $port]] x y
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[string first "$root." [$inst getName]] != 0} continue
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts [format "clock root %-11s %3d cells moved to %.2f %.2f, beside %s" $root $moved \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $port]
}
detailed_placement
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers.
# Their clock pins are taken off the nets here and hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {![get_property $pin is_register_clock]} continue
        lappend macro_clocks [list $inst [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off their nets: [llength $macro_clocks]"

# TREE
# SLVT buffers only, without inverters, so that every leaf keeps the polarity of its root and macro pins
# can hang on any level. The skew limit leaves 30 ps of the 80 ps target to routing. Clusters of 30 sinks
# within 55 um gave the least insertion at SS on the six-bank layouts (328 and 336 ps on two placements).
# The tree is built once: a clustering built again after others had been tried gave another tree, 31 ps
# later than when it was first measured.
source flow/clock_report.tcl
set clock_buffers [lmap size {4f 6f 8 12f 16f} { string cat BUFx$size _ASAP7_75t_SL }]
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 55 \
    -max_skew 50 \
    -apply_ndr none \
    -no_inverters \
    -no_gate_clones
estimate_parasitics -placement
puts [format "latest insertion after the tree: %.1f ps" [latest_insertion {core_clk phy_clk}]]
report_cts -out_file $build_dir/cts/cts.rpt

# OCC INPUTS
# The tree builder balances the OCC's own five flops against the tree behind the OCC, with up to 18 buffers
# on the pin's net, and the OCC's clock gate ends up two buffer levels behind the pin. Those buffers come out.
# The OCC flops only drive the OCC's gate, so they need no balance, and the step below gives the pin one
# buffer. The tree builder keeps the OCC's gate and mux near the middle of the core. Held beside the pin
# instead, they gave 18 ps more insertion after routing (pass 19).
set collapsed 0
foreach port {core_clk phy_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set buffers {}
    set sinks {}
    set queue [list $port_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $port_net
    }
    foreach inst $buffers {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr collapsed
    }
    puts "$port: [llength $buffers] buffers ahead of [llength $sinks] OCC pins removed"
}

# SMALL CLOCK NETS
# A clock net that drives few sinks straight from its port gets no tree, which sign-off counts as a missing
# tree, so each such net gets one buffer.
set small_count 0
foreach port {core_clk phy_clk emu_clk apb_clk scan_clk} {
    set net [[$block findBTerm $port] getNet]
    set unbuffered 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr unbuffered }
    }
    if {$unbuffered == 0} continue
    lassign [pin_centre [$block findBTerm $port]] x y
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $port -buffer_name ${port}_pin_buffer \
        -net_name ${port}_pin_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr small_count
}
puts "clock ports buffered after the tree: $small_count"

# SCAN CLOCK BRANCHES
# scan_clk runs from the south edge to all four muxes and is no tree of its own. Each mux gets a chain of
# repeaters on the way from the pin, one every 60 um, first along the edge and then inwards. A general
# repair of long clock nets was tried here and buffered the finished trees too, which added 150 ps to
# the core tree.
set repeater_step [expr {round(60.0 * $dbu)}]
lassign [pin_centre [$block findBTerm scan_clk]] source_x source_y
set repeater_count 0
foreach root {u_occ_core u_occ_phy u_tcm_emu u_tcm_apb} {
    set load [scan_mux_iterm $root]
    lassign [$load getAvgXY] found target_x target_y
    set dx [expr {$source_x - $target_x}]
    set dy [expr {$source_y - $target_y}]
    set length [expr {abs($dx) + abs($dy)}]
    for {set walked $repeater_step} {$walked < $length} {incr walked $repeater_step} {
        # The chain is laid from the mux back towards the pin, the vertical leg next to the mux.
        if {$walked <= abs($dy)} {
            set x $target_x
            set y [expr {$target_y + ($dy < 0 ? -$walked : $walked)}]
        } else {
            set x [expr {$target_x + ($dx < 0 ? -1 : 1) * ($walked - abs($dy))}]
            set y $source_y
        }
        set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
        set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [list [sta::db_to_sta_pin $load]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name scan_clk_${root}_repeater -net_name scan_clk_${root}_net]
        set load [[sta::sta_to_db_inst $buffer] findITerm A]
        incr repeater_count
    }
}
puts "scan_clk repeaters: $repeater_count"

# HANG THE MACROS
# Each macro clock pin joins the parent net of the nearest leaf buffer below its own clock net, through a
# buffer of its own beside the pin, so that it is clocked with the registers around it. Leaves are the nets
# that reach flops. Nets that feed only clock gates lie higher in the tree. A macro clock pin loads 25 fF,
# so its buffer is the largest of the tree's. A BUFx8 made the macros the latest sinks of both trees. The
# input of that buffer slowed a small parent driver to 75 ps of slew, so the parent is raised to BUFx12f.
proc clock_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set is_leaf 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]] && [$iterm getMTerm] eq [$master findMTerm A]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} {
                set is_leaf 1
            }
        }
        if {$is_leaf} { lappend leaves $current }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set hung 0
set upsized 0
foreach entry $macro_clocks {
    lassign $entry inst pin_name net_name
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best_net NULL
    set best_distance inf
    foreach leaf [clock_leaves [$block findNet $net_name]] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_net [[[$driver getInst] findITerm A] getNet]
        }
    }
    if {$best_net eq "NULL"} {
        # A clock net without a tree below it (a small gated net) takes the pin back directly.
        set best_net [$block findNet $net_name]
    }
    $iterm connect $best_net
    set driver [net_driver $best_net]
    if {$driver ne "NULL" && [regexp {^BUFx(4f|6f|8)_ASAP7_75t_SL$} [[[$driver getInst] getMaster] getName]]} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
        incr upsized
    }
    set buffer_name [string map {. _ \\ {} [ _ ] _} [$inst getName]]_${pin_name}
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [list [sta::db_to_sta_pin $iterm]] \
        -location [list [expr {double($pin_x) / $dbu - 2.0}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkmacro_$buffer_name -net_name clkmacro_${buffer_name}_net
    incr hung
}
puts "macro clock pins hung on the register tree: $hung, parent buffers upsized: $upsized"
detailed_placement
estimate_parasitics -placement

# SYNCHRONIZER LEAVES
# A synchronizer's second stage takes its scan input straight from the first stage, and nothing may sit
# between the two, so hold repair cannot pad that input. Where the clusters put the two stages on different
# leaves, the first stage moves beside the second and joins its leaf, so both are clocked together. Pass 23a
# missed shift hold there by 5.7 ps at FF, with the second stage clocked 38 ps after the first. Joining the
# leaf without the move left a first stage that placement had put near its source 60 ps down a long leaf
# wire. The first stage's data input comes from another domain under a 1 ns bound, and its scan input is
# an ordinary chain input that repair can pad.
set leaves_joined 0
foreach second [$block getInsts] {
    set name [$second getName]
    if {![string match *sync_stage2* $name]} continue
    set first [$block findInst [string map {sync_stage2 sync_stage1} $name]]
    if {$first eq "NULL"} {
        error "no first stage for synchronizer register $name"
    }
    set leaf [[$second findITerm CLK] getNet]
    set first_clock [$first findITerm CLK]
    if {[$first_clock getNet] eq $leaf} continue
    lassign [$second getLocation] x y
    $first setLocation $x $y
    $first setPlacementStatus PLACED
    $first_clock disconnect
    $first_clock connect $leaf
    incr leaves_joined
}
puts "synchronizer first stages moved beside their second stage and onto its clock leaf: $leaves_joined"
detailed_placement
estimate_parasitics -placement

# TRUNK RULES
# Every clock net above the leaves gets double spacing on the clock layers. A double width is not taken:
# the router cannot land the vias of a wide wire on these layers and writes it back as a plain taper.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_count 0
foreach port {core_clk phy_clk emu_clk apb_clk scan_clk} {
    set queue [list [[$block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set trunk 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set output [expr {[string match BUF* [$master getName]] ? "Y" :
                [string match ICG* [$master getName]] ? "GCLK" : [string match AO22* [$master getName]] ? "Y" : ""}]
            if {$output eq ""} {
                set trunk 0
                continue
            }
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} { lappend queue $next }
        }
        if {$trunk} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunk_count
        }
    }
}
puts "clock trunk nets with the double rule: $trunk_count"

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
# Shift joins as a mode of its own, so that hold between domains on scan_clk is repaired too. Its scenes
# come before its constraints, because the port budgets look up the clock arrival in them. Capture is left
# out: in a session with other modes its port budgets on scan_clk find the wrong registers.
set_mode shift
foreach corner {SS FF} {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
}
read_sdc -mode shift constraints/shift.sdc
set_mode func
estimate_parasitics -placement

# SCAN CLOCK BALANCE
# In shift every tree runs from scan_clk, so cross-domain paths see the difference of the trees' latencies.
# The faster trees get delay cells on their scan_clk branch, ahead of the mux, until every tree's mean
# latency is within 20 ps of the slowest one's at both corners. The delay cells are SLVT like the tree
# buffers, so that they scale alike from SS to FF. RVT cells balanced at SS left 81 ps at FF.
set domain_clocks {core_clk phy_clk emu_clk apb_clk}
set domain_root [dict create core_clk u_occ_core phy_clk u_occ_phy emu_clk u_tcm_emu apb_clk u_tcm_apb]
set domain_sinks [dict create]
foreach clock $domain_clocks {
    dict set domain_sinks $clock [all_registers -clock $clock -edge_triggered -clock_pins]
}

# Mean capture latency at a sample of each domain's flops in one scene, read off the hold paths into
# them, in ps.
proc mean_latency {clock_pins scene} {
    set data_pins {}
    set step [expr {max(1, [llength $clock_pins] / 60)}]
    for {set index 0} {$index < [llength $clock_pins]} {incr index $step} {
        set inst [get_cells -of_objects [lindex $clock_pins $index]]
        foreach name {SI D} {
            set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == $name"]
            if {[llength $pin]} {
                lappend data_pins $pin
                break
            }
        }
    }
    set sum 0.0
    set count 0
    foreach path_end [find_timing_paths -to $data_pins -scenes $scene -path_delay min \
                          -group_path_count [llength $data_pins] -endpoint_path_count 1] {
        set sum [expr {$sum + [$path_end target_clk_delay]}]
        incr count
    }
    if {$count == 0} { error "no hold path into the sampled flops in $scene" }
    return [expr {1e12 * $sum / $count}]
}

set balance_step 0
set delay_cell BUFx2_ASAP7_75t_SL
for {set round 0} {$round < 40} {incr round} {
    set deficit [dict create]
    foreach corner {SS FF} {
        set means [dict create]
        foreach clock $domain_clocks {
            dict set means $clock [mean_latency [dict get $domain_sinks $clock] shift_$corner]
        }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        foreach clock $domain_clocks {
            set gap [expr {$latest - [dict get $means $clock]}]
            if {![dict exists $deficit $clock] || $gap < [dict get $deficit $clock]} {
                dict set deficit $clock $gap
            }
        }
    }
    set inserted 0
    foreach clock $domain_clocks {
        if {[dict get $deficit $clock] <= 20.0} continue
        insert_buffer -buffer_cell $delay_cell \
            -load_pins [list [sta::db_to_sta_pin [scan_mux_iterm [dict get $domain_root $clock]]]] \
            -buffer_name scan_balance_${balance_step} -net_name scan_balance_${balance_step}_net
        incr balance_step
        incr inserted
    }
    if {$inserted == 0} break
    detailed_placement
    estimate_parasitics -placement
}
set balance [open $build_dir/cts/scan_balance.rpt w]
foreach corner {SS FF} {
    foreach clock $domain_clocks {
        puts $balance [format "%-3s %-8s mean scan_clk latency %7.1f ps" $corner $clock \
            [mean_latency [dict get $domain_sinks $clock] shift_$corner]]
    }
}
puts $balance "delay cells added on scan_clk branches: $balance_step"
close $balance
puts [read [open $build_dir/cts/scan_balance.rpt]]

# TIMING REPAIR
# Setup and hold at SS and FF, in func and shift. The hold margin is kept for the routed wires to come.
# The platform bars the HB delay cells with the other xp cells, but hold repair needs them.
set_dont_use {*x1p*_ASAP7* *xp33_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}
set_dont_touch [get_cells -quiet scan_balance_*]
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

write_db $build_dir/cts/cts.odb

# REPORTS
set insertion [report_insertion $build_dir/cts/clocks.rpt $domain_clocks]
puts [join $insertion \n]
report_clock_skew > $build_dir/cts/skew.rpt
report_clock_latency > $build_dir/cts/latency.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

set runs [open $build_dir/runs.txt a]
puts $runs [format "%-8s wns %8.1f ps  tns %10.1f ps  hold %7.1f ps  overflow -  drc -  area %.0f um2  %s" cts \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [expr {1e12 * [rsz::design_area]}] [clock format [clock seconds] -format %Y-%m-%dT%H:%M]]
foreach line $insertion {
    if {[string match "SS *" $line]} { puts $runs "         $line" }
}
close $runs
