Release 1.0
===========

The release run took a clean clone of commit f28e394 with an empty build folder and ran
``make signoff`` (both levels from the checkout to GDS, both whole sign-off runs, the project's
own checks and the hand-off), then ``signoff run --release`` on each level. It took about 28 minutes
for ``make signoff`` on six threads a layout step, and 25 more for the two release runs.

=====================  ==========================================================================
Run                    Result
=====================  ==========================================================================
part-signoff-6         SIGNOFF OPEN, 28 passed; open: goals (die area 13,056 um2, at most 8,800)
top-signoff-9          SIGNOFF OPEN, 26 passed; open: placement and macros ('tool:' rows),
                       levels (the partition's run is open), goals (die area 57,485 um2, at most
                       40,000)
flat-10                PASS, worst setup +40.6 ps, worst hold +8.5 ps over 6 modes and corners
make signoff           22 passed, 1 failed: check-utilization (33.9% against 52%, an open item)
part-release-1         SIGNOFF FAIL, 28 passed; failed: goals
top-release-1          SIGNOFF FAIL, 26 passed; failed: placement, macros, levels, goals
=====================  ==========================================================================

The release bars allow nothing open, so each open item of the normal runs fails there. Neither
level is signed off: the partition on its die-area goal alone, the top on its die-area goal, on
the partition's run and on the two 'tool:' rows, whose checks compare the partitions' bounding
boxes (134 and 11,735 overlaps in this run, all of banks and cells in the notches). The project's
own polygon check passes on all 115,392 instances. The release goes on from these routed
databases.

Excerpts::

   SIGNOFF OPEN dfu_part (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN dfu_top (not signed off): 26 passed; open: placement, macros, levels, goals; not applicable: frozen, antenna, rebuilt, faults
   PASS flat timing: worst setup 40.6 ps, worst hold 8.5 ps over 6 modes and corners (both levels signed off, extracted parasitics, propagated clocks)
   PASS port budgets: every port of 4 copies within its budget in 2 modes at 3 corners, least margin 2.3 ps
   PASS skew: at most 100 ps at every corner
   PASS slvt dfu_top: 15.3% of 25151 cells (LVT 5019, RVT 16273, SLVT 3859), limit 25%
   PASS slvt dfu_part: 10.5% of 8952 cells (LVT 1172, RVT 6840, SLVT 940), limit 25%
   FAIL utilization 33.9% of the core polygon, the specification's starting utilization is 52%
   115392 instances checked against 4 outlines: PASS
   PASS handoff sdc: dfu_top_func.sdc, 0 warnings, setup 39.4076 (project 39.4076), hold 27.7062 (project 27.7062), ...
   checks: 22 passed, 1 failed
   SIGNOFF FAIL dfu_part (not signed off): 28 passed; failed: goals
   SIGNOFF FAIL dfu_top (not signed off): 26 passed; failed: placement, macros, levels, goals

Comparison with the README
--------------------------

Every figure of the README's table was compared with this run: sign-off verdicts and check counts,
setup and hold of both levels and flat, port budget margin, skew at the three corners, die areas,
utilization, channels, SLVT shares, IR drop (0.45% VDD and 0.49% VSS in the partition, 1.78% and
1.85% in the top), synthesis cell counts, coverage and mutants, scan shift, reset checks and the
hand-off SDC checks. All equal the figures of part-signoff-5, top-signoff-8 and flat-9 in the
working build, apart from the top's record check, which failed in top-signoff-8 before its moved
figures were recorded and passes here. The final DEF of each level has the same checksum in both
builds (partition c05f8535, top bc3a8a34). The GDS files differ in their bytes, as the merge writes
the time into them; that was not compared further.

Commits after f28e394 change only the documents and records.
