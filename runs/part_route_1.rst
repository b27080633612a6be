Partition from placement to GDS
===============================

The partition was taken from the placed design of part-place-3 through scan stitching, clock tree,
global and detailed routing, fill and GDS. Three faults of the floorplan and one of the routing
layers stopped it on the way. Each is described below with its fix, and all of them are in the
flow.

Scan chains
-----------

After the first global placement the flops are stitched by location into the four chains of the
RTL's ``scan_in`` and ``scan_out`` ports, 342 or 343 flops each. Each chain takes a strip of rows
and walks it as a snake over six bands, so that it starts and ends at the spine edge. The reset
retiming pair ``u_ingress.reset_stage`` stays together, first stage ahead, so that the first stage
feeds only the second. The floorplan check now traces the chains from port to port::

   PASS scan_chains 4 chains of [342, 343, 343, 343] flops, from scan_in to scan_out; 0 flops on no chain
   PASS scan_synchronizer u_ingress.reset_stage: 2 stages, each followed by the next

The placed netlist is still proved equal to the RTL with ``scan_en`` at 0 (part-place-4).

Channel overflow (part-groute-1)
--------------------------------

The first global route overflowed at the mouths of the pair channels, by 5,605 tracks on its first
pass. The router counted 416 nets that had to enter one channel across 362 tracks.

Repair had given each of the 512 tied write-mask pins its own tie cell and buffer, so 420 nets
entered each channel. Each macro now has one tie cell under its channel, kept from repair, and
signals may use M1 as well, which the specification allows. That leaves 294 nets against about 380
tracks (partition budget notes, Pair channels), and global routing ended with no overflow
(part-groute-2).

Macro pins off the tracks (part-route-1)
----------------------------------------

Detailed routing then stopped at once: the router found no way into 1,680 macro pins, because
none of them lay on an M4 track.

The macro row stood on a row boundary, 79.65 um up, which is not a multiple of the 0.048 um M4
pitch. It now stands at 77.76 um, the highest place on the 2.16 um grid where rows and M4 tracks
meet, 2.04 um below the core top.

Wires into the macros' supply pins (part-route-2)
-------------------------------------------------

The route then left 328 markers, all at the macros' pin edges, mostly M4 shorts between signal
wires and the macros' own VSS and VDD pins, for example at (38.21, 100.03) um beside
``u_slice0_ram3``.

The macro's LEF obstruction starts 0.1 um inside its pin edge, but its M4 supply pins start at
0.048 um. The router ran wrong-way M4 jogs between the tied pins through that strip, and dropped vias
from M5 over the macro onto pins in line with a supply pin. M4 is now closed over each macro from its
supply pins inwards, and M5 over the 0.1 um strip, so that every pin is reached from the channel.
Closing M4 right up to the pins instead gave 14,500 markers, and a second router seed alone left 19.

M1 among the cells (part-route-3)
---------------------------------

Sign-off's deck then found one marker in the 36 windows it checks::

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
   perpendicular to the M1 length' at (66.39, 59.53) in dfu_part; stock blocks have none

The router had laid a short M1 jog of net ``_05769_`` on a cell's pin. Only the macros' nets need M1,
in the channels, so all other signal nets now keep to M2 to M5. The deck then passed (part-route-4).

Result (part-route-4)
---------------------

=============================  ==============  ===============  ==============  =============
Figure                         Placed (ideal)  Clock tree       Global route    Routed
=============================  ==============  ===============  ==============  =============
Worst setup slack, SS          +13.3 ps        +30.4 ps         +26.3 ps        +46.1 ps
Worst hold slack, FF           +4.6 ps         +6.0 ps          +8.9 ps         +9.2 ps
Cells (no taps, no fill)       8,507           8,708            9,029           9,154
Hold buffers added             -               249              587             125
Overflow, markers              -               -                0               0 (sign-off)
=============================  ==============  ===============  ==============  =============

Slack above is the router's own, with 8 ps of hold and 30 ps of setup uncertainty already taken
off. Sign-off's checks on the routed design (``--only`` runs on part-route-3 and part-route-4,
before the whole run) gave:

=============================  ===============================================
Check                          Result
=============================  ===============================================
slack                          setup +49.2 ps (SS), hold +9.1 ps (FF), +15.8 ps
                               (TT), +26.1 ps (SS), both modes (part-route-3)
clocks                         skew 19 ps, port skew 9 ps, clock slew 28.8 ps,
                               latency 136 ps (SS) (part-route-3)
placement, macros, grid        pass; utilisation 28.4% of the rectangular core
routing                        pass, no marker; 79,509 um of wire
electrical                     pass
drc                            pass on 36 of 144 windows (part-route-4)
lvs                            pass, the window macros as black boxes
size, structure, crossings     pass
=============================  ===============================================

SLVT cells are 11.0% of the routed cells (1,003 of 9,154).

The router still counts 187 markers in ``final_drc.rpt``. All lie on the notch edges' pins, which
the router measures against the die's notch as if it were metal. Sign-off's routing check and
OpenROAD's own checker find none there. The router's own messages for each step are kept with the
tool notes in the tools folder.

Not checked here: the whole sign-off run (see its own record), flat timing of the four copies at the
top, and a shift simulation of the stitched chains.

.. image:: part_route.png
