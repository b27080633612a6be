Release 1.2: 1200 MHz grade
===========================

The grade is release 1.1's function at 833 ps in release 1.1's footprint (specification, Release
1.2). Both levels are built from synthesis at 833 ps in ``build/g1200`` from the patched RTL of
release 1.1, with the grade's constraint sets, the window gates hung on the partition's tree in
the clock tree stage, and pockets at the notch pins before detailed routing. The 1.06 GHz builds
are untouched: their stamps did not change, and the rebuilt release 1.0 and 1.1 DEFs kept their
recorded checksums (c05f8535, 33b42405, bc3a8a34).

Release run
-----------

A clean clone of commit 3d6f821 with an empty build folder ran ``make signoff-1200``: both levels
from synthesis, both whole sign-off runs, the project's own checks on the grade's layouts and the
hand-off. It ended with 26 passed and 1 failed, the utilization check, which is release 1.1's open
item. The final DEFs equal those of the working build below (partition c64b966b, top 0e8a8f84),
and every figure of this record and of the README's grade column was the same in the clean run.
The clone has no lock folder beside it, so sign-off's lock check is not applicable there; CI runs
it on both grade configurations. Excerpts::

   SIGNOFF PASS dfu_part_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN dfu_top_1200 (not signed off): 27 passed; open: placement, macros; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS handoff sdc: dfu_top_func.sdc, 0 warnings, setup 24.8878 (project 24.8878), hold 11.4550 (project 11.4550), ...
   checks: 26 passed, 1 failed

The same run checked both records (``record``, within 2% of ``runs/signoff.csv``) and the
equivalence of the grade's placed partition netlist with the patched RTL (``g1200-part-equiv``).

Runs
----

=================  ========================================================================
Run                What and result
=================  ========================================================================
before-1200        release 1.1's layouts (part-eco-2, top-eco-2) timed at 833 ps with the
                   grade's constraints, each level and flat, wires extracted from the layouts
part-1200-1        first grade partition, budgets of the plan: SIGNOFF PASS, 28 passed,
                   setup +37.0 ps, hold +7.4 ps
top-1200-1         first grade top, SLVT allowed in repair: 27 passed, open on the two 'tool:'
                   rows (and the record, not yet written); setup +31.7, hold +2.6 ps; SLVT 24.7%
flat-1200-1        flat on those: setup +27.4, hold +8.0 ps; port budgets least margin 7.5 ps
                   (``win_*`` hold at ``u_part_sw``)
top-1200-t1        trial on part-1200-1's views, SLVT barred in the top's repair: the repair
                   swapped SLVT cells away (3.2%) and missed by 13.6 ps; not kept
top-1200-t2        trial, SLVT barred for the repair buffers only: +28.7 ps, 23.0%; kept
part-1200-2        spine outputs held to -40 ps: SIGNOFF PASS, 28 passed, setup +28.2 ps,
                   hold +8.4 ps
top-1200-2         LVT repair buffers, on part-1200-2's views: 27 passed, open on the two
                   'tool:' rows; setup +15.9, hold +7.7 ps; SLVT 24.7%
flat-1200-2        flat on part-1200-2 and top-1200-2: setup +1.2, hold +7.7 ps; port budgets
                   least margin 24.6 ps
top-1200-3         release 1.1's top pins put back after the floorplan (the pin placer had
                   moved all 182 with the grade's netlist): SIGNOFF OPEN, 27 passed, open
                   only on the two 'tool:' rows; setup +37.1, hold +1.5 ps; SLVT 22.6%
flat-1200-3        flat on part-1200-2 and top-1200-3: setup +27.0, hold +8.4 ps; port budgets
                   least margin 16.9 ps
=================  ========================================================================

The kept layouts are part-1200-2 and top-1200-3, with flat-1200-3.

The top's synthesis reads the partition's slow view, so part-1200-2's small change moved the
top's netlist (22,009 cells against 21,694 in top-1200-t2), and top-1200-2 came out with less
setup margin and more SLVT than the trial that chose its setting. top-1200-3 differs from
top-1200-2 only in its pins, and again came out differently: +37.1 ps, 22.6% SLVT.

Sign-off lines of the kept runs::

   SIGNOFF PASS dfu_part_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dfu_top_1200 (not signed off): 27 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat timing: worst setup 27.0 ps, worst hold 8.4 ps over 6 modes and corners (both levels signed off, extracted parasitics, propagated clocks)
   PASS port budgets: every port of 4 copies within its budget in 2 modes at 3 corners, least margin 16.9 ps
   PASS skew: at most 100 ps at every corner
   PASS slvt dfu_top: 22.6% of 25862 cells (LVT 5957, RVT 14059, SLVT 5846), limit 25%
   PASS slvt dfu_part: 10.8% of 9441 cells (LVT 1500, RVT 6922, SLVT 1019), limit 25%
   PASS pin places: 182 pins of build/g1200/top/6_final.def against 182 in flow/top/pin_places.tcl, 0 off their place
   FAIL utilization 34.3% of the core polygon, the specification's starting utilization is 52%
   PASS marker shapes: 0 markers (; ), 0 with foreign metal within 0.040 um, 0 at pins on the notch edges, 0 unread lines, 0 shapes in the notch

The top's two open checks are the 'tool:' rows of release 1.1, still true on the grade's layout
(158 placement overlaps and 10,698 macro overlaps against the partitions' bounding boxes); the
project's polygon check passes all 112,678 instances of the final top, fill included. The utilization miss is
release 1.1's open item. Both are in ``signoff/pending``. The records were written by the two
sign-off runs with ``--record``, which is why their record check reads as not applicable.

Paths by class
--------------

Worst setup slack at SS in func mode, in ps, before (release 1.1's layouts at 833 ps) and after
(the grade's layouts). Each level alone is timed by the project's path class report on its own
routed database; flat timing on the sign-off netlists and parasitics.

==============================  ===============  ===============  ===============
Class                           Partition        Top              Flat
==============================  ===============  ===============  ===============
Blur                            -75.5 / +34.1                     -75.5 / +37.5
Merge loop                      -63.1 / +44.3                     -63.1 / +49.7
Read-modify-write, other        -46.6 / +33.5                     -46.6 / +39.4
Normalization divider           -39.5 / +24.1                     -39.5 / +28.2
Register to window macro        met / +23.4                       met / +35.3
Partition egress                -43.7 / +68.7
Slicer divider                                   -70.6 / +32.3    -70.6 / +43.1
Slicer                                           -70.3 / +24.9    -70.3 / +31.7
Compositor                                       -52.6 / +51.4    -52.6 / +56.7
Input streams                                    -37.9 / +42.1    -48.6 / +27.0
Output stream                                    -8.2 / >60       -18.9 / >60
Bank read to register                            -5.8 / +54.2     -5.8 / +57.4
Scan ports in func mode                          met / +48.7      met / +32.2
==============================  ===============  ===============  ===============

The merge loop's capture clock now comes 7.5 ps before its launch (47.5 ps in release 1.1). The
input streams and the scan inputs start at the top's input ports. The registers behind those
ports are clocked 70 to 80 ps before the domain's mean arrival, from which the input delays count,
and flat timing, whose mean includes the partitions' later registers, gives them about 15 ps less
than the top alone. In top-1200-2 that left +1.2 ps flat at ``s_splat_tvalid``; the layout of
top-1200-3 keeps +27.0 ps there, with no change made for these paths. The top alone keeps
only +1.5 ps of hold at FF at the splat data inputs (``s_splat_tdata[36]``), whose minimum input
delay is 0; flat timing gives +8.4 ps.

At the window macros (part-1200-2, ``scripts/macro_paths.tcl``): read data to the merge and
forward registers +95.9 ps; setup into the macros +23.4 ps, +18.4 ps with the macros' own checks
10% longer; hold into the macros at FF +23.6 ps, +18.6 ps so derated. The macros' timing rests on
typical-only models with a 10% derate, so these margins are estimates.

Cells and Vt
------------

================================  ================  ================  ================
Figure                            Release 1.1       Grade, partition  Grade, top
================================  ================  ================  ================
Cells after synthesis             7,636 / 21,093    7,876             22,009
Cells in the final layout         9,229 / 25,151    9,441             25,862
LVT, RVT, SLVT (final)            partition 1,188,  1,500, 6,922,     5,957, 14,059,
                                  7,100, 941        1,019             5,846
SLVT share                        10.2% / 15.3%     10.8%             22.6%
Cell area                         1,292 / 3,937     1,316 um2         3,987 um2
================================  ================  ================  ================

Synthesis gives the top 16.1% SLVT, and the repair of the tree and route stages adds the rest. By
the flow's own count, SLVT repair buffers gave 24.8% (top-1200-1) and LVT ones 23.0% on the same
inputs (top-1200-t2). With LVT buffers the check gives 24.7% on top-1200-2 and 22.6% on the kept
top-1200-3: the share moves by two points between builds that differ only slightly.

Power and IR drop
-----------------

=================================  ===================  ===================
Figure                             Release 1.1          Grade
=================================  ===================  ===================
Partition power, workload at TT    14.58 mW (943 ps)    14.78 mW (833 ps)
Block power, workload at TT        105.95 mW            111.1 mW
Partition IR drop                  0.46%                0.39% VDD, 0.38% VSS
Top IR drop                        0.93% / 1.04%        0.86% VDD, 0.99% VSS
=================================  ===================  ===================

The partition's power goal of the grade (at most 20 mW) is met. The power rests on the macros'
Liberty, as in release 1.1.

Budget set and margins
----------------------

The grade's set (specification, Release 1.2, Budgets) was derived from flat timing of release 1.1
at 833 ps, and moved once from the grade's own flat timing (flat-1200-1), at the spine outputs'
minimum. The port slacks before and after are below.

===================  ==========  ==========  ==========  ==========================================
Ports                1.06 GHz    Grade       Before      Least margin after, setup | hold (copy)
===================  ==========  ==========  ==========  ==========================================
``pix_*``            500, -10    500, -10    +61         +71 (se) | +27 (nw)
``cell_ready``       500, -60    300, -60    -43.7 (a)   +154 (se) | +56 (nw)
``cell_*`` outputs   500, 0      560, 0      -11.7       +59 (nw) | +28 (se)
spine inputs         450, -30    450, -30    +159        +173 (se) | +17 (nw, ``scan_in``)
spine outputs        500, -20    500, -40    +7 hold     +208 (se) | +38 (ne, ``win_*``)
===================  ==========  ==========  ==========  ==========================================

Before gives the least margin on release 1.1's layouts at 833 ps, except (a), which
is the partition's own miss at its ``cell_ready`` input. Before the second move, flat-1200-1 kept
7.5 ps of hold at ``win_*`` of ``u_part_sw``, against a spread of the top's needs of 18 ps.

Fixes on the routed databases
-----------------------------

No setup or hold violation was left after routing at either level. The partition's route stage
repairs on extracted wires, routes the changes again and keeps a round only if it gains: on
part-1200-2 it found 5 hold misses and put in 155 hold buffers, with 41 cells resized. The top's
scripted ECO stage for slow edges on the routed database upsized 4 drivers, then 1, and left one
slow edge, as in release 1.1, which sign-off's electrical check passes.

Clock tree and skew
-------------------

The 16 window gates hang on the partition's tree two levels above the nearest leaf, beside their
macros. Flat skew across the main domain is 62.2 ps at SS, 52.6 ps at TT and 49.1 ps at FF over
9,994 registers (release 1.1: 57.2, 51.8 and 48.9 ps). The partitions' registers are clocked
later than the top's, and the earliest are the slicer divider's.

Notch pins
----------

The route stage cut 50 pockets on M4 and 42 on M5 (52 and 44 obstructions) before detailed
routing. The router's final report is empty, against 184 markers in release 1.1, and the GDS has
no shape in the notch on any layer. The partition's abstract equals release 1.1's byte for byte,
so the top reads the same pins and obstructions.

Pictures
--------

.. image:: g1200_part.png

.. image:: g1200_top.png

The partition (0.25 um a pixel) and the top (0.5 um a pixel) as routed, drawn by
``make g1200-pictures``.

Not checked or weak
-------------------

* The registers behind the top's input ports are clocked 70 to 80 ps before the mean arrival. The
  kept top keeps +27.0 ps flat there, but top-1200-2 kept +1.2 ps, and no tree change was made.
* The top alone keeps +1.5 ps of hold at FF at the splat data inputs.
* The top's SLVT share moves by two points between builds (22.6% kept, 24.7% in top-1200-2).
* Sign-off's DRC ran on sampled windows (36 of 144 in the partition, 116 of 576 at the top).
* Timing and power through the macros are estimates on typical-only models.
