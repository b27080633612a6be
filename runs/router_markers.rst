Router markers at the notch pins
================================

The partition's die is 114.048 x 114.48 um with a notch of 45.63 x 45.63 um at its lower left.
The 42 ``cell_*`` ports sit on M5 on the notch edge that faces south (y = 45.63 um), and the 50
``pix_*`` ports and ``clk`` sit on M4 on the edge that faces west (x = 45.63 um). Each pin is
0.024 um wide and 0.192 um deep, with its outer end on the notch edge. On the release 1.0 layout
(part-signoff-6) the router's ``final_drc.rpt`` still holds 187 markers, all at these pins, while
sign-off's routing check and its DRC deck pass. The deck covers 36 of the partition's 144 windows,
so we checked every marker against the GDS.

Cause
-----

The floorplan gives the die as a polygon. OpenROAD's database stores such a die as its bounding
box and marks the missing corner as system-reserved obstructions, one rectangle of
(0, 0) to (45.63, 45.63) um on every one of the 30 layers of the technology LEF, plus a placement
blockage of the same size. We found these in the floorplan, placement, global route and route
databases. System-reserved obstructions are not written to the DEF, which lists only the 28
blockages of the macro row, and they are never drawn in the GDS.

The router treats the notch obstruction as fixed metal. A notch pin therefore ends exactly on an
obstruction edge, which gives two markers per pin:

* ``Lef58SpacingEndOfLine``. M4 and M5 have ``SPACING 0.024 ENDOFLINE 0.025 WITHIN 0.04
  ENDTOEND 0.04``. The pin is narrower than 0.025 um, so its outer end is a line end that needs
  0.024 um clear over its width plus 0.04 um to either side. The obstruction starts at 0 um. The
  marker is the line end widened by 0.04 um to each side, with no height.
* ``Short``. The pin's end abuts the obstruction, and the router reports the shared edge, 1 nm to
  either side, as an overlap.

The spine pins at x = 0 end on the die's outer edge, where there is no obstruction, and have no
markers.

The three ``Tie`` markers are of another kind. In nets ``cell_data[15]``, ``[26]`` and ``[37]`` the
router's M5 wire from the pin ends at y = 45.731 um and joins the pad of the V4 via above it
(45.733 to 45.779 um) through a 0.002 um patch. The router counts such an end-to-end joint of its
own wires as a possible open (``Open`` on M5 in its summary). The marker is the corner point of the
joint on the pin's left edge. All three joints lie inside the pin shape, and in the GDS the M5
drawing of each net there merges into a single polygon, (8.208, 45.63) to (8.232, 45.822) um for
``cell_data[15]``.

=====================  =================  =====  ====================================  ====================================  ====================
Marker                 Net                Layer  Marker box (um)                       Pin shape in the DEF (um)             Measured against
=====================  =================  =====  ====================================  ====================================  ====================
Lef58SpacingEndOfLine  ``cell_data[0]``   M5     (0.968, 45.630) to (1.072, 45.630)    (1.008, 45.630) to (1.032, 45.822)    notch obstruction
Short                  ``cell_data[0]``   M5     (1.008, 45.629) to (1.032, 45.631)    (1.008, 45.630) to (1.032, 45.822)    notch obstruction
Lef58SpacingEndOfLine  ``clk``            M4     (45.630, 44.600) to (45.630, 44.704)  (45.630, 44.640) to (45.822, 44.664)  notch obstruction
Short                  ``pix_valid``      M4     (45.629, 24.048) to (45.631, 24.072)  (45.630, 24.048) to (45.822, 24.072)  notch obstruction
Tie                    ``cell_data[15]``  M5     point (8.208, 45.733)                 (8.208, 45.630) to (8.232, 45.822)    own wire and via pad
=====================  =================  =====  ====================================  ====================================  ====================

The report has 92 ``Lef58SpacingEndOfLine``, 92 ``Short`` and 3 ``Tie`` markers, 100 of them on M4
and 87 on M5, for example::

   violation type: Lef58SpacingEndOfLine
      srcs: net:cell_data[0] obstruction:
      bbox = (0.9680, 45.6300) - (1.0720, 45.6300) on Layer M5
   violation type: Tie
      srcs: net:cell_data[15]
      bbox = ( 8.2080, 45.7330 ) - ( 8.2080, 45.7330 ) on Layer M5

Check against the GDS
---------------------

``scripts/check_marker_shapes.py`` reads the marker report and the GDS. For each marker it takes
every shape on all datatypes of the marker's layer (40 for M4, 50 for M5) within 0.040 um of the
marker box, the largest reach of the end-of-line rule. Shapes of the marker's net, and unnamed
pieces such as via pads that touch them, count as the pin's own metal. Any other shape is foreign
and fails the marker. The notch is taken from the die polygon on layer 235, and every layer of the
GDS is searched for shapes inside it. A line of the report that cannot be read, a marker without a
box or net, or a missing file also fails the check.

On the release 1.0 layout (part-signoff-6) it printed::

   PASS Lef58SpacingEndOfLine M5 cell_data[0] marker (0.9680,45.6300;1.0720,45.6300) pin (1.008,45.630;1.032,45.822) own 2 foreign 0
   PASS Tie M5 cell_data[15] marker (8.2080,45.7330;8.2080,45.7330) pin (8.208,45.630;8.232,45.822) own 5 foreign 0
   PASS notch (0.000,0.000;45.630,45.630) shapes inside on all 32 layers: none
   PASS marker shapes: 187 markers (92 Lef58SpacingEndOfLine, 92 Short, 3 Tie; M4 100, M5 87), 0 with foreign metal within 0.040 um, 187 at pins on the notch edges, 0 unread lines, 0 shapes in the notch

Each of the 184 obstruction markers finds exactly two shapes (the pin on datatype 251 and its wire
on datatype 0), and each ``Tie`` finds five, all of its own net. With a reach of 0.072 um, the M4
and M5 spacing to wide metal, the result is the same. At 0.2 um it fails on 12 markers, on the M5
supply straps beside some ``cell_data`` pins and on an M4 wire 0.12 um above the ``clk`` pin,
which shows that the search does find neighbouring metal.

``scripts/break_marker_shapes.py`` copies the GDS and draws one M5 stub of 0.024 x 0.048 um on
50/0 inside the notch, 0.016 um below the end of the ``cell_data[0]`` pin. The check refused the
copy and exited with 1::

   FAIL Lef58SpacingEndOfLine M5 cell_data[0] marker (0.9680,45.6300;1.0720,45.6300) pin (1.008,45.630;1.032,45.822) own 2 foreign 1 | 50/0 (1.008,45.566;1.032,45.614) net=-
   FAIL Short M5 cell_data[0] marker (1.0080,45.6290;1.0320,45.6310) pin (1.008,45.630;1.032,45.822) own 2 foreign 1 | 50/0 (1.008,45.566;1.032,45.614) net=-
   FAIL notch (0.000,0.000;45.630,45.630) shapes inside on all 32 layers: 50/0 1
   FAIL marker shapes: 187 markers (92 Lef58SpacingEndOfLine, 92 Short, 3 Tie; M4 100, M5 87), 2 with foreign metal within 0.040 um, 187 at pins on the notch edges, 0 unread lines, 1 shapes in the notch

The same stub on M4 beside ``clk``, a report with one garbled box line and a missing GDS failed as
well.

Removing the markers
--------------------

The markers can be removed at their cause in an incremental reroute. We tried this on a copy of
the routed database, outside the build folder:

* On M4 and M5 the system-reserved notch obstruction is replaced by plain obstructions that leave
  a pocket at the end of each of the 92 notch pins, 0.072 um deep and 0.072 um to either side of
  the pin. The other 28 layers keep their notch obstruction, and the placement blockage stays.
  The router measures an obstruction as wide metal, so the pocket must be as large as the 0.072 um
  spacing to wide metal in the layers' spacing table. The end-of-line spacing of 0.024 um is not
  enough.
* The wires of the 42 ``cell_*`` nets are deleted and routed again, which removes the three joints.
  Rerouting only the three nets with ``Tie`` markers gave the same joints again.

=====================================================  ============  =====  ===  =============  =====
Layout (copy of the release 1.0 route)                 End of line   Short  Tie  Metal spacing  Total
=====================================================  ============  =====  ===  =============  =====
Release, as routed                                     92            92     3    0              187
Notch obstruction removed on M4 and M5, no reroute     0             0      3    0              3
Pockets of 0.048 um, no reroute                        0             0      3    276            279
Pockets of 0.072 um, no reroute                        0             0      3    0              3
Pockets of 0.072 um, three ``Tie`` nets rerouted       0             0      3    0              3
Pockets of 0.072 um, 42 ``cell_*`` nets rerouted       0             0      0    0              0
Release obstruction, 42 ``cell_*`` nets rerouted       92            92     0    0              184
=====================================================  ============  =====  ===  =============  =====

Removing the obstruction on M4 and M5 also clears the 184 markers, but then nothing keeps new M4
and M5 wires out of the notch, so we kept it and cut the pockets instead.

With the pockets and the 42 nets rerouted, the router reported no markers and no faulty joints,
and the DEF read back into KLayout has no metal inside the notch on any layer. The reroute took 6 s
on four threads. The total wire length went from 78,362 to 78,367 um and the vias from 91,834 to
91,814.

In the flow this would be a step in the route script, after the routing layers are set and before
detailed routing, that swaps the two obstructions, so that the repair's later reroutes see the
pockets too. We have not changed any flow file.

Not checked
-----------

* The reroute was done without timing, and neither the repair on extracted wires nor fill, timing
  or sign-off was run on it.
* The pocket obstructions are ordinary obstructions, so the DEF lists them as 96 more layer
  blockages (124 instead of 28). We did not check how the GDS merge, the abstract trim or sign-off
  read them.
* The check looks only at the marker's layer and the rule's reach around each marker box. Other
  rules at the notch pins, and the metal that the top level draws in the pocket up to these pins,
  were not checked here.
* We did not see which of sign-off's 36 DRC windows, if any, cover the notch edges.
