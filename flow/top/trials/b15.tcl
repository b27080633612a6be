# The 1333 MHz grade: the ECO-ready base's settings and spares.
source [file join [file dirname [info script]] b13.tcl]

# STRIPS BESIDE THE BANKS
# The rows between a bank row and the notch beyond it take buffers only
# (flow/top/floorplan_strips.tcl).
set strip_max_height 4.0                    ;# um, bank edge to the notch


# EARLY PORT REGISTERS
# The stream port registers take the ports' data with no logic in front. On
# the register tree they are clocked about 50 ps before the mean arrival at
# SS and about 7 ps before it at FF, so their hold at FF needs buffers that
# cost several times their delay at SS. Clocked from the tree's root through
# buffers of their own, about three tree levels earlier, they need none, and
# the acceptance logic behind them gains what they lose at SS.
set port_register_patterns {u_splat_in.beat_* u_back.u_depth.port_*}
set port_register_group 24                  ;# registers a buffer
set port_register_cell BUFx12f_ASAP7_75t_R

proc hang_port_registers {root} {
  global port_register_patterns port_register_group port_register_cell
  set block [ord::get_db_block]
  set root_net [[$root findITerm Y] getNet]
  set sinks {}
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $port_register_patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$clock getAvgXY] ok x y
    lappend sinks [list $x $y $clock]
  }
  if {![llength $sinks]} {
    error "no register matches $port_register_patterns"
  }
  set sinks [lsort -integer -index 0 $sinks]
  set master [[ord::get_db] findMaster $port_register_cell]
  set groups 0
  for {set first 0} {$first < [llength $sinks]} {incr first $port_register_group} {
    set group [lrange $sinks $first [expr {$first + $port_register_group - 1}]]
    set x [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group])}]
    set buffer [odb::dbInst_create $block $master clock_port_registers_$groups]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root_net
    set net [odb::dbNet_create $block clock_port_registers_$groups]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set clock [lindex $sink 2]
      $clock disconnect
      $clock connect $net
    }
    incr groups
  }
  global_connect
  puts "port registers: [llength $sinks] registers on $groups buffers from the register tree's root"
}
