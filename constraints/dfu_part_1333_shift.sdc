# The 1333 MHz grade (750 ps); otherwise as the 1.06 GHz set.
create_clock -name clk -period 10000 [get_ports clk]

# In shift mode every scan flop takes its scan input and every clock gate with
# its test enable on scan_en is open. The window gates follow their enables.
set_case_analysis 1 [get_ports scan_en]

set here [file dirname [info script]]
source [file join $here common.sdc]

# The window macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source [file join $here dfu_part_1333_budgets.sdc]
