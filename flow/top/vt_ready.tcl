# Release 1.5's Vt step, then the ready registers of the stream ports moved
# to a later leaf of the ungated register tree, on the routed top, with only
# their two clock nets routed again (flow/top/trials/b17.tcl).
source [file join [file dirname [info script]] vt_balance.tcl]

# READY REGISTERS
# The splat ready register lacked 7.8 ps of flat setup on the fifth top
# layout; within 30 um no leaf came more than 6.7 ps later, and 18 ps took
# its look-ahead paths from the frame queue to -2.6 ps of hold at FF (a hold
# repair there cost 43 ps of setup), so it takes about 11. The depth ready
# register lacked 2.3 ps, and a path from u_depth.settle into it leaves it
# about 3 ps of hold at FF, which 19 ps of lag took to -6.6 ps.
# A leaf farther off adds wire as well: at 60 um the depth ready register
# took 13.3 ps and its hold went to -2.3 ps, so it looks within 30 um.
# Pattern, lag at SS in ps, reach from the register to the leaf's driver in um
set ready_lags {*s_splat_tready* 11.0 60.0 *s_depth_tready* 4.0 30.0}
# Each leaf within reach is tried on placement estimates, which count the
# new wire as well as the leaf's own arrival.
proc ready_later_leaf {inst lag} {
  global ready_leaf_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [get_pins [$inst getName]/CLK]
  set own [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  estimate_parasitics -placement
  set before [get_property $pin arrival_max_rise]

  set best ""
  set best_error [expr {abs(0.0 - $lag)}]
  foreach driver [$block getInsts] {
    if {![string match clkbuf_leaf_*_clock_root* [$driver getName]]} continue
    lassign [$driver getLocation] dx dy
    if {(abs($dx - $x) + abs($dy - $y)) / double($dbu) > $ready_leaf_reach} continue
    set net [[$driver findITerm Y] getNet]
    if {$net eq $own} continue
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $net
    estimate_parasitics -placement
    set error [expr {abs([get_property $pin arrival_max_rise] - $before - $lag)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $own
  }
  if {$best ne ""} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $best
  }
  estimate_parasitics -placement
  puts [format "ready register %s: %s, %+.1f ps at SS on placement estimates" [$inst getName] \
    [expr {$best eq "" ? "kept on its leaf" : "on [$best getName]"}] [expr {[get_property $pin arrival_max_rise] - $before}]]
}

lassign [stream_registers] ports readies
global_route -start_incremental
foreach inst $readies {
  foreach {pattern lag reach} $ready_lags {
    if {[string match $pattern [$inst getName]]} {
      set ready_leaf_reach $reach
      ready_later_leaf $inst $lag
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(TOP_BUILD)/5_3_vt_drc.rpt -verbose 1
extract_parasitics {*}$::env(TOP_EXTRACT_ARGS) -ext_model_file $platform/rcx_patterns.rules
foreach inst $readies {
  puts [format "ready register %s: clock at %.1f ps at SS" [$inst getName] \
    [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SAVE
write_db $::env(TOP_BUILD)/5_3_vt.odb
write_def $::env(TOP_BUILD)/5_3_vt.def
