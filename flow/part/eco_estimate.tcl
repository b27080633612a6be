# EXPECTED SLACK OF A METAL-ONLY CHANGE, BEFORE IT IS ROUTED
# The change list applied to a copy of the routed partition in memory
# (nothing is written), every net estimated from placement, and the worst
# setup path at the slow corner and hold path at the fast one through each
# changed net.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(PNR_THREADS)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. eco_changes.tcl]
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set touched [eco_apply_changes $::env(ECO_CHANGES)]
puts "eco: [llength $touched] nets change: [lsort $touched]"
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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

# One line a changed net: its driver, its estimated length and the worst
# setup (slow) and hold (fast) slack through it; the paths in full after.
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(ECO_OUT)/estimate_paths.txt w]
puts [format "eco: %-18s %-36s %7s %8s %8s" net driver hpwl_um setup_ss hold_ff]
foreach name [lsort $touched] {
  set net [$block findNet $name]
  set driver "-"
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  puts [format "eco: %-18s %-36s %7.1f %8s %8s" $name $driver $hpwl [eco_slack $name max slow $out] [eco_slack $name min fast $out]]
}
close $out
file delete $::env(ECO_OUT)/estimate_path.tmp

# ENDPOINTS
# Setup and hold slack at each register pin that the change feeds, for the
# same estimate of the base without the change (an empty change list).
if {[info exists ::env(ECO_ENDPOINTS)]} {
  foreach pin $::env(ECO_ENDPOINTS) {
    set setup [get_property [get_pins $pin] slack_max]
    set hold [get_property [get_pins $pin] slack_min]
    puts [format "eco endpoint: %-40s setup %8.1f hold %8.1f" $pin $setup $hold]
  }
}
