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
make signoff           RESULT
=====================  ==========================================================================

Excerpts::

EXCERPTS

Comparison with the working build
---------------------------------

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
