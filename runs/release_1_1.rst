Release 1.1
===========

Release 1.1 as built now carries the zero frame size mend; the next section records it. The
sections after it record the release as first built (commit 7d1ef8b), whose figures the mend
moves only where the next section says.

Zero frame size mend
--------------------

Release 1.1 as first built stopped both streams on a ``FRAME`` width or height of 0 until a main
reset (runs/release_1_7.rst, Zero frame sizes and shift mode, for the cause). Release 1.1's RTL
stack is now ``shift_checks``, ``window_clock_gates`` and ``zero_size``; release 1.2 keeps the
first two, as it was released. The layout is a second ECO, ``make eco-part-zero``
(``flow/part/eco_zero.tcl``), on the clock gate ECO's routed partition (33b42405), with every cell
of that database locked (specification, Release 1.1, Zero frame size mend).

From the stage's log (build/eco/part/zero/zero.log) of the final build::

   width bit 6: 3 logic loads of _01307_ moved to eco_zero_width.qn_6
   height bit 0: 1 logic loads of _01212_ moved to eco_zero_height.qn_0
   added 22 cells, moved 34 loads
   global route, corner slow       -79.77 ps setup (estimate), 30.16 ps hold
   detailed route, before repair   -42.309 ps setup at g_slice[1].u_window.clear_pending[7], 9 endpoints
   repair, setup alone             60 cells inserted, 14 sized, none of them earlier cells
   final, slow corner              +34.49 ps setup, +28.86 ps hold
   final, fast corner              +240.17 ps setup, +11.71 ps hold
   router markers: 184

The gates lengthen the paths from the size registers through the record order (the frame's last
column and row, the frame base) to the window's clear requests, which end at
``g_slice[1].u_window.clear_pending[7]`` (-42.3 ps before repair). After repair the worst of them,
from ``u_ingress.in_width[8]`` through "not all zero" (AND4, NAND3, AND2) and 21 further cells,
keeps +48.8 ps at SS on the flow's extraction, and the partition's worst path is elsewhere, as
before. Against the clock gate ECO's DEF the mended DEF has 82 cells more (22 gates, 31 buffers
and 29 HB1 cells that the repair placed as buffers), 0 removed, 0 moved and none of the earlier
cells resized (a comparison of the two DEFs' components by a throw-away script, not kept). The
picture (``make eco-zero-picture``) shows the gates yellow beside the settings registers near the
partition's left edge and the repair's cells cyan.

.. image:: eco_zero_part.png

The first build of the mend (commit ac1cfb4, runs part-eco-3, top-eco-3, flat-13) asked the
repair for the project's 6 ps hold margin, as the clock gate ECO does. It then also padded the 167
endpoints that its log named as meeting hold too narrowly, anywhere in the partition (the first,
``u_normalize.remainder[51]/SI``, on no changed net), with 124 delay cells: 206 cells in all. Since
the gates only add delay on the paths that they join, the final build asks the repair for setup
alone (a hold margin just under zero, ``flow/part/eco_zero_settings.tcl``) and sign-off judges
hold. Both builds passed the same checks; the first gave +37.4 ps setup and +11.4 ps hold at
sign-off, 491 cells added and 1,946 nets rerouted against release 1.0, DEF 9c252f33.

The release run took a clean clone of commit 1124e08 (with the lock beside it, so sign-off's lock
check ran) and ran ``make signoff``: release 1.0's databases, both ECOs, the modes tests, both
equivalence runs, the whole sign-off runs of both ECO configurations (part-eco-4, top-eco-4), the
project's checks (flat-14) and the hand-off. Later commits change only records and documents.

=====================  ==========================================================================
Run                    Result
=====================  ==========================================================================
part-eco-4             SIGNOFF OPEN, 29 passed; open: goals (die area 13,056 um2, at most 8,800);
                       power 14.58 mW against at most 30; frozen passed (367 cells added, 8
                       removed, 0 moved, 0 resized, 2,028 nets rerouted, all against release 1.0)
top-eco-4              SIGNOFF OPEN, 26 passed; open: placement and macros ('tool:' rows),
                       levels (the partition's run is open), goals (die area 57,485 um2)
flat-14                PASS, worst setup +40.6 ps, worst hold +8.5 ps over 6 modes and corners
make signoff           31 passed, 1 failed: check-utilization (34.2% against 52%, an open item)
=====================  ==========================================================================

Excerpts::

   === eco-modes passed in 52 s
   eco zero_width: MODES PASS
   eco zero_height: MODES PASS
   eco shift: MODES PASS
   MODES FAIL zero_width: s_depth_tready stalled for 40001 cycles after 0 beats at 37999.553 ns
   eco_without_zero_size zero_width: caught
   .../rtl/part/dfu_part_schedule.sv:173: 7 completed frames waiting for the blur
   eco_without_zero_size zero_height: caught
   .../rtl/part/dfu_part_rmw.sv:211: slice 3: contribution to cell 000 matched cell 000 (live 1)
   eco_without_shift_checks shift: caught
   === eco-part-equiv passed in 273 s
   === eco-zero-equiv-fails passed in 15 s (a difference at u_slice0_ram0.u_macro.ren_in)
   eco-zero-equiv-fails: caught
   SIGNOFF OPEN dfu_part_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN dfu_top_eco (not signed off): 26 passed; open: placement, macros, levels, goals; not applicable: frozen, antenna, rebuilt, faults
   PASS flat timing: worst setup 40.6 ps, worst hold 8.5 ps over 6 modes and corners (both levels signed off, extracted parasitics, propagated clocks)
   PASS port budgets: every port of 4 copies within its budget in 2 modes at 3 corners, least margin 3.5 ps
   func_SS  9994 registers  spread 57.2 ps
   PASS slvt dfu_top: 15.3% of 25151 cells (LVT 5019, RVT 16273, SLVT 3859), limit 25%
   PASS slvt dfu_part: 10.6% of 9311 cells (LVT 1192, RVT 7134, SLVT 985), limit 25%
   FAIL utilization 34.2% of the core polygon, the specification's starting utilization is 52%
   PASS marker shapes: 184 markers (92 Lef58SpacingEndOfLine, 92 Short; M4 100, M5 84), 0 with foreign metal within 0.040 um
   RESET PASS
   SCAN PASS
   checks: 31 passed, 1 failed

Figures of the two sign-off runs: partition setup +42.0 ps and hold +9.1 ps (+42.0 and +9.2
before the mend), power 14.58 mW, IR drop 0.46%, coverage 96.1% of lines and 96.2% of branches,
mutants 93.3% and 90%; top (block) power 105.95 mW, setup +44.8 ps, hold +8.4 ps, IR drop 1.04% at
worst, coverage 98.3% and 97.7%, mutants 96.7% and 85%. The least port budget margin, 3.5 ps (3.6
before), is one of the two that the check's table rounds to +4: ``u_part_nw``'s record outputs'
setup at SS and ``u_part_sw``'s scan outputs' hold. The coverage fell from release 1.1's first
build (100% of lines at both levels) with the shift-mode checks, whose lines the locked bench never
reaches, since it never raises ``scan_en``. The partition's abstract is release 1.0's byte for
byte, and the final DEFs are release 1.0's partition (c05f8535) and top (bc3a8a34), the clock gate
ECO's partition (33b42405) and the mended partition (996b4f4b), the same as in the working build.

First build
-----------

The release run took a clean clone of commit 7d1ef8b with an empty build folder and ran
``make signoff``: release 1.0's databases from the checkout, the clock gate ECO on the routed
partition, the whole sign-off runs of both ECO configurations (part-eco-2, top-eco-2), and the
project's own checks on the ECO layouts (flat-12) and the hand-off. The clone has no lock folder
beside it, so sign-off's lock check is not applicable there; CI runs it on every landing.

=====================  ==========================================================================
Run                    Result
=====================  ==========================================================================
part-eco-2             SIGNOFF OPEN, 28 passed; open: goals (die area 13,056 um2, at most 8,800);
                       the power goal (at most 30 mW) met at 14.58 mW; frozen passed
top-eco-2              SIGNOFF OPEN, 25 passed; open: placement and macros ('tool:' rows),
                       levels (the partition's run is open), goals (die area 57,485 um2)
flat-12                PASS, worst setup +40.6 ps, worst hold +8.5 ps over 6 modes and corners
make signoff           28 passed, 1 failed: check-utilization (34.1% against 52%, an open item)
=====================  ==========================================================================

Excerpts::

   SIGNOFF OPEN dfu_part_eco (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN dfu_top_eco (not signed off): 25 passed; open: placement, macros, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS flat timing: worst setup 40.6 ps, worst hold 8.5 ps over 6 modes and corners (both levels signed off, extracted parasitics, propagated clocks)
   PASS port budgets: every port of 4 copies within its budget in 2 modes at 3 corners, least margin 3.6 ps
   func_SS  9994 registers  spread 57.2 ps
   PASS skew: at most 100 ps at every corner
   PASS slvt dfu_part: 10.2% of 9229 cells (LVT 1188, RVT 7100, SLVT 941), limit 25%
   FAIL utilization 34.1% of the core polygon, the specification's starting utilization is 52%
   PASS marker shapes: 184 markers (92 Lef58SpacingEndOfLine, 92 Short; M4 100, M5 84), 0 with foreign metal within 0.040 um
   115392 instances checked against 4 outlines: PASS
   RESET PASS
   SCAN PASS
   PASS handoff sdc: dfu_part_func.sdc, 0 warnings, setup 34.4555 (project 34.4555), hold 29.0002 (project 29.0002), ...
   PASS handoff sdc: dfu_top_func.sdc, 0 warnings, setup 39.4076 (project 39.4076), hold 27.7062 (project 27.7062), ...
   checks: 28 passed, 1 failed

The equivalence step (eco-part-equiv) proved the patched RTL equal to the ECO's routed netlist,
with ``scan_en`` held at 0. Figures of the two sign-off runs: partition power 14.58 mW, setup +42.0 ps, hold +9.2 ps, IR drop
0.46%, mutants 93.3% and 90% (survivor 8 is the gate's inverted clock, verification plan, Release
1.1), coverage 100% of lines and 99.2% of branches; top (block) power 105.95 mW, setup +44.8 ps,
hold +8.4 ps, IR drop 0.93% on VDD and 1.04% on VSS, mutants 96.7% and 85%. The frozen check gave
285 cells added, 8 removed, 0 moved and 1,178 nets rerouted.

Comparison with the working build
---------------------------------

After the 1200 MHz grade was added, a clean clone of commit 346bdc0 ran ``make signoff`` again on
another machine of the same kind: 28 passed and 1 failed (check-utilization), both sign-off runs
as above, flat timing +40.6 ps and +8.5 ps, port budgets least margin 3.6 ps, and the same three
final DEF checksums.

The final DEFs equal those of the working build: release 1.0's partition (c05f8535) and top
(bc3a8a34), as recorded for release 1.0, and the ECO's partition (33b42405). Every figure of the
README's table was compared with this run.

Two earlier clean runs did not count:

* commit b17674e ended with 27 passed and 2 failed: check-utilization (the open item) and the
  four-state reset check on the patched RTL, which could not read the macro models from the
  patched copy's root. Commit a68a3d0 copies them there. Its layouts and figures equal this run's.
* commit a68a3d0 added a bench monitor on the macros' gated clocks, as a patch to a copy of the
  testbench, and both ECO sign-off runs failed sign-off's design check on it ("the bench reaches
  inside the design"). Commit 7d1ef8b takes it out again.
