# The 1333 MHz grade: the ECO-ready base's settings and spares.
source [file join [file dirname [info script]] b13.tcl]

# TREE STEPS
# Run by the clock tree stage once the tree is built (flow/top/cts.tcl).
proc grade_tree_steps {root} {
  clear_strips
}

# STRIPS BESIDE THE BANKS
# The rows between a bank row and the notch beyond it, which the grid feeds
# only along their rails, take no clock tree buffer: each one there moves
# along its row to the pocket's middle, past the end of the strip, and
# legalization places it.
set strip_max_height 4.0                    ;# um, bank edge to the notch

proc bank_strips {} {
  global strip_max_height
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set limit [expr {round($strip_max_height * [$block getDbUnitsPerMicron])}]
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "dfu_part"} continue
    set box [$inst getBBox]
    set side [expr {[$box xMin] < [$die xMax] / 2 ? "west" : "east"}]
    set row [expr {[$box yMin] < [$die yMax] / 2 ? "south" : "north"}]
    dict lappend groups ${side}_$row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set strips {}
  dict for {key boxes} $groups {
    set x0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
    set north [string match *_north $key]
    set edge [expr {$north ? [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]] : [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]}]
    set best {}
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set box [$blockage getBBox]
      if {min($x1, [$box xMax]) <= max($x0, [$box xMin])} continue
      set gap [expr {$north ? [$box yMin] - $edge : $edge - [$box yMax]}]
      if {$gap > 0 && ($best eq "" || $gap < $best)} {
        set best $gap
      }
    }
    if {$best eq "" || $best > $limit} {
      error "no strip beyond the $key banks within $strip_max_height um"
    }
    lappend strips [list $x0 [expr {$north ? $edge : $edge - $best}] $x1 [expr {$north ? $edge + $best : $edge}] \
      [string match east_* $key]]
  }
  return $strips
}

proc clear_strips {} {
  set block [ord::get_db_block]
  set moved 0
  set strips [bank_strips]
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|clock_)} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    foreach strip $strips {
      lassign $strip x0 y0 x1 y1 east
      if {$x < $x0 || $x > $x1 || $y + $height <= $y0 || $y >= $y1} continue
      if {$east} {
        $inst setLocation [expr {$x0 - [[$inst getMaster] getWidth]}] $y
      } else {
        $inst setLocation $x1 $y
      }
      incr moved
      break
    }
  }
  puts "strips: [llength $strips], clock tree buffers moved out of them: $moved"
}



# VT BALANCE
# The routed top's long paths take SLVT first, then the cap is sought back
# (flow/top/vt_balance.tcl).
set vt_setup_margin 5.0                     ;# ps at SS
set vt_setup_rounds 3
# Sign-off's extraction read the stream inputs about 12 ps slower than the
# router's on the grade's first kept top: their paths take SLVT up to this.
set vt_port_inputs {s_splat_t* s_depth_t* m_rgb_tready}
set vt_port_margin 20.0                     ;# ps at SS
set vt_hold_margin 5.0                      ;# ps at FF, kept by the swaps
set vt_slvt_cap 24.8                        ;# percent, under the limit of 25
