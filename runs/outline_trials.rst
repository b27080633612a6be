Outline trials at 52% starting utilization
==========================================

The partition fills 34% of its notched core at the specification's outline, and the limits bound
the partition's die to 8,800 um2 and the top's to 40,000 um2. We made three attempts at an outline
that meets both and the 52% starting utilization (banded, below, had to go to 54.6% to stay under
the top's goal). The first (part-place-2) is recorded in the
partition outline notes. The two below were taken through placement of both levels and a global
route of each, with the same netlists (part-synth-2 and the top's synthesis of the present
layout), at 943 ps and SS with scan flops, clock gates, 5% OCV and 30 ps of uncertainty, and ideal
clocks at the top. The top read the partition's routed timing views, since the trials' partitions
have no tree. Both trials are rebuilt by ``make outline-trials``, in folders of their own.

Area
----

The top's own cells take 3,754 um2 with taps once placed, and the eight banks 5,618 um2. They must
fit into what the four partitions leave of the die, and the top's logic must stand near the banks,
whose read and write data (512 bits each way) run to the slicer and the compositor. The partition
needs a core of about 6,570 um2 for 52%, so its die is about 8,700 um2 at a notch of 0.43.

==========================  ==================  ==================  ==================
Figure                      present outline     notch43             banded
==========================  ==================  ==================  ==================
Partition die               114.048 x 114.48    93.744 x 92.88      91.152 x 90.72
Notch                       45.63 x 45.63       40.284 x 39.96      39.204 x 38.88
Partition die area          13,056 um2          8,707 um2           8,269 um2
Top die                     239.76 x 239.76     199.152 x 196.56    193.968 x 205.2
Top die area                57,485 um2          39,145 um2          39,802 um2
Pocket                      102.9 x 102.0       92.2 x 90.7         90.1 x 88.6
Left by the partitions      13,589 um2          10,757 um2          12,822 um2
Top rows, all               5,281 um2           3,294 um2           5,383 um2
Top rows in the pocket      2,774 um2           about 960 um2       571 um2
==========================  ==================  ==================  ==================

Rows are what the floorplan leaves once the banks (1 um halo), the pin gaps beside them and row
pieces too narrow for a supply strap are taken out. The trials let the top's rows run up to the
partitions' edges (the partitions keep their own cells 1.08 um inside), which the present outline
does not, or notch43 would have had 2,719 um2 and banded 4,575 um2.

The trials
----------

notch43. A partition of 8,707 um2 on its grids, near the largest under 8,800 um2, notched by 0.43
of each side, with the banks packed into two touching rows of four (2.5 um from the notch
edges, 5 um pin gaps, an 8 to 10 um middle on the spine's line) and the stations left in the
spine. The macro row fits with 1.5 um between pairs, and the spine pins go every third M4 track to
stay below it. This is the larger notch with the banks as one block and the stations out of the
pocket. The placer was free to put the slicer and compositor into the channel
arms, so no regions were drawn for them.

banded. The same packing, a smaller partition (54.6% placed), and bands of top rows 6.48 um high
above and below the partitions, which the die goal still allows. The bands add 2,514 um2 of rows
where the channels cannot, so that the top has as many rows as in the present outline. At 52% the
same bands would take the die to 41,726 um2, over the goal. The north pins stayed in the spine, as
the present floorplan puts them, though the band frees the whole north edge for them.

Results
-------

===============================  ===============  ===============  ===============  ===============
Figure                           part-place-3,    present flow,    notch43          banded
                                 top-place-3      same layouts     (part-place-5,   (part-place-6,
                                                                   top-place-4)     top-place-5)
===============================  ===============  ===============  ===============  ===============
Partition utilization (core)     33.7%            33.5%            51.9%            54.6%
Partition setup, placed          +21.4 ps         +13.3 ps         -30.7 ps         +46.9 ps
Partition setup / hold FF, GR    -                +26.3 / +8.9     +19.8 / +7.6     +43.4 / +4.9
Partition GR overflow            -                0                0                0
Top utilization of rows          71.1%            71.1%            114%, no place   71.3%
Top setup, placed                +43.5 ps         +28.1 ps         not placed       +24.2 ps
Top setup / hold, GR             -                -43.4 / +8.7     not placed       -248.8 / +6.1
Top GR overflow (track total)    -                892              not placed       12,922
Top GR worst area                -                105%             not placed       153%
Pocket density (cells / rows)    -                79.7%            not placed       85.4%
===============================  ===============  ===============  ===============  ===============

Partition figures at GR come after its clock tree (make part-groute). Top figures at GR are those
of ``make top-place-groute`` on the placement, before the tree and before any repair on global
routes, which the flow does later. The present flow's column is the same step on the layouts that
commit 4d13410 builds.

Both partitions place and route globally without overflow, and the notch43 partition's placed miss
(a 45-fanout select in ``u_blur`` behind an INVx1 that repair left) is repaired after the tree.
The partition is not what limits the outline.

notch43 does not place at the top. Its 3,294 um2 of rows would hold 3,754 um2 of cells (114%), and
the placer, which counts the free area of the region differently, stops at 154%::

   [ERROR GPL-0301] Utilization 153.562 % exceeds 100% in region top-level.

banded places at the same utilization as the present outline and +24.2 ps, but only 571 um2 of its
rows lie in the pocket, beside the banks. The slicer's divider spreads along the south band (its
cells from x = 8 to 165 um), the frame queue and register file along the north band, and the
compositor across the east channel. On global routes the top misses by 249 ps with 12,922 tracks
of overflow, 14 times the present flow's 892 at the same step, and 8% of the die asks for more
tracks than detailed routing can fill, worst where the north pins, the north station and the
band's logic meet at the spine. The failing paths lie inside the compositor and the slicer, whose
cells are spread out and whose wires are detoured around the crowded areas. Distance to the banks
alone would not explain it: no point of the die is more than about 115 um from a bank::

     slack levels  module         start -> end
    -248.8      7  u_back.u_comp  u_back.u_comp.step[0]$_SDFF_PP0_/QN -> u_back.u_comp.operand[6]$_DFF_P_/D
    -121.2     18  u_back.u_slicer  u_back.u_slicer.corner_weight_x[1]$_DFF_P_/QN -> u_back.u_slicer.blend_x[207]$_DFF_P_/D
    -117.9     11  u_back.u_slicer  u_back.u_slicer.blend_x[159]$_DFF_P_/QN -> u_back.u_slicer.blend_y[41]$_DFF_P_/D

   [INFO GRT-9011] Tightest area (86.6, 197.2) (88.9, 199.5) um: 153% of what detailed routing can fill; 8.0% of the die is above 100%.

.. image:: outline_trial_notch43.png

notch43's top floorplan (make outline-trials, then ``scripts/layout_picture.py`` on its floorplan):
the partitions (blue) by their notched outlines and the banks (amber), which leave the pocket only
its middle and the two pin gaps. It has no placement to draw.

.. image:: outline_trial_banded.png

banded's top placement: the top's cells in the bands along the north and south edges, the channels
and the pocket's middle, compositor, slicer and depth logic in red, stations in green.

Neither trial meets the rule for taking an outline (52% with placed timing within about 5% of the
period and no overflow). The present flow itself shows 892 tracks of overflow and -43.4 ps at this
step, which its repair on global routes and detailed routing remove, so we read the rule as no
more overflow and slack loss than that. notch43 does not place, and banded places but loses
249 ps with 14 times that overflow once its wires are routed.

A partition of other proportions
--------------------------------

A partition of about 79 x 104 um notched by 0.4 gives a pocket of about 75 x 95 um. Two rows of four
unrotated banks need 4 x 16.72 um of banks, two 5 um pin channels and two 3 um margins to the notch
edges, 82.9 um, so they do not fit across 75 um. The pocket's area (7,125 um2) barely moves with the
proportions, and the die (37,322 um2) leaves 9,716 um2 beside the partitions, 3,126 um2 once the
banks and their 1 um halos are placed, against 3,754 um2 of top cells. This outline was not built, because it fails on
both counts before placement.

What limits the outline
-----------------------

The pocket must hold the banks and, beside them, the slicer, divider and compositor, about
2,200 um2 of cells. A partition at 52% notched by about two fifths and under the die goal leaves a
pocket of at most about 94 x 95 um. The banks with their halos take 6,590 um2 of it and their pin
gaps about 530 um2, which leaves at most about 1,800 um2 and in the trials 570 to 1,400 um2 of
rows. The rest of the top's cells then lie in 12 um channels or in bands along the die's edges,
spread out and on crowded routes. Without bands, the whole top has at most about 4,000 um2 of
rows for its 3,754 um2 of cells (93% or more). The present outline, whose pocket is about 103 um a
side, keeps about 2,800 um2 of rows in the pocket and closes. We therefore keep it, and the die-area goals and the 52% starting
utilization stay open with the figures above.

An independent reading of these notes checked the areas, pin counts, pocket fits and wire lengths
and tried eight other outlines and bank packings under the goals; none left enough rows (design
review, Outline trials).

Not checked here: clock trees at the top, detailed routing, IR drop and sign-off of either trial,
and banded with its north pins spread along the band.
