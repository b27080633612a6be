# FLOORPLAN
set site_name asap7sc7p5t
set channel_max 12.0                        ;# um, spine and east-west channel
set part_grid_x 0.432                       ;# um, 8 sites and 9 M5 tracks
set part_grid_y 2.16                        ;# um, 8 rows and 45 M4 tracks
set bank_index_pattern {u_bank(\d+)}
set bank_edge_margin 3.0                    ;# um, notch edge to outer bank
set bank_pin_gap 5.0                        ;# um, outer bank pins to inner bank
set pocket_middle_min 20.0                  ;# um, inner bank pins to inner bank pins
set bank_row_gap {}                         ;# um between the bank rows, the east-west channel when empty
set macro_row_halo 1.0
set part_row_halo 1.0                        ;# um, rows kept from the partitions' edges
set north_band 0.0                          ;# um of top rows above the partitions, a multiple of 2.16
set south_band 0.0                          ;# um of top rows below them
set row_min_width 5.6                       ;# um, one M5 strap pitch and a strap
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# STATIONS
set north_station_patterns {
  ^u_splat_in[./] ^u_decode[./] ^u_reg_port[./] ^u_reg_bridge[./]
  ^u_reg_reset_sync[./] ^u_main_reset_sync[./]
}
set north_station_length 40.0
set centre_station_patterns {^u_station[./]}
set centre_station_size 11.0
set south_station_patterns {^u_back[./]u_rgb[./]}
set south_station_length 36.0

# PINS
set south_pin_pattern {^(m_rgb_|scan_out)}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_edge_clearance 0.2                  ;# um, pins to the partitions' edges

# SCAN
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}
set scan_chain_clocks {clk reg_clk}
set scan_main_chains {0 1 2 3}                ;# on clk, through the partitions
set scan_register_chains {4}                  ;# on reg_clk
set scan_partitions {u_part_nw u_part_ne u_part_sw u_part_se}
set scan_band_height 5.4                      ;# um, one band of the serpentine
set scan_sync_stage_pattern {^(.*)\.(meta|q|rst_sync_n)\$}

# CLOCK TREE
set clock_wire_layer M5
set clock_root_cell BUFx24_ASAP7_75t_R
set clock_trunk_cell BUFx12f_ASAP7_75t_R
set clock_trunk_step 40.0                    ;# um between trunk buffers
set clock_skew_aim 40.0                     ;# ps, the top's own registers
set clock_macro_cell BUFx24_ASAP7_75t_R
set clock_bank_cell BUFx12f_ASAP7_75t_R
set clock_wire_delay 0.3                     ;# ps/um, a first guess for hanging macros
set clock_delay_cell BUFx12f_ASAP7_75t_R
set clock_balance_limit 25.0                 ;# ps, latest partition registers after the top's mean
set clock_hang_reach 120.0                   ;# um

# ROUTING
set global_route_adjustment 0.3

# FILL
set fill_cells {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# REPAIR
# Slews grow from placement estimates to routed wires, so design repair
# keeps a fifth of each limit in hand.
set slew_margin 20                           ;# percent
set weak_driver_slew 200.0                   ;# ps, at the far loads
set eco_slew 200.0                           ;# ps, at the far loads of a routed net
set eco_split_reach 40.0                     ;# um, driver to the centre of its loads
set eco_rounds 2
set strong_buffer_cell BUFx8_ASAP7_75t_R
set strong_inverter_cell INVx8_ASAP7_75t_R
set setup_margin 10.0                        ;# ps
set hold_margin 10.0                         ;# ps

# PLACEMENT
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7
set slvt_share_max 25.0                     ;# percent of the standard cells

# TRIAL FLOORPLANS
# A trial overrides the settings above (runs/outline_trials.rst).
if {[info exists ::env(TOP_TRIAL)] && $::env(TOP_TRIAL) ne ""} {
  source [file join [file dirname [info script]] trials $::env(TOP_TRIAL).tcl]
}
