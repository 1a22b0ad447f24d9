kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "phy_clk"
modes = ["func", "capture"]
period_ns = 3.333
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "emu_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "phy_rx_*"
modes = ["func"]
input_ns = [0.0, 1.3]

[[timing.port]]
name = "phy_tx_*"
modes = ["func"]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "pass_in*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "pass_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "emu_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "emu_out_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_64x64 = 1.0

[[goal]]
figure = "bench_line_rate_pct"
min = 98
