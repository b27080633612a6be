# The partition of 91.152 x 90.72 um notched by 0.43 gives a pocket of 90.1 x
# 88.6 um, packed as in the notch43 trial with an 8.2 um middle. Bands of rows
# above and below the partitions hold what the smaller pocket cannot, with the
# die still under 40,000 um2.
set bank_edge_margin 2.5
set pocket_middle_min 8.0
set bank_row_gap 2.16
set north_band 6.48
set south_band 6.48
# The partitions keep their cells 1.08 um inside their edges, so the top's
# rows run up to those edges.
set part_row_halo 0.0
