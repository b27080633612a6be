# Release 1.4: the output back-pressure flag (STATUS bit 6) and ID's revision
# byte 0x02, as pin changes on release 1.3's routed top. A line is
#   NET INSTANCE PIN   the pin leaves its net, if any, and joins NET (new
#                      nets are made)
#   - INSTANCE PIN     the pin leaves its net and stays open
# The specification's "Release 1.4" section derives each line; every
# instance is a cell of release 1.3's top, none is added, moved or resized.

# SET, at the output stage (cluster c14): nset = !(m_rgb_tvalid & !moved)
net3459         spare_c14_nand2_1  A
_04517_         spare_c14_nand2_1  B
eco_bp_nset_c14 spare_c14_nand2_1  Y
eco_bp_nset_c14 spare_c14_buf4_0   A
# the crossing, south to north
eco_bp_nset     spare_c14_buf4_0   Y
eco_bp_nset     spare_c22_aoi21_0  A1

# FLAG, beside the register file (cluster c22)
_06592_         spare_c22_nand2_0  A
_06553_         spare_c22_nand2_0  B
eco_bp_nclear   spare_c22_nand2_0  Y
eco_bp_nclear   spare_c22_nand2_1  B
eco_bp_flag_n   spare_c22_flop_0   QN
eco_bp_flag_n   spare_c22_inv1_0   A
eco_bp_flag     spare_c22_inv1_0   Y
eco_bp_flag     spare_c22_nand2_1  A
eco_bp_nkeep    spare_c22_nand2_1  Y
eco_bp_nkeep    spare_c22_aoi21_0  A2
net2630         spare_c22_aoi21_0  B
eco_bp_next     spare_c22_aoi21_0  Y
eco_bp_next     spare_c22_flop_0   D

# READ: bit 6 of the read data gains sel_status & flag
_06081_         spare_c22_ao22_0   A1
eco_bp_flag     spare_c22_ao22_0   A2
_06448_         spare_c22_ao22_0   B1
_06448_         spare_c22_ao22_0   B2
eco_bp_read     spare_c22_ao22_0   Y
eco_bp_read     _25715_            A1

# REVISION 0x01 -> 0x02: bit 0 to the TIELO beside it, bit 1 to the TIEHI
_06078_         rev_alt_0          L
-               u_reg_file.u_revision.g_bit\[0\].g_hi.u_tie H
_06096_         rev_alt_1          H
-               u_reg_file.u_revision.g_bit\[1\].g_lo.u_tie L
