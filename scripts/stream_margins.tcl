# Worst setup or hold slack from each stream input group, flat or the top
# alone, on sign-off netlists and parasitics at one corner, with the clock
# arrivals of the input delays' reference pin and of the capturing register.
#
# MARGIN_LIBS, MARGIN_TOP_NETLIST, MARGIN_TOP_SPEF, MARGIN_PART_NETLIST and
# MARGIN_PART_SPEF (flat; empty for the top alone), MARGIN_SDC, MARGIN_DELAY
# (max or min), MARGIN_TARGET (ps), MARGIN_OUT
set_thread_count 4
foreach lib $::env(MARGIN_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MARGIN_TOP_NETLIST)
set flat [expr {$::env(MARGIN_PART_NETLIST) ne ""}]
if {$flat} {
  read_verilog $::env(MARGIN_PART_NETLIST)
}
link_design dfu_top
read_spef $::env(MARGIN_TOP_SPEF)
if {$flat} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "dfu_part"} {
      read_spef -path [get_full_name $cell] $::env(MARGIN_PART_SPEF)
    }
  }
}
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]
if {$flat} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}

# The input delay's reference pin, and which clock edge of each end counts:
# setup takes the reference late and the capture early, hold the reverse.
set delay $::env(MARGIN_DELAY)
set words [at_mean_arrival clk]
if {[lsearch $words -reference_pin] < 0} {
  error "no reference pin for clk: $words"
}
set reference [get_pins [lindex $words [lsearch $words -reference_pin]+1]]
set launch_side [expr {$delay eq "max" ? "max" : "min"}]
set capture_side [expr {$delay eq "max" ? "min" : "max"}]
set mean [mean_clock_arrival clk]
set target $::env(MARGIN_TARGET)

set out [open $::env(MARGIN_OUT) w]
puts $out [format "# %s, %s, mean arrival %.1f ps, reference %s at %.1f ps" [expr {$flat ? "flat" : "top alone"}] \
  [expr {$delay eq "max" ? "setup" : "hold"}] $mean [get_full_name $reference] \
  [get_property $reference arrival_${launch_side}_rise]]
set failed 0
foreach {group pattern} {
  splat_data {s_splat_tdata[*]} splat_control {s_splat_tvalid s_splat_tuser s_splat_tlast}
  depth_data {s_depth_tdata[*]} depth_control {s_depth_tvalid s_depth_tuser s_depth_tlast}
} {
  set paths [find_timing_paths -from [get_ports $pattern] -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $out "$group none FAIL"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_property $path endpoint]
  set clock_pin [get_pins [get_full_name [get_cells -of_objects $endpoint]]/CLK]
  set verdict [expr {$slack >= $target ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts $out [format "%s %.1f %s %s capture_clock %.1f" $group $slack $verdict [get_full_name $endpoint] \
    [get_property $clock_pin arrival_${capture_side}_rise]]
}
puts $out [format "stream margins: %s, %s at least %.1f ps" [expr {$failed ? "FAIL" : "PASS"}] \
  [expr {$delay eq "max" ? "setup" : "hold"}] $target]
close $out
