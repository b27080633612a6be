# ZERO FRAME SIZE
# The record order counts a frame of in_width pixels as ceil(in_width / 64)
# cells, which depends on bits 6 to 11 and on whether any of bits 0 to 5 is
# set. A zero width is given to the order as 0xFC1 (64 cells, as 4096
# pixels give), by forcing bits 0 and 6 to 11 high where every bit is zero;
# the settings registers themselves keep the value written. The same holds
# for the height.
set zero_dims {width height}
set zero_register_pattern {u_ingress.in_%s[%d]$_DFF_P_}
set zero_bits 12
set zero_forced_bits {0 6 7 8 9 10 11}
# The registers drive their complement (QN): a forced bit is QN AND "not
# all zero", and "not all zero" is the NAND of three ANDs of four QN.
set zero_group_master AND4x1_ASAP7_75t_L
set zero_nonzero_master NAND3x1_ASAP7_75t_L
set zero_force_master AND2x2_ASAP7_75t_L
# The gates only add delay on the paths that they join, so the repair on
# extracted wires is asked for setup alone: a hold margin just under zero
# keeps it from padding endpoints that already meet hold, which the clock
# gate ECO's repair did with 261 delay cells. Sign-off judges hold.
set zero_hold_margin -0.01
