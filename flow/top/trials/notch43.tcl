# The pocket of the 93.744 x 92.88 um partition notched by 0.43 is 92.2 x
# 90.7 um. The bank rows touch but for 2.16 um of routing, the outer banks
# stand 2.5 um from the notch edges, and the slicer's middle is 10.3 um wide.
set bank_edge_margin 2.5
set pocket_middle_min 8.0
set bank_row_gap 2.16
# The partitions keep their cells 1.08 um inside their edges, so the top's
# rows run up to those edges.
set part_row_halo 0.0
