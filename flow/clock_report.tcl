# Insertion delay counts from the block pin, the OCC included, at the registers of each tree (macros too),
# with the 5% late derate, read off the hold paths into them. The OCC's own flops sit ahead of the OCC, so
# they are left out. Writes one line a scene and clock to the report, and returns the lines.
proc report_insertion {report_file clocks} {
    set lines {}
    foreach scene {SS FF} {
        foreach clock $clocks {
            set data_pins {}
            foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
                if {[string match u_occ_* [get_full_name [get_cells -of_objects $pin]]]} continue
                lappend data_pins $pin
            }
            set latest 0.0
            set earliest inf
            foreach path_end [find_timing_paths -to $data_pins -scenes $scene -path_delay min \
                                  -group_path_count [llength $data_pins] -endpoint_path_count 1] {
                if {[get_name [$path_end target_clk]] ne $clock} continue
                set latency [expr {1e12 * [$path_end target_clk_delay]}]
                set latest [expr {max($latest, $latency)}]
                set earliest [expr {min($earliest, $latency)}]
            }
            lappend lines [format "%-3s %-8s registers, insertion %6.1f to %6.1f ps, skew %5.1f ps" $scene $clock \
                $earliest $latest [expr {$latest - $earliest}]]
        }
    }
    set report [open $report_file w]
    puts $report [join $lines \n]
    close $report
    return $lines
}

# Latest insertion delay at SS over the registers of the given clocks, in ps.
proc latest_insertion {clocks} {
    set latest 0.0
    foreach clock $clocks {
        set data_pins {}
        foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
            if {[string match u_occ_* [get_full_name [get_cells -of_objects $pin]]]} continue
            lappend data_pins $pin
        }
        foreach path_end [find_timing_paths -to $data_pins -scenes SS -path_delay min \
                              -group_path_count [llength $data_pins] -endpoint_path_count 1] {
            if {[get_name [$path_end target_clk]] ne $clock} continue
            set latest [expr {max($latest, 1e12 * [$path_end target_clk_delay])}]
        }
    }
    return $latest
}
