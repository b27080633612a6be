set_thread_count $::env(HANDOFF_THREADS)

# READ
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The budgets pick their reference pin from the clock arrivals of this
# extraction, so the tree is declared built before the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# STAND-ALONE SDC
set out $::env(HANDOFF_OUT)
write_sdc -no_timestamp -digits 6 $out

# The writer's header names its own source revision, so comment lines are
# left out of the search.
set file [open $out]
set commands [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*#}]
close $file
foreach word {source /opt/signoff at_mean_arrival} {
  set hits [lsearch -all -inline -glob $commands *$word*]
  if {[llength $hits]} {
    error "[file tail $out] still holds '$word' in [llength $hits] lines, first: [lindex $hits 0]"
  }
}
