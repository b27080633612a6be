source [file join [file dirname [info script]] settings.tcl]
set top_db $::env(TOP_BUILD)/5_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set part_master [[ord::get_db] findMaster dfu_part]

# SLOW EDGES ON THE ROUTED WIRES
# The routed wires of a net can run far longer than its global route, and the
# scan_en tree shows its edges only without the case analysis that holds it.
proc far_slew {inst} {
  set slew [get_property [get_pins [$inst getName]/Y] slew_max]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [get_pins [$iterm getName /]] slew_max])}]
    }
  }
  return $slew
}

# Up to eco_rounds rounds, each on freshly extracted wires.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  unset_case_analysis [get_ports scan_en]
  extract_parasitics {*}$::env(TOP_EXTRACT_ARGS) -ext_model_file $platform/rcx_patterns.rules
  set slow {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[far_slew $inst] > $eco_slew} {
      lappend slow $inst
      puts [format "round $round, slow edge: %s (%s) %.1f ps" [$inst getName] [$master getName] [far_slew $inst]]
    }
  }

  if {![llength $slow]} {
    set_case_analysis 0 [get_ports scan_en]
    break
  }

  # REPAIR
  # A buffer or inverter becomes the strong cell of its kind. A net whose edge
  # is still slow then has its far half of loads moved behind a buffer of their
  # own at their centre, or all of them where they lie far from the driver.
  global_route -start_incremental
  set upsized 0
  foreach inst $slow {
    set name [[$inst getMaster] getName]
    if {[[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} continue
    if {![regexp {^(BUF|INV)x(\d+)} $name -> kind strength] || $strength >= 8} continue
    $inst swapMaster [[ord::get_db] findMaster [expr {$kind eq "BUF" ? $strong_buffer_cell : $strong_inverter_cell}]]
    incr upsized
  }
  set split 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst $slow {
    if {[far_slew $inst] <= $eco_slew} continue
    set net [[$inst findITerm Y] getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    lassign [$inst getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y [$iterm getName /]]
    }
    if {![llength $loads]} continue
    # Loads that sit far from their driver all go behind the new buffer.
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set reach [expr {(abs($sum_x / [llength $loads] - $driver_x) + abs($sum_y / [llength $loads] - $driver_y)) / double($dbu)}]
    set loads [lsort -real -index 0 $loads]
    set far [expr {$reach > $eco_split_reach ? $loads : [lrange $loads [expr {[llength $loads] / 2}] end]}]
    set sum_x 0
    set sum_y 0
    foreach load $far {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    insert_buffer -load_pins [lmap load $far {lindex $load 3}] -buffer_cell $strong_buffer_cell \
      -location [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]] \
      -buffer_name eco_split -net_name eco_split
    incr split
  }
  puts "eco round $round: $upsized drivers upsized, $split nets split"

  $part_master setType COVER
  detailed_placement
  check_placement -verbose
  $part_master setType BLOCK
  global_route -end_incremental
  set_case_analysis 0 [get_ports scan_en]

  detailed_route -output_drc $::env(TOP_BUILD)/5_2_eco_drc.rpt -verbose 1
}
write_db $::env(TOP_BUILD)/5_2_eco.odb
write_def $::env(TOP_BUILD)/5_2_eco.def

# CHECK
unset_case_analysis [get_ports scan_en]
extract_parasitics {*}$::env(TOP_EXTRACT_ARGS) -ext_model_file $platform/rcx_patterns.rules
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[far_slew $inst] > $eco_slew} {
    incr left
    puts [format "still slow: %s %.1f ps" [$inst getName] [far_slew $inst]]
  }
}
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco: $left slow edges left"
