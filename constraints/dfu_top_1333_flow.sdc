# Layout stages of the 1333 MHz grade: its functional constraints, with more
# hold asked at the inputs. The reference pin's early clock and a port
# register's late clock share only the trunk, and the flow's estimate ran
# 7.7 ps above sign-off's there. The stream controls get 8 ps, not 15,
# because their long paths share endpoints with short ones, and padding
# there costs the setup that they lack.
set here [file dirname [info script]]
source [file join $here dfu_top_1333_func.sdc]

set_input_delay {*}$main -min -15 [get_ports {s_splat_tdata[*] s_depth_tdata[*] m_rgb_tready}]
set_input_delay {*}$register -min -15 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$main -min -8 [get_ports {s_splat_tvalid s_splat_tuser s_splat_tlast s_depth_tvalid s_depth_tuser s_depth_tlast}]
