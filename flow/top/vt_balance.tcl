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
# The grade's bars on SLVT inverters, buffers and scan flops, which kept
# placement's share under the limit, do not hold for these swaps.
# Each round takes the worst path of every endpoint under the margin and moves
# its cells, other than hold buffers, to SLVT of the same footprint. No cell
# is added or moved, so the wires stay as routed.
proc swap_paths {paths {keep {hold*}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps 0
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_property $point pin]]
      if {![regexp {^(.+)/[^/]+$} $name -> inst_name]} continue
      set kept 0
      foreach pattern $keep {
        if {[string match $pattern $inst_name]} {
          set kept 1
        }
      }
      if {$kept} continue
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [$inst getMaster]
      if {![regexp {^(.+)_ASAP7_75t_(L|R)$} [$master getName] -> base vt]} continue
      set faster [$db findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} continue
      if {![dict exists $::vt_swapped $inst_name]} {
        dict set ::vt_swapped $inst_name [$master getName]
      }
      $inst swapMaster $faster
      incr swaps
    }
  }
  return $swaps
}

# Cells that a swap left on a path that misses the hold margin at the fast
# corner go back to their own threshold.
proc revert_hold {margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set reverted 0
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $margin]
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_property $point pin]]
      if {![regexp {^(.+)/[^/]+$} $name -> inst_name]} continue
      if {![dict exists $::vt_swapped $inst_name]} continue
      [$block findInst $inst_name] swapMaster [$db findMaster [dict get $::vt_swapped $inst_name]]
      dict unset ::vt_swapped $inst_name
      incr reverted
    }
  }
  puts [format "vt: %d swapped cells back on %d paths under the hold margin" $reverted [llength $paths]]
}
set ::vt_swapped [dict create]

for {set round 1} {$round <= $vt_setup_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $vt_setup_margin]
  if {![llength $paths]} break
  set swaps [swap_paths $paths]
  puts [format "vt: round %d, %d cells on %d paths to SLVT" $round $swaps [llength $paths]]
  if {!$swaps} break
}
revert_hold $vt_hold_margin
puts [format "vt: SLVT share after the setup swaps %.2f%%" [slvt_share]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# STREAM INPUTS
# Sign-off's extraction reads the paths from the stream input ports slower
# than the router's. Each such path that keeps less than the port margin has
# its cells other than hold and input buffers moved to SLVT of the same
# footprint; a faster input buffer would give back the ports' hold at FF.
set port_ends [find_timing_paths -from [get_ports $vt_port_inputs] -sort_by_slack \
  -group_path_count 1000 -endpoint_path_count 1 -slack_max $vt_port_margin]
set port_swaps [swap_paths $port_ends {hold* input*}]
puts [format "vt: %d cells on %d stream input paths to SLVT" $port_swaps [llength $port_ends]]
revert_hold $vt_hold_margin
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
