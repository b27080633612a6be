source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(PNR_THREADS)

# READ
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(PART_PLACED)
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# MACRO CLOCK GATES
# Each window macro's two clock pins are driven by its own clock gates, which
# synthesis brings from the RTL. The tree builder would give the gates a tree
# of their own, clocked well ahead of the registers that the macros talk to.
# The gates' clock inputs are taken off the clock net here and joined to the
# register tree once it stands, as the 1.06 GHz flow does with the macros'
# clock buffers.
set clock_net [$block findNet clk]
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} { continue }
  foreach pin $macro_clock_pin_names {
    set net [[$inst findITerm $pin] getNet]
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/$pin is not driven by a clock gate"
    }
    if {[[$gate findITerm CLK] getNet] ne $clock_net} {
      error "[$gate getName] is not on the clock net"
    }
    [$gate findITerm CLK] disconnect
    dict lappend macro_gates $inst $gate
  }
}

# TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_ARGS)

# UNGATED LEAVES
# Nets reached from the clock port through tree buffers alone, and among
# them those that clock registers.
set tree_nets [list $clock_net]
set leaves {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend tree_nets [[$inst findITerm Y] getNet]
    } elseif {[string match SDFH* $master]} {
      incr registers
    }
  }
  if {$registers > 0 && $net ne $clock_net} {
    lappend leaves $net
  }
}
if {![llength $leaves]} {
  error "no ungated leaf nets in the clock tree"
}

# MACRO CLOCK GATES ON THE TREE
# Both gates of a macro stand under its pair channel, side by side, and hang
# on the tree some levels above the nearest ungated leaf buffer, to make up
# for the wire up the channel, so that the macro is clocked close to the
# registers. Each gate is sized up to drive its pin at the far end of the
# channel.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "net [$net getName] has no driver"
}

set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $macro_clock_gate]
create_ndr -name macro_clock -width [list $clock_wire_layer *2] -spacing [list $clock_wire_layer *2]
dict for {macro gates} $macro_gates {
  set box [$macro getBBox]
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  set channel [expr {$side > 0 ? [$box xMax] : [$box xMin]}]
  set width [$gate_master getWidth]
  set x [expr {round($channel + $side * ($pair_channel / 2 - 0.6) * $dbu - $width)}]
  set y [expr {[$box yMin] - round(($macro_halo + 0.54) * $dbu)}]

  set best ""
  foreach net $leaves {
    set driver [net_driver $net]
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  for {set level 1} {$level < $macro_clock_levels_up} {incr level} {
    set parent [[[net_driver $parent] findITerm A] getNet]
  }

  set offset 0
  foreach gate $gates {
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect $parent
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    assign_ndr -ndr macro_clock -net [$gated getName]
    $gate setLocation [expr {$x + $offset}] $y
    $gate setPlacementStatus PLACED
    incr offset $width
    puts "[$gate getName] drives [$macro getName] from [$parent getName],\
      beside leaf buffer [$best getName]"
  }
}
global_connect
detailed_placement

# REPAIR
# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
estimate_parasitics -placement
if {[info exists ::env(PART_CTS_HOOK)]} {
  source $::env(PART_CTS_HOOK)
}
repair_design
repair_timing -setup -setup_margin $setup_margin
# The delay cells are barred for their weak drive, but they pad hold with
# fewer cells near the crowded macro pins.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose

# TIMING
set out $::env(PART_OUT)
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

# SAVE
write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
