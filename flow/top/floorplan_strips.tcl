# The 1333 MHz grade's top floorplan: the grade's floorplan with release
# 1.1's pins, then a soft placement blockage over each strip of rows between
# a slice bank row and the partition notch beyond it. The grid feeds those
# strips only along their rails, so placement keeps the logic and registers
# out of them and only buffers may go there (specification, Release 1.5:
# 1333 MHz grade, Vt, clock and power).
source [file join [file dirname [info script]] floorplan_fixed_pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_limit [expr {round($strip_max_height * $dbu)}]

proc overlap {a0 a1 b0 b1} {
  expr {min($a1, $b1) - max($a0, $b0)}
}

# Banks in the pocket, by their outlines, grouped by side and row
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "dfu_part"} continue
  set box [$inst getBBox]
  set key [expr {[$box xMin] < [[$block getDieArea] xMax] / 2 ? "west" : "east"}]_[expr {[$box yMin] < [[$block getDieArea] yMax] / 2 ? "south" : "north"}]
  dict lappend groups $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict size $groups] != 4} {
  error "expected banks on four sides of the pocket, found [dict keys $groups]"
}

# For each bank row, the hard blockage straight beyond its outer edge
set strips 0
dict for {key boxes} $groups {
  set x0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
  set north [string match *_north $key]
  set edge [expr {$north ? [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]] : [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]}]
  set best {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[overlap $x0 $x1 [$box xMin] [$box xMax]] <= 0} continue
    set gap [expr {$north ? [$box yMin] - $edge : $edge - [$box yMax]}]
    if {$gap <= 0} continue
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  if {$best eq "" || $best > $strip_limit} {
    error "no strip beyond the $key banks within $strip_max_height um"
  }
  set y0 [expr {$north ? $edge : $edge - $best}]
  set y1 [expr {$north ? $edge + $best : $edge}]
  set strip [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $strip setSoft
  puts [format "strip %s: x %.3f to %.3f, y %.3f to %.3f um, soft blockage" $key \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  incr strips
}
puts "strips: $strips"

write_db $::env(TOP_BUILD)/2_floorplan.odb
write_def $::env(TOP_BUILD)/2_floorplan.def
