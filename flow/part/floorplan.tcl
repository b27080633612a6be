source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(PNR_THREADS)

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
link_design $design
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl

# OUTLINE
# The notch takes the lower left corner, towards the pocket at the die centre.
proc notched {left bottom right top notch_x notch_y} {
  list $left $notch_y $notch_x $notch_y $notch_x $bottom \
    $right $bottom $right $top $left $top
}
set die [notched 0 0 $die_width $die_height $notch_width $notch_height]
set core [notched $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}] \
  [expr {$notch_width + $core_margin}] [expr {$notch_height + $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl

# MACROS
source [file join [file dirname [info script]] macros.tcl]

# PINS
source [file join [file dirname [info script]] pins.tcl]

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance \
  -halo_width_x $macro_row_halo -halo_width_y $macro_halo

# POWER
source [file join [file dirname [info script]] pdn.tcl]

# SCAN
source [file join [file dirname [info script]] scan_swap.tcl]

# SAVE
set out $::env(PART_OUT)
write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog $out/floorplan.v
write_abstract_lef -bloat_occupied_layers $out/$design.lef
