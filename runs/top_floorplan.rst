Top floorplan and the notch trial
=================================

The top places the four partitions in the corners of the die and fills the spine, the east-west
channel and the pocket that the four notches form. Everything below is derived by the floorplan
script from the partition's abstract, so a new outline moves it without edits.

Sizes
-----

The abstract gives a partition of 114.048 x 114.48 um with a notch of 45.63 x 45.63 um at its
origin, read as the corner that no M1 obstruction covers.

* Die. Two partitions and one channel each way, rounded up to whole sites (0.054 um) across and
  whole rows (0.27 um) up, starting from the 12 um limit less one row. This gives 239.868 x
  240.84 um, with a spine of 11.772 um and an east-west channel of 11.88 um.
* Pocket. Two notches and one channel each way give 103.032 x 103.14 um, centred on the die.
* Banks. Each fakeram_256x64 is 16.72 x 42 um with its pins on one long edge. Four stand on each
  side of the pocket in two columns of two, all pins towards the middle (MY on the west, R0 on the
  east). The outer column stands 3 um from the notch edge, which carries the partition's pixel
  pins, and 5 um of routing separate the outer column's pins from the inner column. That leaves
  103.032 - 2 x (3 + 2 x 16.72 + 5) = 20.2 um between the inner pin edges for the slicer. The two
  rows stand apart by the east-west channel, which stays open for the pixel broadcast, so the
  pocket must be at least 2 x (42 + 1) + 11.88 = 97.9 um high.
* Notch needed. From the two lines above, the banks need a notch of at least 45.55 x 43.0 um. The
  specification's outline leaves 0.08 um across and 2.6 um up.
* Stations. Fences hold the north station (``u_splat_in``, ``u_decode``, ``u_reg_port``,
  ``u_reg_bridge`` and both reset synchronizers) in the top 40 um of the spine, ``u_station`` in
  an 11 um square at the die centre, and ``u_back.u_rgb`` in the bottom 36 um of the spine.
  They placed at 25%, 12% and 49% of their area.
* Pins. The pin placer keeps pins off the partitions, which reach the die edge, so all 143 north
  pins and the 39 south pins (RGB stream and scan outputs) stand in the spine on M5 and M7, one a
  track.
* Grid. M1 and M2 rails, M5 and M6 straps at 5.4 um and M7 straps at 10.8 um. The partitions' M5
  supply pins are joined from the M6 straps above them, and the banks' M4 rails from M5 straps
  over each bank.

The first placement left 859 pieces of rail cut off from VDD, 3,210 cell pins in all
(``PSM-9098``), in the 3 um rows between the bank columns, which no M5 strap crossed. Rows
narrower than one strap pitch and strap (5.6 um) are now dropped, and both nets pass
``check_power_grid``.

Cells in the notches
--------------------

Finding R9 of the design review needs a proof, before anything else, that the top places and
legalizes its own cells and the banks inside the notches, which lie inside the partitions'
bounding boxes. With the stock commands it does not:

* ``place_macro`` refuses a bank in a notch::

     [ERROR MPL-0041] Couldn't place u_back.u_bank_array.u_bank0.u_macro. Found overlap with other macros: u_part_sw.

* ``cut_rows`` and ``tapcell`` cut the rows around each macro's bounding box, so the notches lose
  their rows.
* ``global_placement`` counts a fixed macro's whole box as taken, and ``check_placement`` reports
  every cell, tap and bank in a notch as an overlap (``DPL-0005``, ``DPL-0011``, ``DPL-9520``).

The floorplan therefore places the banks with ``-allow_overlap``, cuts the rows itself around the
partitions' M1 obstructions (one L of two boxes each) and the banks' outlines, draws hard placement
blockages over the same L shapes, and has ``dfu_part`` count as a cover master while ``tapcell``,
``global_placement``, ``detailed_placement`` and ``check_placement`` run. The stock checker then
still checks cells against cells, banks and rows, and ``scripts/check_overlap.py`` checks every
instance against the partitions' L outlines read from the abstract and the placed DEF. It also
refuses an abstract whose obstructions on any layer reach into the notch. The router's own
abstract writer obstructs the whole box on every layer, and the partition's flow clips its
obstructions to the L, which this check confirms.

=============================  ====================  ====================
Placed with the real abstract  stock row cut, block  own row cut, cover
=============================  ====================  ====================
Row area                       4,578 um2             5,566 um2
Placer's free area             3,673 um2             4,657 um2
Banks in notches               8, overlaps reported  8, legal
Cells in notches               0                     4,095 (taps too)
check_placement                DPL-9520, fails       clean
Polygon overlap check          not reached           PASS
=============================  ====================  ====================

``make check-top`` also feeds the checks a copy of the layout with ``u_bank6`` moved into the body
of ``u_part_ne``, one with the eastern partitions moved 2 um out (spine 13.772 um) and one with
``m_rgb_tvalid`` moved 40 um east along the south edge. Each is refused, the first with::

   FAIL u_back.u_bank_array.u_bank6.u_macro (fakeram_256x64) overlaps the outline of u_part_ne

Sign-off compares outlines too. Run with ``--only placement,macros`` on this placement,
``placement`` failed on ``legal`` and ``macros`` on ``overlap``::

   fail legal: check_placement: overlap (112): u_part_ne (dfu_part) overlaps PHY_EDGE_ROW_632_0_Right_1265 ...
   fail overlap: 4103 overlaps: u_back.u_bank_array.u_bank0.u_macro and u_part_sw at (0, 0), ...

The 4,103 are the 8 banks and the 4,095 cells in the notches. Both items need a pending row whose
reason starts with "tool:", with ``make check-top`` standing in.

Earlier outline
---------------

While the partition stood at 95.04 x 88.56 um with a notch of 38.016 x 35.37 um, the pocket was
87.804 x 82.62 um, and the floorplan stopped::

   the banks need a pocket of 102.88 x 97.88 um, so a notch of at least 45.55 x 43.00 um

The partition went back to the specification's outline for the same reason.

Not checked
-----------

Routing over the notches, pin access of the outer bank column through the 5 um gap, IR drop and
the M6 to M7 via spacing of the grid are untried. The bank placement rests on the kit's abstract
of fakeram_256x64, which has only a typical timing view.

.. image:: top_place.png
