source [file join [file dirname [info script]] settings.tcl]
set top_db $::env(TOP_BUILD)/3_place.odb
source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]

# GLOBAL ROUTE
# Of the placement with ideal clocks, to judge a floorplan before the tree
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -allow_congestion -congestion_report_file $::env(TOP_BUILD)/3_place_congestion.rpt -verbose

# TIMING
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
source [file join [file dirname [info script]] paths.tcl]
report_long_paths $::env(TOP_BUILD)/3_place_groute_paths.txt 20

# POCKET DENSITY
# Cell area over row area inside the pocket
set part_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dfu_part"} {
    lappend part_boxes [$inst getBBox]
  }
}
set die [$block getDieArea]
set xs {}
set ys {}
foreach box $part_boxes {
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
# The pocket lies between the notch edges, found as the corner of the
# abstract that no M1 obstruction covers.
set part_master [[ord::get_db] findMaster dfu_part]
set notch_w [$part_master getWidth]
set notch_h [$part_master getHeight]
foreach box [$part_master getObstructions] {
  if {[[$box getTechLayer] getName] ne "M1"} continue
  if {[$box yMin] <= 0 && [$box yMax] > 0} { set notch_w [expr {min($notch_w, [$box xMin])}] }
  if {[$box xMin] <= 0 && [$box xMax] > 0} { set notch_h [expr {min($notch_h, [$box yMin])}] }
}
set pocket [list [expr {[lindex $xs 1] - $notch_w}] [expr {[lindex $ys 1] - $notch_h}] \
  [expr {[lindex $xs 2] + $notch_w}] [expr {[lindex $ys 2] + $notch_h}]]
lassign $pocket px0 py0 px1 py1
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {min([$box xMax], $px1) - max([$box xMin], $px0)}]
  set height [expr {min([$box yMax], $py1) - max([$box yMin], $py0)}]
  if {$width > 0 && $height > 0} {
    set row_area [expr {$row_area + $width * $height}]
  }
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x > $px0 && $x < $px1 && $y > $py0 && $y < $py1} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "pocket %.1f x %.1f um: rows %.1f um2, cells %.1f um2, density %.1f%%" \
  [expr {([lindex $pocket 2] - [lindex $pocket 0]) / double($dbu)}] \
  [expr {([lindex $pocket 3] - [lindex $pocket 1]) / double($dbu)}] \
  [expr {$row_area / double($dbu * $dbu)}] [expr {$cell_area / double($dbu * $dbu)}] \
  [expr {$row_area ? 100.0 * $cell_area / $row_area : 0}]]
