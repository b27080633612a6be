Release 1.1
===========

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
