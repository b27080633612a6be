source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set main_period [get_property [get_clocks clk] period]

# SPLAT STREAM
set splat_inputs [get_ports {s_splat_tvalid s_splat_tdata[*] s_splat_tuser s_splat_tlast}]
set_input_delay {*}$main -max 470 $splat_inputs
set_input_delay {*}$main -min 0 $splat_inputs
set_output_delay {*}$main -max 470 [get_ports s_splat_tready]
set_output_delay {*}$main -min 0 [get_ports s_splat_tready]

# DEPTH STREAM
set depth_inputs [get_ports {s_depth_tvalid s_depth_tdata[*] s_depth_tuser s_depth_tlast}]
set_input_delay {*}$main -max 420 $depth_inputs
set_input_delay {*}$main -min 0 $depth_inputs
set_output_delay {*}$main -max 420 [get_ports s_depth_tready]
set_output_delay {*}$main -min 0 [get_ports s_depth_tready]

# RGB STREAM
set rgb_outputs [get_ports {m_rgb_tvalid m_rgb_tdata[*] m_rgb_tuser m_rgb_tlast}]
set_output_delay {*}$main -max 380 $rgb_outputs
set_output_delay {*}$main -min 0 $rgb_outputs
set_input_delay {*}$main -max 380 [get_ports m_rgb_tready]
set_input_delay {*}$main -min 0 [get_ports m_rgb_tready]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# SCAN PORTS
# Chains 0 to 3 shift on clk and chain 4 on reg_clk. The specification gives
# these ports no budget, so the tester gets 40% of each port's clock period
# outside, as on the register port. In functional mode they carry nothing.
set scan_share 0.4
set main_scan [expr {$scan_share * $main_period}]
set register_scan [expr {$scan_share * [get_property [get_clocks reg_clk] period]}]
set main_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$main -max $main_scan $main_scan_inputs
set_input_delay {*}$main -min 0 $main_scan_inputs
set_output_delay {*}$main -max $main_scan $main_scan_outputs
set_output_delay {*}$main -min 0 $main_scan_outputs
set_input_delay {*}$register -max $register_scan [get_ports {scan_in[4]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$register -max $register_scan [get_ports {scan_out[4]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[4]}]

# RESETS
# rst_n and reg_rst_n are asynchronous and reach only the first stage of their
# synchronizers. Each is launched at its own clock's edge so that the path is
# timed at all, bounded to one period of the main clock so that the
# synchronizers sit near the north edge, and carries no hold check.
set_input_delay {*}$main 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
set_max_delay $main_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER PORT CROSSING
# The request, acknowledge and the held address, data and read data cross
# between clk and reg_clk. The bus is stable for two synchronizer stages
# before it is sampled, so one main clock period bounds the skew between its
# bits with margin. Hold is not checked across the asynchronous boundary.
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $main_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
