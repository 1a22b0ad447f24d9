source /opt/signoff/sdc.tcl

# INTERFACE CLOCKS
# In capture the emulator and APB flops take scan_clk, and in shift every flop does.
switch $sdc_mode {
    func    { set interface_clock [dict create phy phy_clk pass core_clk emu emu_clk apb apb_clk] }
    capture { set interface_clock [dict create phy phy_clk pass core_clk emu scan_clk apb scan_clk] }
    shift   { set interface_clock [dict create phy scan_clk pass scan_clk emu scan_clk apb scan_clk] }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PHY, WEST EDGE
set phy_outside [at_mean_arrival [dict get $interface_clock phy]]
set phy_inputs [get_ports {phy_rx_data[*] phy_rx_isk[*] phy_rx_oob[*]}]
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_isk[*] phy_tx_oob[*]}]
set_input_delay {*}$phy_outside -max 1300 $phy_inputs
set_input_delay {*}$phy_outside -min 0 $phy_inputs
set_output_delay {*}$phy_outside -max 1200 $phy_outputs
set_output_delay {*}$phy_outside -min 0 $phy_outputs

# PASS-THROUGH, NORTH IN AND SOUTH OUT
set pass_outside [at_mean_arrival [dict get $interface_clock pass]]
set pass_inputs [get_ports {pass_in[*]}]
set pass_outputs [get_ports {pass_out[*]}]
set_input_delay {*}$pass_outside -max 550 $pass_inputs
set_input_delay {*}$pass_outside -min 0 $pass_inputs
set_output_delay {*}$pass_outside -max 400 $pass_outputs
set_output_delay {*}$pass_outside -min 0 $pass_outputs

# EMULATOR LINK, EAST EDGE
set emu_outside [at_mean_arrival [dict get $interface_clock emu]]
set emu_inputs [get_ports -filter {direction == input} {emu_in_* emu_out_*}]
set emu_outputs [get_ports -filter {direction == output} {emu_in_* emu_out_*}]
set_input_delay {*}$emu_outside -max 2000 $emu_inputs
set_input_delay {*}$emu_outside -min 0 $emu_inputs
set_output_delay {*}$emu_outside -max 2000 $emu_outputs
set_output_delay {*}$emu_outside -min 0 $emu_outputs

# APB, EAST EDGE
set apb_outside [at_mean_arrival [dict get $interface_clock apb]]
set apb_inputs [get_ports -filter {direction == input} {apb_p*}]
set apb_outputs [get_ports -filter {direction == output} {apb_p*}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS
set reset_ports [get_ports {core_rst_n phy_rst_n emu_rst_n apb_rst_n}]
switch $sdc_mode {
    func {
        # Each reset pin is asserted asynchronously and reaches only its reset synchronizer.
        set_input_delay 0 $reset_ports
        set_max_delay 1000 -ignore_clock_latency -from $reset_ports -comment "asynchronous reset pin"
        # Asynchronous reset pins have no hold relation to any clock.
        set_false_path -hold -from $reset_ports -comment "asynchronous reset pin"
    }
    shift {
        # In test modes the reset pins replace the synchronized resets, and the tester drives them like scan_in.
        set reset_outside [at_mean_arrival scan_clk]
        set_input_delay {*}$reset_outside -max 2500 $reset_ports
        set_input_delay {*}$reset_outside -min 0 $reset_ports
    }
    capture {
        # The tester sets the reset pins during shift and keeps them released through the capture pulses.
        set_case_analysis 1 $reset_ports
    }
}

# SCAN PORTS, SOUTH EDGE
# The tester drives scan_in and strobes scan_out with 2.5 ns of the 10 ns scan_clk period each side.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$sdc_mode eq "shift"} {
    set scan_outside [at_mean_arrival scan_clk]
    set_input_delay {*}$scan_outside -max 2500 $scan_inputs
    set_input_delay {*}$scan_outside -min 0 $scan_inputs
    set_output_delay {*}$scan_outside -max 2500 $scan_outputs
    set_output_delay {*}$scan_outside -min 0 $scan_outputs
} else {
    # Scan flops ignore scan_in while scan_en is low, so the tester holds it low outside shift.
    set_case_analysis 0 $scan_inputs
    # Outside shift the chains do not move and scan_out is static, so it is bounded as an asynchronous port.
    set_output_delay 0 $scan_outputs
    set_max_delay 1000 -ignore_clock_latency -to $scan_outputs -comment "static scan output outside shift"
    # A static scan output has no hold relation to the clock of its last flop.
    set_false_path -hold -to $scan_outputs -comment "static scan output outside shift"
}
