Top ECO for slow edges
======================

The fourth whole sign-off of the top (top-signoff-4, layout of top-route-7) failed only on slew,
on the scan enable pins of one group of slicer registers::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 30 pins over; worst u_back.u_slicer.blend_x[49]$_DFF_P_/SE 0.7349 ns (at most 0.32)

Cause
-----

The pins hang on one branch of the ``scan_en`` tree, driven by an ``INVx2`` (``rebuffer134``) at
the west end of the east-west channel, while its 15 loads stand 150 to 200 um away at the east end.
The route stage upsizes weak drivers of the ``scan_en`` tree and splits their nets, but it judges
them on estimated global routes, and this one was not flagged there. On the routed and extracted
wires the flow reads 775 ps at the farthest pin, and sign-off 735 ps.

Fix
---

A new stage, ``make top-eco`` (``flow/top/eco.tcl``), runs on the routed database before fill. On
extracted wires, with the case analysis on ``scan_en`` lifted, it finds every driver whose net has
an edge slower than 200 ps at a load (``eco_slew``). Buffers and inverters below size 8 become the
strong cell of their kind. A net that is still slow gets a buffer at the centre of its far half of
loads, or of all its loads where their centre lies more than 40 um from the driver. The changed
cells are legalized, the touched nets are routed again incrementally, and the round is repeated
once on fresh extraction if any edge is still slow. Clock nets are left alone.

Trial on a copy
---------------

On a copy of the routed database of top-route-7 the first version, which split only the far half
of each net's loads, upsized 29 drivers and split 3 nets, routed clean, and left ``rebuffer134`` at
291.5 ps and ``load_slew3408`` at 225.9 ps. With all loads moved behind the buffer where they lie
far from the driver, ``rebuffer134`` was cured and one edge of 230.1 ps was left. Setup stayed at
+45.6 ps and hold at +8.7 ps. Two rounds are therefore allowed.
