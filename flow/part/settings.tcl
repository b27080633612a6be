set platform $::env(PLATFORM_DIR)
set design dfu_part

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib]

# OUTLINE
# Die and notch in um, set by the pocket that the four notches form. The
# width is a multiple of 0.432 um and the height of 2.16 um, so that rows,
# sites and the M4 and M5 tracks repeat exactly across a mirrored copy.
set die_width 114.048
set die_height 114.48
set notch_width 45.63
set notch_height 45.63
set core_margin 1.08
set site asap7sc7p5t

# MACROS
set macro_master fakeregfile_128x64
set pair_channel 5.0
set pair_gap 2.0
set macro_halo 2.0
# Rows are cut 2.6 um to either side of a macro, so that no row piece is
# left in a 5 um pair channel.
set macro_row_halo 2.6

# PINS
# The spine edge is denser, so that all its pins stay below the macro row.
set notch_pin_pitch 0.48
set spine_pin_pitch 0.288
set pin_corner_space 1.0
set pin_depth 0.192
set vertical_edge_layer M4
set horizontal_edge_layer M5

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5

# SCAN
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}

# PLACEMENT
set place_density 0.62
