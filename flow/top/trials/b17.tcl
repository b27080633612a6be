# Release 1.7, the grade's full-mask revision: release 1.5's settings with
# the stream port registers on a clock branch of their own and room kept in
# the top's hold and SLVT (specification, Release 1.7: full-mask revision).
source [file join [file dirname [info script]] b15.tcl]

# HOLD
# The scan stitch connections, read in functional mode, set the top's hold;
# the Vt step gave back only swaps that left under 5 ps, and detailed
# routing took release 1.5's 10 ps down to 3 at sign-off. The Vt step now
# keeps the flow's margin. A margin of 15 ps in the tree and global route
# stages took 1,019 hold buffers at the tree stage (release 1.5: about 370),
# filled the rows that the setup repair needed, and left -42 ps of setup.
set vt_hold_margin 10.0                     ;# ps at FF, kept by the Vt swaps

# VT RECOVERY
set vt_slvt_cap 22.0                        ;# percent, room for a late change

# STREAM PORT BRANCH
# The port registers, which a stream input reaches through its port buffer
# and at most one gate, get a branch of cells with short wires, tapped off
# the trunk below the clock pin, that arrives port_branch_lead before the
# mean of the other registers at the slow corner: the lead buys their hold
# at the fast corner more cheaply than buffers can. The port registers are
# listed to sign-off as clocked apart for pin timing: at 28 ps, 5 of them
# stood 1.9 ps past the 37.5 ps that sign-off allows a port register off the
# mean. At 50 ps the scan inputs' functional paths into the first registers
# of the chains took hold buffers worth -235 ps of setup. The ready
# registers, whose inputs pass the
# look-ahead's gates and whose look-ahead paths need the tree's common path,
# stay on the register tree. The branch ends in one leaf for the data
# registers beside the pins and one for the control registers beside their
# logic.
set port_branch_inputs {s_splat_tvalid s_splat_tdata[*] s_splat_tuser s_splat_tlast
  s_depth_tvalid s_depth_tdata[*] s_depth_tuser s_depth_tlast}
set port_branch_max_cells 3                 ;# cells from the port to a port register
set port_branch_lead 28.0                   ;# ps at SS, port registers before the mean
set port_branch_window 4.0                  ;# ps
set port_branch_leaf_cell BUFx24_ASAP7_75t_R
set port_branch_max_stages 16
set port_branch_trim_cells {BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}

proc grade_tree_steps {root} {
  global port_branch_lead
  clear_strips
  lassign [stream_registers] ports readies
  port_branch clock_port $ports $port_branch_lead
}

# READY REGISTERS
# Their inputs pass the look-ahead's gates (five to eight cells), so their
# setup from the stream ports is the tight side, while they keep 20 ps or
# more of hold at FF. The Vt stage (flow/top/vt_ready.tcl) moves each, on
# the routed top, to the nearby leaf of the ungated register tree that
# clocks it nearest ready_lag later at SS. Moved at the tree stage they
# changed the rest of the layout's course (-22.8 ps), and a delay cell on
# their own pin added about 30 ps, which the hold repair took back.
set ready_lag 15.0                          ;# ps at SS
set ready_leaf_reach 30.0                   ;# um, register to the leaf's driver

proc ready_later_leaf {inst lag} {
  global ready_leaf_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [get_pins [$inst getName]/CLK]
  set before [get_property $pin arrival_max_rise]
  set own [[$inst findITerm CLK] getNet]
  set own_driver [[lindex [lmap iterm [$own getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  set own_at [get_property [get_pins [$own_driver getName]/Y] arrival_max_rise]
  lassign [$inst getLocation] x y
  set best ""
  set best_error [expr {abs(0.0 - $lag)}]
  foreach driver [$block getInsts] {
    if {![string match clkbuf_leaf_*_clock_root* [$driver getName]]} continue
    lassign [$driver getLocation] dx dy
    if {(abs($dx - $x) + abs($dy - $y)) / double($dbu) > $ready_leaf_reach} continue
    set net [[$driver findITerm Y] getNet]
    if {$net eq $own} continue
    set at [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    set error [expr {abs($at - $own_at - $lag)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne ""} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $best
  }
  puts [format "ready register %s: %s, %+.1f ps at SS" [$inst getName] \
    [expr {$best eq "" ? "kept on its leaf" : "on [$best getName]"}] [expr {[get_property $pin arrival_max_rise] - $before}]]
}

# The registers behind the stream inputs, split by the cells on their worst
# path from a port: {port registers} {the rest}.
proc stream_registers {} {
  global port_branch_inputs port_branch_max_cells
  set cells {}
  set paths [find_timing_paths -from [get_ports $port_branch_inputs] -path_delay max \
    -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set through {}
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} continue
      set owner [get_full_name [$point_pin instance]]
      if {$owner ni $through} {
        lappend through $owner
      }
    }
    set count [expr {[llength $through] - 1}]
    if {![dict exists $cells [$inst getName]] || $count > [lindex [dict get $cells [$inst getName]] 1]} {
      dict set cells [$inst getName] [list $inst $count]
    }
  }
  set ports {}
  set readies {}
  dict for {name entry} $cells {
    lassign $entry inst count
    if {$count <= $port_branch_max_cells} {
      lappend ports $inst
    } else {
      lappend readies $inst
      puts "stream register $name: $count cells from its port, left on the register tree"
    }
  }
  list $ports $readies
}

# Mean clock arrival of the given registers and of the top's other
# registers of clk: max_rise is the slow corner's late arrival, min_rise
# the fast corner's early one.
proc port_branch_means {registers side} {
  set own 0.0
  set other 0.0
  set others 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
    set arrival [get_property $pin arrival_${side}_rise]
    if {[sta::sta_to_db_inst [$pin instance]] in $registers} {
      set own [expr {$own + $arrival}]
    } else {
      set other [expr {$other + $arrival}]
      incr others
    }
  }
  list [expr {$own / [llength $registers]}] [expr {$other / $others}]
}

proc port_branch {name registers lead} {
  global port_branch_window port_branch_leaf_cell port_branch_max_stages port_branch_trim_cells clock_delay_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![llength $registers]} {
    error "$name: no register behind the stream inputs"
  }

  # TAP
  # The first trunk buffer below the clock pin.
  set tap ""
  foreach iterm [[$block findNet clk] getITerms] {
    if {[string match clock_trunk* [[$iterm getInst] getName]]} {
      set tap [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$tap eq ""} {
    error "$name: no trunk buffer on the clock port's net"
  }

  # LEAVES
  # The registers split in two by height (two-means), a leaf at the middle
  # of each, both on the end of the delay stages.
  set heights [lsort -real [lmap inst $registers {lindex [$inst getLocation] 1}]]
  set low [lindex $heights 0]
  set high [lindex $heights end]
  for {set round 0} {$round < 20} {incr round} {
    set split [expr {($low + $high) / 2.0}]
    set below [lmap y $heights {expr {$y < $split ? $y : [continue]}}]
    set above [lmap y $heights {expr {$y >= $split ? $y : [continue]}}]
    if {![llength $below] || ![llength $above]} break
    set low [expr {[tcl::mathop::+ {*}$below] / double([llength $below])}]
    set high [expr {[tcl::mathop::+ {*}$above] / double([llength $above])}]
  }
  set split [expr {($low + $high) / 2.0}]
  set groups [dict create]
  foreach inst $registers {
    dict lappend groups [expr {[lindex [$inst getLocation] 1] < $split ? "control" : "data"}] $inst
  }
  set stem [odb::dbNet_create $block ${name}_stem]
  $stem setSigType CLOCK
  set leaves {}
  dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set leaf_x [expr {$sum_x / [llength $members] / $dbu}]
    set leaf_y [expr {$sum_y / [llength $members] / $dbu}]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $port_branch_leaf_cell] ${name}_leaf_$group]
    $leaf setLocation [expr {int($leaf_x * $dbu)}] [expr {int($leaf_y * $dbu)}]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block ${name}_$group]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    [$leaf findITerm A] connect $stem
    foreach inst $members {
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $leaf_net
    }
    lappend leaves $leaf
    puts [format "%s leaf %s: %d registers at %.1f %.1f" $name $group [llength $members] $leaf_x $leaf_y]
  }

  # The stem's driver stands between the leaves, nearer the pins, and the
  # delay stages are inserted in front of it.
  set stem_x [expr {$leaf_x}]
  set stem_y [expr {($low + $high) / 2.0 / $dbu}]
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $port_branch_leaf_cell] ${name}_stem_driver]
  $leaf setLocation [expr {int($stem_x * $dbu)}] [expr {int($stem_y * $dbu)}]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm Y] connect $stem
  [$leaf findITerm A] connect $tap
  set leaf_x $stem_x
  set leaf_y $stem_y
  estimate_parasitics -placement
  lassign [port_branch_means $registers max] own other
  set lag [expr {$other - $lead - $own}]
  puts [format "%s: %d registers, leaf at %.1f %.1f, %.1f ps against the mean of %.1f, %+.1f ps to go" \
    $name [llength $registers] $leaf_x $leaf_y $own $other $lag]

  # DELAY STAGES
  # Each from the strongest delay cell that does not overshoot the window,
  # or, where every cell would, that comes nearer the aim.
  set stages 0
  while {$lag > $port_branch_window && $stages < $port_branch_max_stages} {
    set placed 0
    foreach cell [lreverse $clock_delay_cells] {
      set before [[$leaf findITerm A] getNet]
      insert_buffer -load_pins [list [[$leaf findITerm A] getName /]] -buffer_cell $cell \
        -location [list $leaf_x $leaf_y] -buffer_name ${name}_delay -net_name ${name}_delay
      estimate_parasitics -placement
      lassign [port_branch_means $registers max] own other
      set left [expr {$other - $lead - $own}]
      if {$left >= -$port_branch_window || abs($left) < $lag} {
        set lag $left
        incr stages
        set placed 1
        puts [format "%s stage %d: %s, %+.1f ps to go" $name $stages $cell $lag]
        break
      }
      set net [[$leaf findITerm A] getNet]
      set buffer [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $before
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
    }
    if {!$placed} break
  }

  # TRIM
  # A delay stage moves the branch by about 22 ps at SS, so the stem
  # driver's size takes the last few ps: the size that comes nearest the aim.
  set stem_driver [$block findInst ${name}_stem_driver]
  set best_cell [[$stem_driver getMaster] getName]
  set best_lag $lag
  foreach cell $port_branch_trim_cells {
    $stem_driver swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    lassign [port_branch_means $registers max] own other
    set left [expr {$other - $lead - $own}]
    if {abs($left) < abs($best_lag)} {
      set best_cell $cell
      set best_lag $left
    }
  }
  $stem_driver swapMaster [[ord::get_db] findMaster $best_cell]
  estimate_parasitics -placement
  puts [format "%s stem driver %s, %+.1f ps to go" $name $best_cell $best_lag]

  foreach inst [$block getInsts] {
    if {[string match ${name}_* [$inst getName]]} {
      set_dont_touch [$inst getName]
    }
  }
  lassign [port_branch_means $registers max] slow_own slow_other
  lassign [port_branch_means $registers min] fast_own fast_other
  puts [format "%s: %d stages; slow corner %.1f ps against %.1f (%+.1f), fast corner %.1f against %.1f (%+.1f)" \
    $name $stages $slow_own $slow_other [expr {$slow_own - $slow_other}] $fast_own $fast_other [expr {$fast_own - $fast_other}]]
}
