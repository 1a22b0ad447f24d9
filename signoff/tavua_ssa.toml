include = "signoff/tavua_ssa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tavua_ssa/synth/synth.v"
def = "build/tavua_ssa/final/final.def"
gds = "build/tavua_ssa/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# CLOCKS
# In shift the OCCs' own flops stay on core_clk and phy_clk, which watch scan_en for its fall, so both clocks
# exist in that mode too.
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "phy_clk"
modes = ["shift"]
period_ns = 3.333
uncertainty_ns = [0.010, 0.100]

# PORTS
# Every port is driven by BUFx4_ASAP7_75t_R and loaded with 4 fF in every mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# In the test modes the interfaces keep their functional budgets, against scan_clk where their flops take it.
[[timing.port]]
name = "phy_rx_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.3]

[[timing.port]]
name = "phy_tx_*"
modes = ["shift", "capture"]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "pass_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "pass_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "emu_in_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "emu_out_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "apb_p*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The tester drives scan_in and strobes scan_out with 2.5 ns of the 10 ns scan_clk period.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

# In shift the reset pins replace the synchronized resets and the tester drives them like scan_in. They are
# asynchronous in func and held released in capture.
[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.5]

# MACROS
# The macro views carry their own power, which the limits' macro powers would count twice, so sign-off reads
# run-time copies without power groups and with timing untouched (flow/views.tcl writes them).
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/views/macros/fakeram_256x128.lib", typical = "build/views/macros/fakeram_256x128.lib", fast = "build/views/macros/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/views/macros/fakeram_256x64.lib", typical = "build/views/macros/fakeram_256x64.lib", fast = "build/views/macros/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/views/macros/fakeram7_256x32.lib", typical = "build/views/macros/fakeram7_256x32.lib", fast = "build/views/macros/fakeram7_256x32.lib" }

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/views/macros/fakeregfile_64x64.lib", typical = "build/views/macros/fakeregfile_64x64.lib", fast = "build/views/macros/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# CROSSINGS
# The reset pins reach only their reset_sync in func; in the test modes they replace the synchronized
# reset, so that ATPG controls them.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "phy_rst_n", "emu_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "phy_rst_n", "emu_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "in test modes the reset pin drives its domain directly and changes only between shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["g_pair[*].u_rx_fifo.read_gray", "g_pair[*].u_rx_fifo.write_gray", "g_pair[*].u_tx_fifo.read_gray", "g_pair[*].u_tx_fifo.write_gray", "u_emu_if.in_read_gray", "u_emu_if.in_write_gray", "u_emu_if.out_read_gray", "u_emu_if.out_write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per update; bounded at 0.5 ns from core_clk and 1.0 ns otherwise"

[[crossing]]
scheme = "synchroniser"
from = ["g_pair[*].u_rx_fifo.read_ack", "g_pair[*].u_rx_fifo.read_request", "g_pair[*].u_rx_fifo.write_ack", "g_pair[*].u_rx_fifo.write_request", "g_pair[*].u_tx_fifo.read_ack", "g_pair[*].u_tx_fifo.read_request", "g_pair[*].u_tx_fifo.write_ack", "g_pair[*].u_tx_fifo.write_request"]
reason = "four-phase reset handshake levels between the two sides of each pair FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_link.flush_req_q", "g_port[*].u_port_rx.flush_ack", "g_port[*].u_port_rx.fis_release", "g_port[*].u_port_tx.tx_abort", "g_port[*].u_link.link_up", "u_emu_if.core_link_on", "u_emu_if.emu_link_on"]
reason = "levels and toggles of the port flush, FIS release, transmit abort and emulator link handshakes, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_link.rx_error_gray", "g_port[*].u_link.tx_error_gray", "u_stage_ctrl.rx_credit_gray"]
reason = "Gray-coded counters of errors and returned credit, one bit changes per update"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_cont_enable", "u_apb_regs.cfg_port_enable", "u_fis_seq.feature_aa", "u_fis_seq.feature_nzo"]
reason = "configuration and status levels that change rarely and are read as levels"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.reset_stage2"]
reason = "the core's synchronized reset enters the emulator side through a reset synchronizer of its own, asserted at once and released on emu_clk, so the emulator pins fall with the core reset"

# PLANTED FAULTS
# Each is a hazard of the design review, put back into a copy of the RTL. The bench must fail on it.
[[fault]]
patch = "tests/faults/credit_for_every_dword.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/grant_every_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pass_through_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_keeps_forward.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/credit_return_lead.patch"
fails = "bench"
