# FLOORPLAN
set site_name asap7sc7p5t
set channel_max 12.0                        ;# um, spine and east-west channel
set bank_index_pattern {u_bank(\d+)}
set bank_edge_margin 3.0                    ;# um, notch edge to outer bank
set bank_pin_gap 5.0                        ;# um, outer bank pins to inner bank
set pocket_middle_min 20.0                  ;# um, inner bank pins to inner bank pins
set macro_row_halo 1.0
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

# PLACEMENT
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7
set slvt_share_max 25.0                     ;# percent of the standard cells
