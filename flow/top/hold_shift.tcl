source [file join [file dirname [info script]] settings.tcl]
set top_db $::env(TOP_BUILD)/$::env(TOP_STAGE_IN).odb
source [file join [file dirname [info script]] corners.tcl]

# SHIFT HOLD
# In shift mode the scan inputs carry the data, so the hops between
# neighbouring flops get their own hold repair on the shift constraints.
set part_master [[ord::get_db] findMaster dfu_part]
$part_master setType COVER
set_propagated_clock [all_clocks]
{*}$::env(TOP_ESTIMATE)
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
$part_master setType BLOCK
{*}$::env(TOP_ESTIMATE)
report_worst_slack -min -digits 1

write_db $::env(TOP_BUILD)/$::env(TOP_STAGE_OUT).odb
write_def $::env(TOP_BUILD)/$::env(TOP_STAGE_OUT).def
