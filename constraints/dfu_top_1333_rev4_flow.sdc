# Layout stages of release 1.7: the grade's functional constraints, with more
# hold asked at the inputs than sign-off asks. The stream port registers are
# clocked from a branch of short wires, so the stream inputs get 8 ps, as the
# stream controls did in release 1.5, and so does m_rgb_tready, which kept
# 28.6 ps of hold at sign-off in release 1.5 and lost setup to the 15 asked;
# the register port keeps 15 ps.
set here [file dirname [info script]]
source [file join $here dfu_top_1333_func.sdc]

set_input_delay {*}$main -min -8 [get_ports {s_splat_tdata[*] s_depth_tdata[*]}]
set_input_delay {*}$main -min -8 [get_ports {s_splat_tvalid s_splat_tuser s_splat_tlast s_depth_tvalid s_depth_tuser s_depth_tlast}]
set_input_delay {*}$main -min -8 [get_ports m_rgb_tready]
set_input_delay {*}$register -min -15 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
