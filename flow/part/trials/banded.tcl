# An outline for a top with bands of its own rows above and below the
# partitions: 54% starting utilization, notched by 0.43 of each side. The
# macro row fits with 0.5 um between pairs, and the spine pins go every third
# M4 track to stay below it.
set die_width 91.152
set die_height 90.72
set notch_width 39.204
set notch_height 38.88
set pair_gap 0.5
set spine_pin_pitch 0.144
