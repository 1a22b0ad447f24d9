set sdc_mode shift

# CASE ANALYSIS
# Scan shift: every tree runs on scan_clk through its test clock mux or OCC mux.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]   ;# ps, the unit of the ASAP7 libraries
# The OCCs' own flops stay on the functional clocks, which watch scan_en for its fall.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name phy_clk -period 3333 [get_ports phy_clk]

source constraints/clock_margins.tcl
source constraints/ports.tcl
source constraints/crossings.tcl
