Top placement at the real clock
===============================

The top was synthesized with the partition's slow timing view and placed on the floorplan of the
top floorplan record, at 943 ps, SS, with 5% OCV, 30 ps of setup uncertainty and ideal clocks.
Synthesis gave 20,750 cells and 12 macros, 4,585 of the cells registers, with 3,131 um2 of cell
area, and estimated 1 ps of slack.

The first placement ended at -36.1 ps, every miss in the slicer. Timing-driven global placement
and ``repair_design`` alone do not size the long adder trees there. We added ``repair_timing``
after legalization, followed by a second legalization, which resized 11,927 cells, most of them to
another threshold voltage. SLVT stays at 13.3% of the cells, under the 25% that the requirements
allow.

======================  ===============  ===============
Figure                  top-place-1      top-place-2
======================  ===============  ===============
Timing repair           none             after legalizing
Worst setup slack       -36.1 ps         +32.9 ps
Total negative slack    -280.6 ps        0
Worst hold slack        -20.1 ps         -20.1 ps
Overflow                0.096            0.096
Cells (taps aside)      22,078           22,053
Utilization of rows     60.0%            60.0%
======================  ===============  ===============

Long paths
----------

All of the worst paths lie in ``dfu_slicer`` and its divider, and each has 22 to 26 cells between
its registers, above the 20 to 25 levels that the RTL is written for. From
``3_place_long_paths.txt`` of top-place-2 (slack in ps, cells between the registers)::

   32.9  25  u_back.u_slicer  u_back.u_slicer.blend_x[50] -> u_back.u_slicer.blend_y[87]
   33.6  23  u_back.u_slicer  u_back.u_slicer.blend_y[154] -> u_back.u_slicer.blend_z[101]
   42.0  23  u_back.u_slicer  u_back.u_slicer.blend_x_weight_y[1] -> u_back.u_slicer.blend_y[108]

and before the repair (top-place-1)::

   -36.1  26  u_back.u_slicer          u_back.u_slicer.blend_y[22] -> u_back.u_slicer.blend_z[51]
   -24.8  15  u_back.u_slicer.u_divider u_back.u_slicer.u_divider.divisor[79] -> u_back.u_slicer.u_divider.remainder[382]
   -21.3  23  u_back.u_slicer          u_back.u_slicer.blend_x_weight_y[1] -> u_back.u_slicer.blend_y[105]

The worst path after repair runs through four full adders and seven majority gates of the row
blend, ``Y = X(r0) * (64 - fy) + X(r1) * fy``. The margin of 33 ps is
thin for the clock tree and routing still to come, so these blend stages are the first to split if
the routed slack falls short.

The hold misses are the splat inputs into ``u_splat_in.pixel_data``, which arrive 1.4 ps after
the clock edge with a minimum input delay of 0. They are left to hold repair after the clock tree.

Checks
------

Both modes read their constraints without a warning. No endpoint is untimed in both modes, every
supply pin is on its net, both nets pass ``check_power_grid``, the twelve macros are fixed, and
the overlap, channel and pin checks pass. The early sign-off run on this placement, with a
configuration that names the partition's three timing views, ended PARTIAL with lock, placement
(taps), constrained, exceptions and sdc passed.

Not checked here: clock tree and skew, routing, hold after the tree, the fast corner, IR drop,
equivalence of the placed netlist, and scan, whose chains are not stitched at the top. The
partition's timing view is that of its placed layout, so the boundary paths are estimates.
