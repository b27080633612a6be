# The largest outline under 8,800 um2 on the partition's grids, notched by
# 0.43 of each side. The macro row fits with 1.5 um between pairs, and the
# spine pins go every third M4 track to stay below it.
set die_width 93.744
set die_height 92.88
set notch_width 40.284
set notch_height 39.96
set pair_gap 1.5
set spine_pin_pitch 0.144
