source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(PNR_THREADS)

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) $macro_libs] {
  read_liberty $lib
}
read_db $::env(PART_DB)

# A driving cell on the clock port would be counted into every arc of the
# view, so the port drivers are left out.
set ::skip_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The timer takes the extracted wires only from a SPEF. Without them the view
# lost about 50 ps of clock-to-output at the slow corner.
set view $::env(PART_VIEW)
write_spef [file rootname $view].spef
read_spef [file rootname $view].spef

write_timing_model -cell_name $design -library_name [file rootname [file tail $view]] $view
