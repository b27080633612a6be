# TIMING OF A METAL-ONLY CHANGE
# The changed partition extracted and timed at both corners, and the worst
# setup path at the slow corner and hold path at the fast one through each
# changed net.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(PNR_THREADS)
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(ECO_OUT)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The timer takes the extracted wires only from a SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_OUT)/6_final.spef
read_spef $::env(ECO_OUT)/6_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  foreach delay {max min} {
    set file $::env(ECO_OUT)/6_final_${corner}_${delay}.txt
    report_checks -path_delay $delay -corner $corner -group_path_count 1 -digits 1 > $file
    set in [open $file]
    set text [read $in]
    close $in
    set slack 1e9
    foreach {match value} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text] {
      set slack [expr {min($slack, $value)}]
    }
    puts "corner $corner worst [expr {$delay eq "max" ? "setup" : "hold"}] slack $slack"
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_OUT)/6_final_electrical.txt

# THE CHANGE'S PATHS
set out [open $::env(ECO_OUT)/eco_paths.txt w]
set nets_in [open $::env(ECO_NETS)]
set dbu [$block getDbUnitsPerMicron]
while {[gets $nets_in line] >= 0} {
  set name [lindex [split $line \t] 0]
  set net [$block findNet $name]
  if {[$net getSigType] ne "SIGNAL" || [string match spare_*_lo $name]} continue
  set slacks {}
  foreach {delay corner} {max slow min fast} {
    set file $::env(ECO_OUT)/eco_path.tmp
    report_checks -through [get_nets $name] -path_delay $delay -corner $corner -digits 1 -fields {cap slew} > $file
    set in [open $file]
    set text [read $in]
    close $in
    puts $out "== $name $delay $corner\n$text"
    set slack "-"
    foreach {match value} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text] {
      set slack $value
    }
    lappend slacks $slack
  }
  set wire 0.0
  if {[$net getWire] ne "NULL"} {
    set wire [expr {[[$net getWire] getLength] / double($dbu)}]
  }
  puts [format "eco path: %-18s wire %6.1f um  setup %8s  hold %8s" $name $wire {*}$slacks]
}
close $nets_in
close $out
file delete $::env(ECO_OUT)/eco_path.tmp

# ENDPOINTS
foreach pin $::env(ECO_ENDPOINTS) {
  puts [format "eco endpoint: %-40s setup %8.1f hold %8.1f" $pin \
    [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
}

# CELLS
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
