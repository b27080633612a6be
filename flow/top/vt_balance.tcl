# Threshold voltages of the routed top, for a grade that needs SLVT on its
# long paths: first the cells of the paths that miss setup go to a faster
# threshold of the same footprint, which no wire has to follow; then SLVT
# cells with slack to spare go back to LVT, down to the cap, as release 1.3's
# Vt recovery does (flow/top/vt_recover.tcl).
source [file join [file dirname [info script]] settings.tcl]
set top_db $::env(TOP_BUILD)/5_2_eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc vt_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc slvt_share {} {
  set counts [vt_counts]
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  return [expr {100.0 * [dict get $counts SL] / $cells}]
}

proc cell_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set value [get_property [get_pins [$iterm getName /]] slack_max]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# WIRES
extract_parasitics {*}$::env(TOP_EXTRACT_ARGS) -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "vt: SLVT share before %.2f%%" [slvt_share]]

# SETUP BY THRESHOLD
# Only threshold swaps, within the cells' footprints; the clock tree stays.
# The grade's bars on SLVT inverters and scan flops, which kept placement's
# share under the limit, are lifted for these swaps; the bar on SLVT buffers
# stands.
foreach pattern $vt_balance_allow {
  unset_dont_use [get_lib_cells $pattern]
}
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $vt_setup_margin
puts [format "vt: SLVT share after the setup swaps %.2f%%" [slvt_share]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# RECOVERY
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[$inst isDoNotTouch]} continue
  set slack [cell_slack $inst]
  if {$slack < $vt_slack_floor} continue
  lappend candidates [list $slack $inst]
}
set counts [vt_counts]
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt_cells [dict get $counts SL]
set swapped 0
set refused 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {100.0 * $slvt_cells / $cells <= $vt_slvt_cap} break
  set inst [lindex $candidate 1]
  set slvt [$inst getMaster]
  set lvt [$db findMaster [regsub {_SL$} [$slvt getName] {_L}]]
  if {$lvt eq "NULL"} continue
  $inst swapMaster $lvt
  if {[cell_slack $inst] < $vt_slack_floor} {
    $inst swapMaster $slvt
    incr refused
    continue
  }
  incr swapped
  incr slvt_cells -1
}
puts [format "vt: %d SLVT cells to LVT, %d refused, %d candidates, SLVT share after %.2f%%" \
  $swapped $refused [llength $candidates] [slvt_share]]
if {[slvt_share] > $vt_slvt_cap} {
  puts "vt: the cap of $vt_slvt_cap% is not reached"
}

# SAVE
write_db $::env(TOP_BUILD)/5_3_vt.odb
write_def $::env(TOP_BUILD)/5_3_vt.def
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
