# Release 1.5's Vt step, then the ready registers of the stream ports moved
# to a later leaf of the ungated register tree, on the routed top, with only
# their two clock nets routed again (flow/top/trials/b17.tcl).
source [file join [file dirname [info script]] vt_balance.tcl]

# READY REGISTERS
extract_parasitics {*}$::env(TOP_EXTRACT_ARGS) -ext_model_file $platform/rcx_patterns.rules
lassign [stream_registers] ports readies
global_route -start_incremental
foreach inst $readies {
  ready_later_leaf $inst $ready_lag
}
global_route -end_incremental
detailed_route -output_drc $::env(TOP_BUILD)/5_3_vt_drc.rpt -verbose 1
extract_parasitics {*}$::env(TOP_EXTRACT_ARGS) -ext_model_file $platform/rcx_patterns.rules
foreach inst $readies {
  puts [format "ready register %s: clock at %.1f ps at SS" [$inst getName] \
    [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SAVE
write_db $::env(TOP_BUILD)/5_3_vt.odb
write_def $::env(TOP_BUILD)/5_3_vt.def
