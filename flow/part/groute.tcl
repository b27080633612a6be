source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(PNR_THREADS)

# READ
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(PART_CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
# M1 for the macro nets alone, where the router can say so
if {[info exists ::env(PART_LAYERS_HOOK)]} {
  source $::env(PART_LAYERS_HOOK)
}

# GLOBAL ROUTE
set out $::env(PART_OUT)
global_route -allow_congestion

# REPAIR
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
# The delay cells are barred for their weak drive, but they pad hold with
# fewer cells near the crowded macro pins.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose

# The route that detailed routing follows, which must end clean
global_route -congestion_report_file $out/congestion.rpt -verbose

# TIMING
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

# SAVE
write_db $out/groute.odb
write_def $out/groute.def
