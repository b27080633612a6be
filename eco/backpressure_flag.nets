# Signals that release 1.4's change taps, as functions of register states
# (scripts/eco_nets.py): a register by its name before the synthesis suffix.
tvalid=u_back.u_rgb.m_rgb_tvalid
moved=u_back.u_rgb.moved
rst_n=u_main_reset_sync.rst_sync_n
wdata6=u_reg_bridge.access_wdata[6]
sel_status=~u_reg_bridge.access_addr[5] & ~u_reg_bridge.access_addr[4] & ~u_reg_bridge.access_addr[3] & ~u_reg_bridge.access_addr[2] & u_reg_bridge.access_addr[1] & u_reg_bridge.access_addr[0]
status_write=u_reg_bridge.access_valid & u_reg_bridge.access_write & ~u_reg_bridge.access_addr[5] & ~u_reg_bridge.access_addr[4] & ~u_reg_bridge.access_addr[3] & ~u_reg_bridge.access_addr[2] & u_reg_bridge.access_addr[1] & u_reg_bridge.access_addr[0]
access_valid=u_reg_bridge.access_valid
