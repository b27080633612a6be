# The 1200 MHz grade's detailed route: the 1.06 GHz route script with the
# notch pins' pockets cut first.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(PNR_THREADS)

# READ
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(PART_GROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
# M1 for the macro nets alone, where the router can say so
if {[info exists ::env(PART_LAYERS_HOOK)]} {
  source $::env(PART_LAYERS_HOOK)
}
set extraction_rules $platform/rcx_patterns.rules

# The notch pins' pockets, before the router reads the obstructions
source [file join [file dirname [info script]] notch_pockets.tcl]

# DETAILED ROUTE
set out $::env(PART_OUT)
detailed_route -output_drc $out/route_drc.rpt

# REPAIR
# On extracted wires, where the router offers it
if {[info exists ::env(PART_ROUTE_HOOK)]} {
  source $::env(PART_ROUTE_HOOK)
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
if {[info exists ::env(PART_CHECK_HOOK)]} {
  source $::env(PART_CHECK_HOOK)
}

# SAVE
# Before extraction, which would drop the router's patches.
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

# TIMING
extract_parasitics -ext_model_file $extraction_rules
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
