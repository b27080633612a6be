# EXPECTED SLACK OF A METAL-ONLY CHANGE, BEFORE IT IS ROUTED
# The change list applied to a copy of the routed top in memory (nothing is
# written), every net estimated from placement, and the worst setup path at
# the slow corner and hold path at the fast one through each changed pin.
source [file join [file dirname [info script]] settings.tcl]
set top_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. eco_changes.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set touched [eco_apply_changes $::env(ECO_CHANGES)]
puts "eco: [llength $touched] nets change: [lsort $touched]"
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# One line a changed net: its driver and the worst setup (slow) and hold
# (fast) slack of any path through it, with that path in full after.
proc eco_slack {name delay corner out} {
  set file $::env(ECO_OUT)/estimate_path.tmp
  report_checks -through [get_nets $name] -path_delay $delay -corner $corner -digits 1 -fields {cap slew} > $file
  set in [open $file]
  set text [read $in]
  close $in
  puts $out "== $name $delay $corner"
  puts $out $text
  set slack "-"
  foreach {match value} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text] {
    set slack $value
  }
  return $slack
}
set out [open $::env(ECO_OUT)/estimate_paths.txt w]
puts [format "eco: %-16s %-40s %8s %8s" net driver setup_ss hold_ff]
foreach name [lsort $touched] {
  set net [$block findNet $name]
  set driver "-"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts [format "eco: %-16s %-40s %8s %8s" $name $driver [eco_slack $name max slow $out] [eco_slack $name min fast $out]]
}
close $out
