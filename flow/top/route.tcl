source [file join [file dirname [info script]] settings.tcl]
set top_db $::env(TOP_BUILD)/4_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] paths.tcl]
set_propagated_clock [all_clocks]
set part_master [[ord::get_db] findMaster dfu_part]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file $::env(TOP_BUILD)/5_1_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# No repair_design here: on global routes it buffers every net that runs
# over a partition for sharper edges, which no limit asks for, and fills the
# rows (6,993 buffers in one trial, after which legalizing failed).
# The repair counts each partition's whole bounding box as taken unless the
# partition is a cover master, as in placement. It then found the core 108%
# full and, in one run, buffered 5,567 nets in its last step, which the rows
# could not hold.
$part_master setType COVER
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
$part_master setType BLOCK

# WEAK DRIVERS
# Hold repair pads with the smallest buffers, and the scan_en tree is held by
# case analysis, under which it shows no slew. Drivers of either kind that
# leave a slow edge on a long global route get a larger cell of the same
# function. The hold on scan_en is lifted while the edges are read.
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
set drivers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend drivers $inst
  }
}
set queue [list [$block findNet scan_en]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend drivers $inst
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
# The slowest edge of a driver's net, at its far loads.
proc net_slew {inst} {
  set slew [get_property [get_pins [$inst getName]/Y] slew_max]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [get_pins [$iterm getName /]] slew_max])}]
    }
  }
  return $slew
}

set upsized 0
foreach inst $drivers {
  if {[net_slew $inst] <= $weak_driver_slew} continue
  set kind [expr {[string match INV* [[$inst getMaster] getName]] ? $strong_inverter_cell : $strong_buffer_cell}]
  $inst swapMaster [[ord::get_db] findMaster $kind]
  incr upsized
}

# A driver still slow after that carries too long a wire: the loads of its
# net beyond the middle move behind a buffer of their own at their centre.
estimate_parasitics -global_routing
set split 0
foreach inst $drivers {
  if {[net_slew $inst] <= $weak_driver_slew} continue
  set net [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y [$iterm getName /]]
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  if {![llength $far]} continue
  set sum_x 0
  set sum_y 0
  foreach load $far {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -load_pins [lmap load $far {lindex $load 3}] -buffer_cell $strong_buffer_cell \
    -location [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]] \
    -buffer_name split -net_name split
  incr split
}
set_case_analysis 0 [get_ports scan_en]
puts "weak drivers upsized: $upsized, nets split: $split"
$part_master setType COVER
detailed_placement
check_placement -verbose
$part_master setType BLOCK
global_route -congestion_report_file $::env(TOP_BUILD)/5_1_congestion_after_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(TOP_BUILD)/5_1_global_route.odb

# DETAILED ROUTE
detailed_route -output_drc $::env(TOP_BUILD)/5_route_drc.rpt -verbose 1
write_db $::env(TOP_BUILD)/5_route.odb
write_def $::env(TOP_BUILD)/5_route.def
