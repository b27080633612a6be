# SETUP ON THE ROUTED WIRES
# Release 1.7's top missed setup by 35 to 42 ps after detailed routing, on
# slicer divider and blend paths that met by +8 ps on placement estimates:
# the routed wires, not the logic, take the slack. The repair runs on the
# extracted wires of the routed database with SLVT barred, so the share is
# left to the Vt step, and only what it changes is routed again.
set eco_timing_margin 5.0                   ;# ps at SS
set eco_timing_dont_use {*_ASAP7_75t_SL}

unset_case_analysis [get_ports scan_en]
extract_parasitics {*}$::env(TOP_EXTRACT_ARGS) -ext_model_file $platform/rcx_patterns.rules
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
set_dont_use $eco_timing_dont_use
$part_master setType COVER
repair_timing -setup -setup_margin $eco_timing_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
$part_master setType BLOCK
global_route -end_incremental
detailed_route -output_drc $::env(TOP_BUILD)/5_2_eco_timing_drc.rpt -verbose 1

extract_parasitics {*}$::env(TOP_EXTRACT_ARGS) -ext_model_file $platform/rcx_patterns.rules
puts "eco timing: repaired on the routed wires"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
