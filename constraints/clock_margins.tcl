# SETUP UNCERTAINTY
# 3% of each period, rounded up to whole ps
set setup_uncertainty [dict create core_clk 30 phy_clk 100 emu_clk 150 apb_clk 300 scan_clk 300]

foreach clock [all_clocks] {
    set name [get_name $clock]
    set_clock_uncertainty -setup [dict get $setup_uncertainty $name] $clock
    set_clock_uncertainty -hold 10 $clock
}

# INSERTION BUDGET
# Ideal clocks carry the tree's budgeted latency, so register-to-register and port paths see it before the tree
# is built. scan_clk passes a test mux ahead of every tree and gets 50 ps more.
set insertion_budget [dict create core_clk 350 phy_clk 350 emu_clk 350 apb_clk 350 scan_clk 400]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    foreach clock [all_clocks] {
        set_clock_latency [dict get $insertion_budget [get_name $clock]] $clock
        set_clock_transition 30 $clock
    }
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register-file views are typical only, so their cells get twice the derate.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
