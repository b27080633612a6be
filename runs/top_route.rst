Top routing and GDS
===================

The top routes signals on M2 to M7 and clocks on M4 to M7, over the partitions, which end at M5.
Global routing reserves 30% of each layer, timing is repaired on the global routes, and the
detailed route runs with timing. Fill cells then take every free site, and the final database,
DEF, netlist and scan chain order are written before extraction.

Faults on the way
-----------------

Three runs stopped before a clean route, each for its own cause.

* top-route-1. Detailed routing found no access to 1,432 macro pins, every pin of the partitions
  and banks. The die was rounded to sites and rows, so the eastern and northern partitions stood
  half a track pitch off the top's M4 and M5 tracks, and a mirrored copy carries its pins off the
  tracks whatever its place, because its side is a whole number of pitches. The die is now snapped
  down to the grid on which the partition's sites, rows and M4 and M5 tracks repeat (0.432 um
  across, 2.16 um up), which gives 239.76 x 239.76 um with channels of 11.664 um (spine) and
  10.8 um, and each macro is moved by the remainder towards the die centre until a pin on each of
  its pin layers sits on a track (0.024 um for the mirrored copies).
* top-route-2. Design repair on the global routes added 6,993 buffers in 4,367 nets, most of them
  for sharper edges on nets that run over the partitions, which no limit asks for. The rows were
  then full and legalization failed 2,890 sites short. Design repair is left out at that step;
  setup and hold repair stay.
* top-route-3. Six top pins (``clk`` and five of ``reg_rdata``) had no access, because the pins
  were placed before the supply grid and lay under M5 and M7 straps. The grid is now built first,
  and no signal pin lies under a strap.

Result
------

The flow then runs clean. Top-route-4 used the trial partition views, top-route-5 the partition's
routed views, with the macros on the clock branch and the scan enable repaired for slew:

===============================  ==============  ==============
Figure                           top-route-4     top-route-5
===============================  ==============  ==============
Partition views                  trial tree      routed
Global route                     no overflow     no overflow
Router markers after detailed    0               0
Wire length                      not kept        228 mm
Vias                             not kept        292,153
Setup, slow (extracted)          +39.6 ps        +31.5 ps
Hold, slow / fast (extracted)    +26.2 / +9.3    +24.2 / +10.0
Total negative slack             0               0
Skew, main domain                77 ps           41 ps
Cells (fill and taps aside)      24,373          27,776
Cell area                        3,924 um2       4,183 um2
SLVT share                       18.5%           15.4%
Row use                          75%             80%
===============================  ==============  ==============

The routed partition views add about 3,000 cells at the top, most of them buffers that setup and
hold repair put on the partitions' ports.

Before detailed routing, every hold buffer and every driver of the ``scan_en`` tree whose net
edge exceeds 200 ps at its far loads on the global routes gets a larger cell of its function, and
a net still too slow has its far half of loads moved behind a buffer of its own (27 drivers and
2 nets in top-route-5). Sign-off had found 33 pins over the slew limit without this, 6 after
upsizing alone, with one ``scan_en`` net of 16 loads along 180 um of the east-west channel.

Global routing ends with 46 gcell edges over the reserved capacity, all with free tracks, so no
edge is short. Detailed routing ends with no marker.

The GDS is streamed by KLayout from the final DEF, with each cell's own layout from the kit and
the partition's layout from its own flow. The banks have no layout in the kit and stay as their
abstracts.

Not checked here: the router's markers are its own check, and the kit's DRC and LVS run in
sign-off. The picture (``top_route.png``) shows the signal and clock wires, with supplies, fill
and taps hidden.

.. image:: top_route.png
