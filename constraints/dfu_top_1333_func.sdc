# The 1333 MHz grade (750 ps); otherwise as the 1.06 GHz set.
create_clock -name clk -period 750 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Functional mode: the scan multiplexers and clock gate test enables stay off.
set_case_analysis 0 [get_ports scan_en]

set here [file dirname [info script]]
source [file join $here common.sdc]

# The slice banks have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source [file join $here dfu_top_budgets.sdc]
