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
# From the macros' LEF: M4 supply pins this far in from the pin edge, and
# the free strip inside the edge
set macro_supply_inset 0.048
set macro_edge_strip 0.1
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

# SCAN
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}
set scan_chains 4
set scan_bands 6
# Synchronizer stages by the start of their names, first then next
set scan_stage_pairs {{u_ingress.reset_stage[0]} {u_ingress.reset_stage[1]}}

# PLACEMENT
set place_density 0.62

# CLOCK TREE
set macro_clock_pin_names {wclk rclk}
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_levels_up 2

# REPAIR
# Setup margin in ps for the routes to come. The hold margin lies on top of
# the SDC's uncertainty, for the copies' flat timing.
set setup_margin 10
set hold_margin 6
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
# M1 serves the macros' nets in the pair channels. The router keeps all
# other nets to M2 to M5.
set signal_layers M1-M5
set clock_layers M4-M5

# FILL
# Plain fillers only: the decap cells carry M1 shapes that the routes
# would have to avoid.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# TRIAL OUTLINES
# A trial overrides the settings above (runs/outline_trials.rst).
if {[info exists ::env(PART_TRIAL)] && $::env(PART_TRIAL) ne ""} {
  source [file join [file dirname [info script]] trials $::env(PART_TRIAL).tcl]
}
