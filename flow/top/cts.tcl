source [file join [file dirname [info script]] settings.tcl]
set top_db $::env(TOP_BUILD)/3_place.odb
if {[info exists ::env(TOP_CTS_IN)] && $::env(TOP_CTS_IN) ne ""} {
  set top_db $::env(TOP_BUILD)/$::env(TOP_CTS_IN).odb
}
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] paths.tcl]

set block [ord::get_db_block]
set part_master [[ord::get_db] findMaster dfu_part]
$part_master setType COVER

# CLOCK WIRES
set_wire_rc -clock -layer $clock_wire_layer

# MACROS OFF THE TREE
# The tree builder puts the partitions and banks on a macro tree of their
# own, which it does not balance against the registers. They are taken off
# here and hung on the register tree afterwards, each where its clock arrives
# in step with the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {dfu_part fakeram_256x64}} continue
  set iterm [$inst findITerm clk]
  lappend macro_clocks $iterm
  $iterm disconnect
}

# ROOT AND TRUNK
# The root stands at the pocket centre. The trunk runs down the spine from
# the clock pin on the north edge, with a buffer at every trunk step, so the
# port's driver never sees the whole spine.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set root [insert_buffer -net clk -buffer_cell $clock_root_cell -location [list $centre_x $centre_y] \
  -buffer_name clock_root -net_name clock_root]
set clock_port [$block findBTerm clk]
set port_y [expr {[lindex [$clock_port getFirstPinLocation] end] / double($dbu)}]
set load [$root findITerm A]
set trunk [list $root]
for {set y [expr {$centre_y + $clock_trunk_step}]} {$y < $port_y - $clock_trunk_step / 2} {set y [expr {$y + $clock_trunk_step}]} {
  set buffer [insert_buffer -load_pins [list [$load getName /]] -buffer_cell $clock_trunk_cell \
    -location [list $centre_x $y] -buffer_name clock_trunk -net_name clock_trunk]
  set load [$buffer findITerm A]
  lappend trunk $buffer
}
detailed_placement
foreach buffer $trunk {
  set_dont_touch [$buffer getName]
}
puts "clock trunk: [llength $trunk] buffers from the port to the root"

# TREE
clock_tree_synthesis {*}$::env(TOP_CTS_ARGS)

# The tree is evened out before the macros are hung on it, which would
# otherwise move the arrivals they were hung against.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$::env(TOP_CTS_HOOK) ne ""} {
  source $::env(TOP_CTS_HOOK)
}

# MACRO BRANCH
# The partitions' own trees take their registers' clock well past their pins,
# so they need the clock before the register tree has it. A branch beside the
# root, off the same trunk net, gives them that.
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_cell] clock_macro_root]
$macro_root setLocation [expr {int($centre_x * $dbu)}] [expr {int($centre_y * $dbu)}]
$macro_root setPlacementStatus PLACED
[$macro_root findITerm A] connect [[$root findITerm A] getNet]
set macro_net [odb::dbNet_create $block clock_macro]
$macro_net setSigType CLOCK
[$macro_root findITerm Y] connect $macro_net

# HANG THE MACROS
source [file join [file dirname [info script]] clock_hang.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [register_clock_mean clk]
puts [format "registers of clk: middle of the clock arrivals %.1f ps" $register_mean]
foreach iterm $macro_clocks {
  hang_on_tree $iterm $register_mean
}

# REGISTER TREE DELAY
# Where even the earliest branch brings a partition's registers in later
# than the top's, the register tree waits for them at its root.
set stages 0
unset_dont_touch [$root getName]
if {![info exists clock_balance_aim] || $clock_balance_aim eq "latest"} {
  set lag [latest_macro_lag $macro_clocks $register_mean]
  set wanted [expr {$lag - $clock_balance_limit / 2}]
  set added 0.0
  while {$lag > $clock_balance_limit && $stages < 12} {
    set before [[$root findITerm A] getNet]
    insert_buffer -load_pins [list [[$root findITerm A] getName /]] -buffer_cell $clock_delay_cell \
      -location [list $centre_x $centre_y] -buffer_name clock_delay -net_name clock_delay
    estimate_parasitics -placement
    set step [expr {[register_clock_mean clk] - $register_mean - $added}]
    # A stage that overshoots by more than the lag it was meant to close is
    # taken out again.
    if {$added + $step - $wanted > $lag - $added} {
      set net [[$root findITerm A] getNet]
      set delay [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
      [$root findITerm A] disconnect
      [$root findITerm A] connect $before
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      puts [format "register tree delay stage of %.1f ps taken out" $step]
      break
    }
    incr stages
    set added [expr {$added + $step}]
    puts [format "register tree delay stage %d: %.1f ps added of %.1f" $stages $added $wanted]
    if {$added >= $wanted} break
  }
} else {
  # The mean of the top's registers is brought to the mean of the
  # partitions' registers, each stage from the strongest delay cell that
  # does not overshoot the window.
  set lag [expr {[mean_macro_lag $macro_clocks] - [register_clock_average clk]}]
  puts [format "partition registers against the top's mean: %+.1f ps" $lag]
  while {$lag > $clock_balance_window && $stages < 12} {
    set placed 0
    foreach cell [lreverse $clock_delay_cells] {
      set before [[$root findITerm A] getNet]
      set average [register_clock_average clk]
      insert_buffer -load_pins [list [[$root findITerm A] getName /]] -buffer_cell $cell \
        -location [list $centre_x $centre_y] -buffer_name clock_delay -net_name clock_delay
      estimate_parasitics -placement
      set step [expr {[register_clock_average clk] - $average}]
      if {$step <= $lag + $clock_balance_window} {
        set lag [expr {$lag - $step}]
        incr stages
        set placed 1
        puts [format "register tree delay stage %d: %s, %.1f ps, %+.1f ps left" $stages $cell $step $lag]
        break
      }
      set net [[$root findITerm A] getNet]
      set delay [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
      [$root findITerm A] disconnect
      [$root findITerm A] connect $before
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      estimate_parasitics -placement
    }
    if {!$placed} break
  }
}
set_dont_touch [$root getName]
set register_mean [register_clock_mean clk]
puts [format "register tree delayed by %d stages: middle of the clock arrivals %.1f ps" $stages $register_mean]
if {$stages} {
  foreach iterm $macro_clocks {
    if {[info exists clock_balance_aim] && $clock_balance_aim eq "mean" && [[[$iterm getInst] getMaster] getName] eq "dfu_part"} continue
    hang_on_tree $iterm $register_mean
  }
}

# GRADE'S TREE STEPS
# A grade's settings (flow/top/trials) may add steps on the built tree, such
# as clocking the registers right behind some input ports from the register
# tree's root, before the tree is legalized and repaired.
if {[llength [info procs grade_tree_steps]]} {
  grade_tree_steps $root
}
detailed_placement
estimate_parasitics -placement
report_macro_clocks $macro_clocks [register_clock_mean clk]

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# scan_en is held by case analysis, under which its tree shows no slew, so
# the hold is lifted while design repair runs.
unset_case_analysis [get_ports scan_en]
repair_design {*}$::env(TOP_REPAIR_DESIGN_ARGS) -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
$part_master setType BLOCK

write_db $::env(TOP_BUILD)/4_1_cts.odb

# REPORTS
estimate_parasitics -placement
report_macro_clocks $macro_clocks [register_clock_mean clk]
report_main_domain_skew clk
foreach corner {slow fast} {
  report_clock_latency -clock clk -corner $corner -include_internal_latency -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_long_paths $::env(TOP_BUILD)/4_cts_long_paths.txt 30
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $::env(TOP_BUILD)/4_cts_hold_paths.txt
