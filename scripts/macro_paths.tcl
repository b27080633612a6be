# The partition's paths at the window macros: from the macros' read data to
# the merge and forward registers, and into the macros' pins, as the
# constraints give them and again with the macros' own setup and hold checks
# derated like their delays.
#
# MACRO_CORNER  slow for setup, fast for hold; MACRO_LIBS  its Liberty files
# MACRO_DB  the routed partition; MACRO_SDC  the functional constraints
# MACRO_OUT  the report
set_thread_count $::env(MACRO_THREADS)
set out [open $::env(MACRO_OUT) w]
set corner $::env(MACRO_CORNER)

foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
if 1 {
  read_db $::env(MACRO_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(MACRO_OUT)]_$corner.spef
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(MACRO_SDC)
  set_propagated_clock [all_clocks]

  set macros [get_cells -hier * -filter "ref_name == fakeregfile_128x64"]
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  set merge [get_pins -hier {*u_rmw.merge_word*/D *u_rmw.forward_word*/D}]
  foreach derate {as_given checks_derated} {
    # Each check made 10% longer, the pessimistic side for setup and hold alike
    if {$derate eq "checks_derated"} {
      set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
      set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
    }
    if {$corner eq "slow"} {
      with_output_to_variable text {
        report_checks -path_delay max -from $macros -to $merge -format end -digits 1
      }
      puts $out "$corner $derate read_to_merge\n$text"
      with_output_to_variable text {
        report_checks -path_delay max -to $macro_inputs -group_path_count 3 -format end -digits 1
      }
      puts $out "$corner $derate into_macros_setup\n$text"
    } else {
      with_output_to_variable text {
        report_checks -path_delay min -to $macro_inputs -group_path_count 3 -format end -digits 1
      }
      puts $out "$corner $derate into_macros_hold\n$text"
    }
  }
}
close $out
