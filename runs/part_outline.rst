Partition outline
=================

With 7,600 cells the partition logic is far smaller than planned, so we tried the outline that
the macro row and 52% starting utilization give, against the specification's outline, on the same
netlist (part-synth-2). Both placed at the real 943 ps clock with scan flops, clock gates, 5% OCV
and 30 ps of uncertainty, with ideal clocks.

=====================  ========================  ========================
Figure                 part-place-2              part-place-3
=====================  ========================  ========================
Die                    95.04 x 88.56 um          114.048 x 114.48 um
Notch                  38.016 x 35.37 um         45.63 x 45.63 um
Pocket (12 um spine)   88.0 x 82.7 um            103.3 x 103.3 um
Utilization (core)     52.4%                     33.7%
Cells after placement  9,262                     10,186
Worst setup slack      +49.5 ps                  +21.4 ps
Worst hold slack       +5.0 ps                   +4.7 ps
Overflow               0.099                     0.100
=====================  ========================  ========================

The smaller outline times better, since its wires are shorter and it needs fewer taps. But its
notches form a pocket of 88.0 x 82.7 um (7,280 um2), and the pocket must hold the eight slice banks
(5,618 um2) as two rows of four with the slicer between them, and the compositor, slicer and
divider, which took about 2,100 um2 in a trial synthesis of the top. We therefore keep the
specification's outline, which gives a pocket of 103.3 um a side. The derivation is in the
partition budget notes (Outline).

An earlier placement on the same outline as part-place-3, with the RTL revision before
part-synth-2, gave +21.3 ps setup and +4.6 ps hold slack (part-place-1).

The worst path of part-place-3 runs from ``u_blur.radius[0]`` to ``u_blur.request_weight[3]``
(module ``dfu_part_blur``) through 15 cells. From the report::

   Startpoint: u_blur.radius[0]$_DFFE_PP_
   Endpoint: u_blur.request_weight[3]$_DFFE_PP_
                        849.3   data arrival time
                        871.7   data required time
                         21.4   slack (MET)

Placed checks passed in both modes (constraints read without warnings, no unconstrained endpoint,
legal macros, no open supply pin, both supply nets connected), and so did the floorplan check.
The placed netlist is proved equal to the RTL with ``scan_en`` at 0. Not checked here: clock tree,
routing, hold after the tree, IR drop and the scan chains, which are stitched later.

.. image:: part_place.png
