# CLOCK MARGINS
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
# Timing views are written with skip_port_drivers set, because a driving cell
# on the clock port would be counted into every arc of the view.
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
