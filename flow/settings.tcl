# DESIGN
set design tavua_ssa
set build_dir build/$design
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set macro_names {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set thresholds {R L SL}
set mode_sdc constraints/func.sdc

# CELLS
# The platform's tiny cells crowd the pins; flops without a scan twin and new clock gates and latches are barred.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
set port_buffer BUFx2_ASAP7_75t_R

# FLOORPLAN
set target_utilization 0.52
set aspect_ratio 1.4                        ;# core width over height
set core_margin 2.16                        ;# die to core, 8 rows and 40 sites
set macro_grid 2.16                         ;# LCM of the 0.27 um rows and the 0.048 um M4 tracks
set site_width 0.054
set row_height 0.27
set halo 2.0
set register_channel 12.0                   ;# between the pin edges of two facing banks
set middle_channel 14.0                     ;# least, between the two bank rows
set link_share 0.5                          ;# share of the west region left to the link bands
set east_strip 8.0                          ;# between the emulator FIFOs and the east core edge
set tag_share 0.1                           ;# share of the east region west of the tag column

# PINS
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_depth 0.3

# POWER
set supply_pin_layers {M8 M9}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
set scan_chain_count 16
set scan_chain_limit 1200
set scan_exclude {u_occ_* u_rst_*}          ;# OCC and reset synchronizer flops stay off the chains
set clock_roots [dict create u_occ_core core u_occ_phy phy u_tcm_emu emu u_tcm_apb apb]

# PLACEMENT
set place_density 0.57                       ;# 0.60 gave -6 ps of setup at global route on pass 11, 0.57 gave +23
set signal_layers M2-M7
set clock_layers M4-M7

# REPORTS
set region_density_limit 0.60
