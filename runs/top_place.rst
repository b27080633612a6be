Top placement at the real clock
===============================

The top was synthesized with the partition's slow timing view and placed on the floorplan of the
top floorplan record, at 943 ps, SS, with 5% OCV, 30 ps of setup uncertainty and ideal clocks.
Synthesis gave 20,750 cells and 12 macros, 4,585 of the cells registers, with 3,131 um2 of cell
area, and estimated 1 ps of slack.

Placed with timing-driven global placement and ``repair_design`` alone (top-place-1, the same
floorplan with the repair step left out), the top ends at -38.4 ps, every miss in the slicer,
whose long adder chains these steps do not size. The flow therefore runs ``repair_timing`` after
legalization, followed by a second legalization (top-place-2). The repair resized 13,629
cells, 11,738 of them to another threshold voltage, and SLVT ended at 16.2% of the cells, under
the 25% that the requirements allow.

======================  ===============  ================
Figure                  top-place-1      top-place-2
======================  ===============  ================
Timing repair           none             after legalizing
Worst setup slack       -38.4 ps         +43.5 ps
Total negative slack    -87.6 ps         0
Worst hold slack        -20.5 ps         -20.5 ps
Overflow                0.096            0.096
Cells (taps aside)      22,066           22,083
Utilization of rows     59.9%            60.1%
======================  ===============  ================

Long paths
----------

All of the worst paths lie in ``dfu_slicer`` and its divider. Before the repair (top-place-1;
slack in ps, cells between the registers)::

   -38.4  21  u_back.u_slicer  u_back.u_slicer.corner_weight_x[0] -> u_back.u_slicer.blend_x[143]
   -34.1  21  u_back.u_slicer  u_back.u_slicer.corner_weight_x[0] -> u_back.u_slicer.blend_x[142]
   -10.1  17  u_back.u_slicer  u_back.u_slicer.corner_weight_x[0] -> u_back.u_slicer.blend_x[139]

and after it (top-place-2, ``3_place_long_paths.txt``)::

   43.5  16  u_back.u_slicer.u_divider  u_back.u_slicer.u_divider.divisor[78] -> u_back.u_slicer.u_divider.remainder[329]
   50.5  17  u_back.u_slicer.u_divider  u_back.u_slicer.u_divider.tail[148] -> u_back.u_slicer.u_divider.out_color[20]
   52.3  24  u_back.u_slicer            u_back.u_slicer.blend_x_weight_y[1] -> u_back.u_slicer.blend_y[175]

The worst path after repair is a ripple of nine full-adder carries in one subtract stage of the
divider (``FAx1`` from ``_39233_`` to ``_39289_``, about 490 ps of its 840). The column blend before
the repair, ``X = w(c0) * (64 - fx) + w(c1) * fx``, took 21 cells. Both are within the 20 to 25
levels that the RTL is written for, and the margin of 44 ps is thin for the clock tree and routing
still to come, so these two stages are the first to split if the routed slack falls short.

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
