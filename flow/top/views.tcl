set platform $::env(PLATFORM_DIR)
set_thread_count $::env(TOP_THREADS)

# ABSTRACT
# A session of its own on the final database, which no extraction has
# touched yet.
if {[info exists ::env(TOP_ABSTRACT)]} {
  read_db $::env(TOP_DB)
  write_abstract_lef -bloat_occupied_layers $::env(TOP_ABSTRACT)
  exit
}

# LIBRARIES
# One corner a session. With several loaded, the fast view would get the
# slow clock-to-output.
foreach lib $::env(TOP_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_DB)

# CONSTRAINTS
# A driving cell on the clock port would be counted into every arc of the
# view, so the port drivers are left out. scan_en is freed after the
# functional SDC, so that the view carries the shift paths too.
set ::skip_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# PARASITICS
# The timer sees the extraction only once it is read back.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_SPEF)
read_spef $::env(TOP_SPEF)

# TIMING VIEW
set view $::env(TOP_VIEW)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -cell_name dfu_top -library_name [file rootname [file tail $view]] $view
