set sdc_mode func

# CASE ANALYSIS
# Functional operation: test clock muxes pass the functional clocks and the OCC gates stay open.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The tester's scan clock is held low in functional operation.
set_case_analysis 0 [get_ports scan_clk]

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]   ;# ps, the unit of the ASAP7 libraries
create_clock -name phy_clk -period 3333 [get_ports phy_clk]
create_clock -name emu_clk -period 5000 [get_ports emu_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

source constraints/clock_margins.tcl
source constraints/ports.tcl
source constraints/crossings.tcl
