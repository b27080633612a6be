source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
set_thread_count $::env(PNR_THREADS)

# READ
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(PART_ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PART_LAYERS_HOOK)]} {
  source $::env(PART_LAYERS_HOOK)
}
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(PART_OUT)

# START
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# GATES
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "net [$net getName] has no driver"
}

set gate_cell [$db findMaster $gate_master]
set tie_cell [$db findMaster $gate_tie_master]
set ndr [$block findNonDefaultRule $macro_clock_ndr]
if {$ndr eq "NULL"} {
  error "no rule $macro_clock_ndr in the routed design"
}
set new_insts {}
set touched_nets {}
set removed {}
set macros [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $macro_master ? $inst : ""}
}] .]
foreach macro $macros {
  set prefix [regsub {\.u_macro$} [$macro getName] ""]
  set clock_net [[$macro findITerm rclk] getNet]
  if {[[$macro findITerm wclk] getNet] ne $clock_net} {
    error "[$macro getName] has its clock pins on different nets"
  }
  set buffer [net_driver $clock_net]
  if {![string match $macro_clock_buffer_pattern [$buffer getName]]} {
    error "[$macro getName] is clocked by [$buffer getName], not by its own buffer"
  }
  set parent [[$buffer findITerm A] getNet]
  set orient [$buffer getOrient]
  # Below the macro's own body, clear of the pin escapes under the channel
  set box [$macro getBBox]
  set x [expr {[$box xMin] + ([$box xMax] - [$box xMin]) / 2 - [$gate_cell getWidth]}]
  set y [expr {[$box yMin] - round($gate_drop * [$block getDbUnitsPerMicron])}]

  # Tie for the test enables
  set tie [odb::dbInst_create $block $tie_cell "$prefix.u_gate_tie"]
  set test_enable [odb::dbNet_create $block "$prefix.gate_test_enable"]
  [$tie findITerm L] connect $test_enable
  lappend new_insts $tie

  set gates {}
  dict for {pin use} $gate_pins {
    lassign $use port enable_pin
    set enable [[$macro findITerm $enable_pin] getNet]
    set gate [odb::dbInst_create $block $gate_cell "$prefix.u_${port}_gate.u_icg"]
    set gated [odb::dbNet_create $block "$prefix.${port}_clk"]
    $gated setSigType CLOCK
    [$gate findITerm CLK] connect $parent
    [$gate findITerm ENA] connect $enable
    [$gate findITerm SE] connect $test_enable
    [$gate findITerm GCLK] connect $gated
    [$macro findITerm $pin] disconnect
    [$macro findITerm $pin] connect $gated
    $gated setNonDefaultRule $ndr
    lappend gates $gate
    lappend new_insts $gate
    lappend touched_nets $enable $gated
  }
  lappend touched_nets $parent

  # The buffer gives way to the gates
  lappend removed [$buffer getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $clock_net

  set next_x $x
  foreach inst [concat $gates [list $tie]] {
    $inst setOrient $orient
    $inst setLocation $next_x $y
    $inst setPlacementStatus PLACED
    set next_x [expr {$next_x + [[$inst getMaster] getWidth]}]
  }
  puts "[$macro getName]: [lindex $removed end] replaced by [join [lmap gate $gates {$gate getName}] {, }] on [$parent getName]"
}
puts "removed [llength $removed] macro clock buffers, added [llength $new_insts] cells"

# LEGALIZE
# Only the new cells may move.
set new_names [lmap inst $new_insts {$inst getName}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_names [$inst getName]] < 0 && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
global_connect
check_placement -verbose
foreach inst $new_insts {
  lassign [$inst getLocation] gate_x gate_y
  puts "placed [$inst getName] at [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}]"
}
set_dont_touch [get_cells $new_names]

# GLOBAL ROUTE
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "global route, corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $out/groute_hold.rpt
report_checks -path_delay max -scenes slow -through [get_pins -hier */ENA] -digits 1 > $out/groute_enable.rpt

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt

# REPAIR
# The macros' clock now comes later, which takes hold margin from their
# inputs. Repair on extracted wires adds cells only where sites are free.
proc hold_start_cells {block start_status} {
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
set extraction_rules $platform/rcx_patterns.rules
hold_start_cells $block $start_status
if {[info exists ::env(PART_ROUTE_HOOK)]} {
  source $::env(PART_ROUTE_HOOK)
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
if {[info exists ::env(PART_CHECK_HOOK)]} {
  source $::env(PART_CHECK_HOOK)
}

# SAVE
write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/eco.v

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $out/hold.rpt
report_checks -path_delay max -scenes slow -through [get_pins -hier */ENA] -digits 1 > $out/enable.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
