# Release 1.6: ID's revision byte 0x02 -> 0x03, as a pin change on release
# 1.5's routed top: bit 0 leaves its TIELO for the TIEHI beside it, which
# stays as placed; the TIELO stays, open. A line is NET INSTANCE PIN (the
# pin joins NET) or - INSTANCE PIN (the pin is left open).
_06325_         rev_alt_0                                  H
-               u_reg_file.u_revision.g_bit\[0\].g_lo.u_tie  L
