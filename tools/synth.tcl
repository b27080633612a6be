set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS)
flow_source $::env(SET_RC_TCL)

set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Every register of the RTL keeps its own flop and polarity, so that the
# sign-off register check and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$sources

set ::skip_port_drivers 0
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
# A level whose routed wires take more than the estimate foresees gets
# figures of its own (SYNTH_FIGURES), such as a derate on its paths.
if {[info exists ::env(SYNTH_FIGURES)] && $::env(SYNTH_FIGURES) ne ""} {
  set_layout_estimate -figures $::env(SYNTH_FIGURES)
}
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_self_check > $out/self_check.txt
