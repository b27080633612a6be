# Setup and hold paths of one level, or of both levels flat, against one SDC,
# for the path classes of the speed grade's plan (scripts/path_classes.py
# groups them). Every endpoint below the slack bound is reported with its
# worst path.
#
# PATHS_LEVEL   part, top or flat
# PATHS_LIBS    the corner's Liberty files, views and macros included
# PATHS_DB      part and top: the routed database, extracted here, or a
#               placed one (PATHS_PLACED)
# PATHS_TOP_NETLIST, PATHS_PART_NETLIST, PATHS_TOP_SPEF, PATHS_PART_SPEF
#               flat: both netlists and their parasitics
# PATHS_SDC     the constraints of one mode
# PATHS_SLACK   the bound in ps: endpoints below it are reported
# PATHS_OUT     the report
set_thread_count $::env(PATHS_THREADS)

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
set level $::env(PATHS_LEVEL)
# PATHS_PLACED  1 for a placed database: wires estimated from placement
set placed [expr {[info exists ::env(PATHS_PLACED)] && $::env(PATHS_PLACED) eq "1"}]
if {$level eq "flat"} {
  read_verilog $::env(PATHS_TOP_NETLIST)
  read_verilog $::env(PATHS_PART_NETLIST)
  link_design dfu_top
  read_spef $::env(PATHS_TOP_SPEF)
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "dfu_part"} {
      read_spef -path [get_full_name $cell] $::env(PATHS_PART_SPEF)
    }
  }
} else {
  read_db $::env(PATHS_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$placed} {
    estimate_parasitics -placement
  } else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(PATHS_OUT)].spef
    write_spef $spef
    read_spef $spef
  }
}

# A placed layout has no tree yet: its clocks stay ideal.
if {!$placed} {
  set ::clock_tree_built 1
}
read_sdc $::env(PATHS_SDC)
if {!$placed} {
  set_propagated_clock [all_clocks]
}
# The window macros keep their derate at the top as in the partition.
if {$level eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}

set bound $::env(PATHS_SLACK)
set out [open $::env(PATHS_OUT) w]
foreach side {max min} {
  with_output_to_variable text { report_worst_slack -$side -digits 1 }
  puts $out "worst $side [string trim $text]"
  puts $out "violations $side [sta::endpoint_violation_count $side]"
}
close $out
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound \
  -format full_clock_expanded -digits 1 >> $::env(PATHS_OUT)
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
  -format full_clock_expanded -digits 1 >> $::env(PATHS_OUT)
