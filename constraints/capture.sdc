set sdc_mode capture

# CASE ANALYSIS
# At-speed capture: emu and apb trees run on scan_clk, core and phy through their OCCs.
set_case_analysis 1 [get_ports test_mode]
# At-speed capture: the OCC muxes select the gated functional clocks.
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
# The OCCs release two functional-rate pulses, so core and phy are timed at their functional periods.
create_clock -name core_clk -period 1000 [get_ports core_clk]   ;# ps, the unit of the ASAP7 libraries
create_clock -name phy_clk -period 3333 [get_ports phy_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

source constraints/clock_margins.tcl
source constraints/ports.tcl
source constraints/crossings.tcl
