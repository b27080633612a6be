# The router's own rule check over a whole changed top, which routes
# nothing (detailed_route -check_only); sign-off's deck checks sampled windows
# only.
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_OUT)/6_final.odb
detailed_route -check_only -output_drc $::env(ECO_OUT)/check_drc.rpt -verbose 1
set count 0
if {[file exists $::env(ECO_OUT)/check_drc.rpt]} {
  set in [open $::env(ECO_OUT)/check_drc.rpt]
  set count [regexp -all -line {violation type} [read $in]]
  close $in
}
puts "eco: router rule check $count violations"
