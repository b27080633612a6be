source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(PNR_THREADS)

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $macro_libs] {
  read_liberty $lib
}
read_db $::env(PART_FLOORPLAN)
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# PLACE
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# MACRO TIES
source [file join [file dirname [info script]] macro_ties.tcl]

# REPAIR
buffer_ports
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
detailed_placement
check_placement -verbose

# TIMING
set out $::env(PART_OUT)
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

# SAVE
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
