# The 1333 MHz grade (750 ps); otherwise as the 1.06 GHz set.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

set here [file dirname [info script]]
source [file join $here common.sdc]

# The slice banks have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source [file join $here dfu_top_budgets.sdc]

# FUNCTIONAL PORTS
# The tester holds the streams and the register port while the chains shift,
# and the specification gives these ports no budget in this mode, so their
# paths are not timed here.
set functional_inputs [get_ports {s_splat_tvalid s_splat_tdata[*] s_splat_tuser s_splat_tlast
  s_depth_tvalid s_depth_tdata[*] s_depth_tuser s_depth_tlast m_rgb_tready
  reg_req reg_we reg_addr[*] reg_wdata[*]}]
set functional_outputs [get_ports {s_splat_tready s_depth_tready
  m_rgb_tvalid m_rgb_tdata[*] m_rgb_tuser m_rgb_tlast reg_ack reg_rdata[*]}]
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

