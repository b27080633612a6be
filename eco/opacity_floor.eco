# Release 1.6: the opacity floor, as pin changes on release 1.5's routed
# partition. A line is
#   NET INSTANCE PIN   the pin leaves its net, if any, and joins NET (new
#                      nets are made)
#   - INSTANCE PIN     the pin leaves its net and stays open
# The specification's "Release 1.6" section derives each line; every
# instance is a cell of release 1.5's partition, none is added, moved or
# resized. Spare inputs not named here stay on their cluster's tie net.

# ZERO SO FAR, beside the divider (cluster c07): a flip-flop on clk,
# next = divide_start | (zero & !a_bit), a_bit = quotient[30]
eco_floor_zero_n   spare_c07_oai21_0  A1
_03354_            spare_c07_oai21_0  A2
_01922_            spare_c07_oai21_0  B
eco_floor_zero_d   spare_c07_oai21_0  Y
eco_floor_zero_d   spare_c07_flop_0   D
eco_floor_zero_n   spare_c07_flop_0   QN

# FLOOR: low = zero & !a_bit, steps = step[3] | (step[2:0] == 7 & dividing),
# keep = !(steps & low)
eco_floor_zero_n   spare_c07_nor2_0   A
_03354_            spare_c07_nor2_0   B
eco_floor_low      spare_c07_nor2_0   Y
_01323_            spare_c07_nand2_0  A
_09642_            spare_c07_nand2_0  B
eco_floor_steps    spare_c07_nand2_0  Y
eco_floor_steps    spare_c07_nand2_1  A
eco_floor_low      spare_c07_nand2_1  B
eco_floor_keep     spare_c07_nand2_1  Y

# THE QUOTIENTS' NEW BITS, each the old D and keep
# a (quotient[30]) and p_B (quotient[20]) in c07
_03614_            spare_c07_ao22_0   A1
eco_floor_keep     spare_c07_ao22_0   A2
eco_floor_a        spare_c07_ao22_0   Y
eco_floor_a        u_normalize.quotient\[30\]$_DFF_P_  D
_03588_            spare_c07_aoi21_0  A1
eco_floor_keep     spare_c07_aoi21_0  A2
eco_floor_b_n      spare_c07_aoi21_0  Y
eco_floor_b_n      spare_c07_inv1_0   A
eco_floor_b        spare_c07_inv1_0   Y
eco_floor_b        u_normalize.quotient\[20\]$_DFF_P_  D
# p_R (quotient[0]) and p_G (quotient[10]) in c05, beside their registers
_03477_            spare_c05_ao22_0   A1
eco_floor_keep     spare_c05_ao22_0   A2
eco_floor_r        spare_c05_ao22_0   Y
eco_floor_r        u_normalize.quotient\[0\]$_DFF_P_  D
_03535_            spare_c05_nand2_0  A
eco_floor_keep     spare_c05_nand2_0  B
eco_floor_g_n      spare_c05_nand2_0  Y
eco_floor_g_n      spare_c05_inv1_0   A
eco_floor_g        spare_c05_inv1_0   Y
eco_floor_g        u_normalize.quotient\[10\]$_DFF_P_  D
