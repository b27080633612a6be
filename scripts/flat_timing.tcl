set_thread_count $::env(FLAT_THREADS)
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set result [open $::env(FLAT_RESULT) w]
proc emit {args} {
  puts $::result [join $args \t]
}

# READ
# Linked from Liberty alone: the partition netlist is read as a module, so
# every copy is flattened into the top with its own instance path.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design dfu_top

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "dfu_part"} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort $partitions]
emit partitions {*}$partitions

# PARASITICS
# A warning here, such as a name that the netlist lacks, means that a SPEF
# belongs to another layout.
utl::teeStringBegin
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PART_SPEF)
  }
}
set spef_log [utl::teeStringEnd]
emit spef_warnings [regexp -all -line {^\[(WARNING|ERROR)} $spef_log]

# Timed once before the constraints, so that the summary of the annotation,
# which is counted on its own below, is not taken for a warning of the SDC.
report_worst_slack -max

# CONSTRAINTS
# Port budgets count from the mean clock arrival once the trees are built.
if {$propagated} {
  set ::clock_tree_built 1
}
utl::teeStringBegin
read_sdc $::env(FLAT_SDC)
set sdc_log [utl::teeStringEnd]
emit sdc_warnings [regexp -all -line {^\[(WARNING|ERROR)} $sdc_log]
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The top's SDC derates only its own macros. The window macros in the
# partitions keep the partition's 10%, since they too have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
emit clocks $::env(FLAT_CLOCKS)

# ANNOTATION
# Drivers of nets with loads and no parasitics, tie cells aside, and drivers
# whose loads are only partly joined to them.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  set found(unannotated) 0
  set found(partial) 0
  set kind unannotated
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[string match "Found * partially*" $name]} {
      set kind partial
    }
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      if {[string match TIE* [get_property [get_property $driver instance] ref_name]]} continue
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set driver [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if {[llength $driver] != 1} {
      error "unannotated driver $name is not in the netlist"
    }
    foreach load [get_pins -quiet -of_objects $net] {
      if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
        incr found($kind)
        break
      }
    }
  }
  emit unannotated_nets $found(unannotated) $found(partial)
}

# SLACK
foreach side {max min} {
  with_output_to_variable text { report_worst_slack -$side -digits 3 }
  regexp {(-?[0-9.]+|INF)\s*$} [string trim $text] -> worst
  with_output_to_variable text { report_tns -$side -digits 3 }
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> total
  emit slack $side $worst $total [sta::endpoint_violation_count $side]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  -fields {fanout cap slew} > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  -fields {fanout cap slew} >> $::env(FLAT_PATHS)

# REGISTERS
# Flops and macros alike go untimed without a clock. Linked from Liberty,
# the macros are known as memories.
set registers 0
set macros 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin instance] is_memory]} {
    incr macros
  } else {
    incr registers
  }
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
emit registers $registers $macros $unclocked

# CLOCK ARRIVAL
# At each register of clk, midway between early and late, as the port budgets
# count it. Macros and clock gates are not sinks of the tree. With ideal
# clocks the timer still gives the untreed net's delay at the clock pins, so
# no time is read and every register is taken at the edge.
proc value {pin property} {
  set found [get_property $pin $property]
  if {![string is double -strict $found] || abs($found) > 1e20} {
    return ""
  }
  format %.2f $found
}
array set sum {}
array set count {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
  set name [get_full_name $pin]
  set early [value $pin arrival_min_rise]
  set late [value $pin arrival_max_rise]
  if {!$propagated || $early eq "" || $late eq ""} {
    emit arrival $name -
    continue
  }
  set time [expr {($early + $late) / 2.0}]
  emit arrival $name [format %.2f $time]
  set level top
  foreach instance $partitions {
    if {[string match $instance/* $name]} {
      set level $instance
    }
  }
  if {![info exists count($level)]} {
    set count($level) 0
    set sum($level) 0.0
  }
  incr count($level)
  set sum($level) [expr {$sum($level) + $time}]
}

# PARTITION BOUNDARY
# The slack through each port of each copy, and the port's time from that
# copy's mean clock arrival: the latest input arrival, or the latest time by
# which an output is required. The same for the earliest.
foreach instance $partitions {
  set mean [expr {[info exists count($instance)] ? $sum($instance) / $count($instance) : 0.0}]
  emit mean $instance [format %.2f $mean]
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin name]
    if {$port eq "clk"} continue
    set direction [get_property $pin direction]
    set side [expr {$direction eq "input" ? "arrival" : "required"}]
    set times {}
    foreach bound {max min} {
      set time [value $pin ${side}_$bound]
      lappend times [expr {$time eq "" ? "-" : [format %.2f [expr {$time - $mean}]]}]
    }
    set slacks {}
    foreach bound {max min} {
      set slack [value $pin slack_$bound]
      lappend slacks [expr {$slack eq "" ? "-" : $slack}]
    }
    emit port $instance $port $direction {*}$slacks {*}$times
  }
}

close $result
