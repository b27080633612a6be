# Release 1.4: the output back-pressure flag (STATUS bit 6) and ID's revision
# byte 0x02, as pin changes on release 1.3's routed top. A line is
#   NET INSTANCE PIN   the pin leaves its net, if any, and joins NET (new
#                      nets are made)
#   - INSTANCE PIN     the pin leaves its net and stays open
# The specification's "Release 1.4" section derives each line; every
# instance is a cell of release 1.3's top, none is added, moved or resized.

# SET, at the output stage (cluster c14): nset = !(m_rgb_tvalid & !moved)
net3459         spare_c14_nand2_0  A
_04517_         spare_c14_nand2_0  B
eco_bp_nset_c14 spare_c14_nand2_0  Y
eco_bp_nset_c14 spare_c14_buf4_0   A
# the crossing, south to north
eco_bp_nset     spare_c14_buf4_0   Y
eco_bp_nset     spare_c23_aoi21_0  A1

# FLAG, beside the register bridge's read hold (cluster c23)
_06592_         spare_c23_nand2_0  A
_06553_         spare_c23_nand2_0  B
eco_bp_nclear   spare_c23_nand2_0  Y
eco_bp_nclear   spare_c23_nand2_1  B
eco_bp_flag_n   spare_c23_flop_0   QN
eco_bp_flag_n   spare_c23_inv1_0   A
eco_bp_flag     spare_c23_inv1_0   Y
eco_bp_flag     spare_c23_nand2_1  A
eco_bp_nkeep    spare_c23_nand2_1  Y
eco_bp_nkeep    spare_c23_aoi21_0  A2
net2630         spare_c23_aoi21_0  B
eco_bp_next     spare_c23_aoi21_0  Y
eco_bp_next     spare_c23_flop_0   D

# READ: the read-hold register's D gains access_valid & sel_status & flag,
# after its enable mux
net1454         spare_c23_nor2_1   A
_06098_         spare_c23_nor2_1   B
eco_bp_rsel     spare_c23_nor2_1   Y
eco_bp_rsel     spare_c23_ao22_0   A1
eco_bp_flag     spare_c23_ao22_0   A2
_06449_         spare_c23_ao22_0   B1
_06449_         spare_c23_ao22_0   B2
eco_bp_hold_d   spare_c23_ao22_0   Y
eco_bp_hold_d   u_reg_bridge.read_hold\[6\]$_DFFE_PP_ D

# REVISION 0x01 -> 0x02: bit 0 to the TIELO beside it, bit 1 to the TIEHI
_06078_         rev_alt_0          L
-               u_reg_file.u_revision.g_bit\[0\].g_hi.u_tie H
_06096_         rev_alt_1          H
-               u_reg_file.u_revision.g_bit\[1\].g_lo.u_tie L
