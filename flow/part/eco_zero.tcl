# Release 1.1's zero frame size mend on the routed partition of its clock
# gate ECO: a few gates between the settings registers and the record
# order, every other cell held in place, only the nets that they touch
# routed again.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_zero_settings.tcl]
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

# LOADS
# A load is on the scan path if it is a scan input, or a buffer whose loads
# are all on the scan path (the hold buffers in front of the next flop).
proc scan_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  if {![string match {*BUF*} [[$inst getMaster] getName]] && ![string match {HB*} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach out_iterm [$inst getITerms] {
    if {[$out_iterm isOutputSignal]} {
      set net [$out_iterm getNet]
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![scan_load $sink]} { return 0 }
      }
    }
  }
  return 1
}

proc new_cell {master name} {
  global block db new_insts
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} { error "could not add $name ($master)" }
  lappend new_insts $cell
  return $cell
}

proc new_net {name} {
  global block touched_nets
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "could not add net $name" }
  lappend touched_nets $net
  return $net
}

# Places a cell at the mean of the given points; legalization moves it to
# the nearest free site.
proc place_at {cell points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    incr x $px
    incr y $py
  }
  set n [llength $points]
  $cell setLocation [expr {$x / $n}] [expr {$y / $n}]
  $cell setPlacementStatus PLACED
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# GATES
set new_insts {}
set touched_nets {}
set moved_loads 0
foreach dim $zero_dims {
  set qn_nets {}
  set register_points {}
  set logic_loads {}
  for {set k 0} {$k < $zero_bits} {incr k} {
    set name [format $zero_register_pattern $dim $k]
    set register [$block findInst $name]
    if {$register eq "NULL"} { error "no register $name" }
    set q [$register findITerm Q]
    if {$q ne "NULL" && [$q getNet] ne "NULL"} { error "$name drives Q, not its complement" }
    set qn_net [[$register findITerm QN] getNet]
    if {$qn_net eq "NULL"} { error "$name drives nothing" }
    lappend qn_nets $qn_net
    lappend register_points [iterm_point [$register findITerm QN]]
    # Each forced bit's logic loads, found before any new cell joins the net
    if {[lsearch -exact $zero_forced_bits $k] >= 0} {
      set loads {}
      foreach iterm [$qn_net getITerms] {
        if {[$iterm isInputSignal] && ![scan_load $iterm]} { lappend loads $iterm }
      }
      if {[llength $loads] == 0} { error "[$qn_net getName] has no logic load" }
      dict set logic_loads $k $loads
    }
  }

  # "Not all zero": NAND of three ANDs of four complements
  set nonzero_cell [new_cell $zero_nonzero_master "eco_zero_${dim}.u_nonzero"]
  set nonzero [new_net "eco_zero_${dim}.nonzero"]
  [$nonzero_cell findITerm Y] connect $nonzero
  foreach group {0 1 2} pin {A B C} {
    set and_cell [new_cell $zero_group_master "eco_zero_${dim}.u_all_zero_$group"]
    set and_net [new_net "eco_zero_${dim}.all_zero_$group"]
    foreach bit {0 1 2 3} in_pin {A B C D} {
      [$and_cell findITerm $in_pin] connect [lindex $qn_nets [expr {4 * $group + $bit}]]
    }
    [$and_cell findITerm Y] connect $and_net
    [$nonzero_cell findITerm $pin] connect $and_net
    place_at $and_cell [lrange $register_points [expr {4 * $group}] [expr {4 * $group + 3}]]
  }
  place_at $nonzero_cell $register_points

  # Each forced bit's logic loads move to the gated complement; the scan
  # path stays on the register's own output.
  foreach k $zero_forced_bits {
    set qn_net [lindex $qn_nets $k]
    lappend touched_nets $qn_net
    set loads [dict get $logic_loads $k]
    set force_cell [new_cell $zero_force_master "eco_zero_${dim}.u_force_$k"]
    set forced [new_net "eco_zero_${dim}.qn_$k"]
    [$force_cell findITerm A] connect $qn_net
    [$force_cell findITerm B] connect $nonzero
    [$force_cell findITerm Y] connect $forced
    set points [list [lindex $register_points $k]]
    foreach iterm $loads {
      lappend points [iterm_point $iterm]
      $iterm disconnect
      $iterm connect $forced
      incr moved_loads
    }
    place_at $force_cell $points
    puts "$dim bit $k: [llength $loads] logic loads of [$qn_net getName] moved to [$forced getName]"
  }
}
foreach inst $new_insts {
  $inst setOrient R0
}
puts "added [llength $new_insts] cells, moved $moved_loads loads"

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
  lassign [$inst getLocation] cell_x cell_y
  puts "placed [$inst getName] at [expr {$cell_x / 1000.0}] [expr {$cell_y / 1000.0}]"
}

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
report_checks -path_delay max -scenes slow -through [get_pins eco_zero_*/Y] -digits 1 > $out/groute_zero.rpt

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt

# REPAIR
# Repair on extracted wires adds cells only where sites are free.
set extraction_rules $platform/rcx_patterns.rules
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
set hold_margin $zero_hold_margin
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
write_db $out/zero.odb
write_def $out/zero.def
write_verilog $out/zero.v

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $out/hold.rpt
report_checks -path_delay max -scenes slow -through [get_pins eco_zero_*/Y] -digits 1 > $out/zero_setup.rpt
report_checks -path_delay min -scenes fast -through [get_pins eco_zero_*/Y] -digits 1 > $out/zero_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
