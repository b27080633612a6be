Release 1.7: full-mask revision
===============================

Release 1.7 builds release 1.6's function (the opacity floor, ``STATUS`` bit 6, ``ID`` 0x44465504)
from synthesis at 750 ps at both levels in ``build/b17``, with every flop on a scan chain but the
spare flops, both levels' spares whole, and the top's spare reach and stream input margins worked
at their cause. The plan is the specification's section "Release 1.7: full-mask revision"; its
review is in the design review, "Release 1.7". The figures come from the working build of the flow
of commit dc831b4 and its sign-off runs part-1333-rev4-1 and top-1333-rev4-2 (on layout top-rev4-12), and the flat
run flat-1333-rev4-1, unless a line says otherwise. The release as built now, with the zero size
mend in its partition, is the next section's (part-1333-rev4-2, top-1333-rev4-3,
flat-1333-rev4-2); the sections after it record the first build.

Zero frame sizes and shift mode
-------------------------------

Two faults of the RTL, both in every release from 1.0. A frame width or height of 0 stopped both
streams until a main reset: the partition's record order took ``ceil(0 / 64) = 0`` and raised it
to one cell, while the top's splat counters, compositor and depth unit count 0 as 4096 pixels
(64 cells), so the compositor waited for columns that never came. And ``scan_en``, the test enable
of the read-modify-write pipeline's clock gates, let ``contribution_cell`` and ``merge_cell`` load
on edges on which their valid bits say they hold, so ``a_hit_live`` fired in shift mode.

* ``eco/zero_size.patch`` (release 1.7 only): the partition counts a zero width or height as 64
  cells, as the top does.
* ``eco/shift_checks.patch`` and ``eco/shift_checks_streams.patch`` (every release from 1.1): the
  design's functional assertions stay off while ``scan_en`` is high and until the next main reset of the
  minimum length. Synthesis of releases 1.1, 1.3 and 1.5 (both levels, the top with the partition
  boxed), of release 1.6's partition and of release 1.7's top gave the same netlists byte for byte
  with and without them, so no earlier layout changes.
* ``tests/modes/dfu_modes_tb.sv``: ``zero_width``, ``zero_height`` and ``shift`` (verification
  plan). Release 1.7's RTL without the zero size patch fails ``zero_width`` on ``s_depth_tready``
  held low for 40,001 cycles after 0 beats and ``zero_height`` on ``a_frame_count`` ("7 completed
  frames waiting for the blur"); without the shift patches, ``shift`` fails on ``a_hit_live``
  ("slice 3: contribution to cell 000 matched cell 000 (live 1)").

The first layout with the mend was a new run of both levels (top-rev4-13). The partition came out
with +21.0 ps setup and +9.2 ps hold in the flow, but the top, whose flow reads the partition's
timing views, ended at -37.9 ps setup and -4.7 ps hold with 130.9 ps of skew at SS (72.2 ps in
top-rev4-12); the top's flow moves far on small changes of its inputs. Since the patch changes
logic inside the partition alone and leaves its abstract as it was, the top keeps release 1.7's
layout instead: it is built against the partition without the patch in ``build/b17/base``, which
gives release 1.7's partition DEF again (c09b1326) and so the top's (b6a725c9), and the top's GDS,
sign-off run, flat timing and port budgets take the mended partition, whose abstract must equal
the base's byte for byte.

==================  ===========================================================================
Run                 Result
==================  ===========================================================================
part-1333-rev4-2    the mended partition from synthesis: SIGNOFF PASS, 29 passed; setup +32.7 ps,
                    hold +9.1 ps; 15.05 mW; IR 0.35%; SLVT 14.3%; DEF 09f900dc
top-1333-rev4-3     release 1.7's top layout (b6a725c9) with the mended partition: SIGNOFF OPEN,
                    28 passed, open on the two 'tool:' rows only (146 and 16,456 box overlaps);
                    setup +8.0 ps, hold +2.8 ps; 116.94 mW; IR 1.08%; SLVT 22.1%
flat-1333-rev4-2    setup +1.6 ps, hold +2.8 ps in both modes at SS, TT and FF; port budgets least
                    margin 14.3 ps (release 1.6: 7); skew 94.0 ps at SS
==================  ===========================================================================

From the reports of that run::

    SIGNOFF PASS dfu_part_1333_rev4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN dfu_top_1333_rev4 (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults
    PASS flat timing: worst setup 1.6 ps, worst hold 2.8 ps over 6 modes and corners (both levels signed off, extracted parasitics, propagated clocks)
    PASS port budgets: every port of 4 copies within its budget in 2 modes at 3 corners, least margin 14.3 ps
    b17_without_zero_size zero_width: caught
    b17_without_zero_size zero_height: caught
    b17_without_shift_checks shift: caught

All from a clean clone of commit b2704aa, ``make signoff-1.7``: 31 passed, 3 failed, the three
open items below (the revision field's opposite ties 3.1 to 9.1 um from their ties, the stream
margins, the utilization at 35.2%). The stream inputs at flat setup: splat data +23.7 ps, depth
data +44.9 ps (closed), splat ready +1.6 ps and depth ready +5.5 ps (15 asked); top-alone hold at
FF: splat data +5.2 ps (10 asked). Skew across the main domain grew to 94.0 ps at SS (75.5 at TT,
66.1 at FF; limit 100): the latest register is now a window clear register in ``u_part_ne``
(``g_slice[1].u_window.clear_word[3]``) at 424.9 ps, 21.8 ps later than the latest in
top-1333-rev4-2, and the earliest stays the depth port register at 330.9 ps. The hand-off's change note in that run predates the lines on
the zero size count and the shift-mode assertions that ``scripts/release_note.py`` writes now.

A clean clone of commit 93df370, before the mend, rebuilt release 1.7's DEFs with their recorded
checksums (partition c09b1326, top b6a725c9), flat +0.6 ps and +2.8 ps; its sign-off runs failed
only on the lock, whose reference model README had changed since, and on the 'tool:' rows.

The bounds at the ports in the interface specification (``STATUS`` bits 0 to 5, ``reg_ack``, the
output latency, ``s_splat_tready`` after a main reset) were measured on release 1.7's RTL with a
bench that is not kept, over 2,400 status trials, about 17,000 register accesses, 1.3 million
output beats and 1,259 main resets, and read off the RTL as pipeline and synchronizer depths.

What changed and why
--------------------

* RTL: release 1.5's patches, release 1.6's floor and depth release assertion patches, and
  ``eco/revision_4.patch`` (``ID`` 0x44465504). The floor is synthesized logic of the partition;
  no spare serves the function.
* Testbench: release 1.6's patched bench with ``eco/revision_4_tb.patch`` (the ``ID`` it
  expects). Every test and case of release 1.6 stays.
* Partition: release 1.5's flow, unchanged. Its abstract is byte for byte release 1.5's.
* Top: the stream port registers on a clock branch of their own, the ready registers moved to a
  later leaf of the tree, the spare centres refined for reach, the Vt step keeping 10 ps of hold
  and recovering SLVT to a 22% cap, and the top synthesized with a 5% derate in its layout
  estimate (below).

The attempts at the top
-----------------------

==================  ============================================  ====================================
Run                 What was tried                                Result
==================  ============================================  ====================================
part-1333-rev4-1    the partition from synthesis with the floor,  SIGNOFF PASS, 28 checks: +19.4 ps
                    release 1.5's flow                            setup, +9.3 ps hold, 15.05 mW
top-rev4-1          hold margin 15 ps, the port registers 40 ps   tree stage +12.1 ps with 1,019 hold
                    ahead on one leaf, the ready registers on a   buffers (release 1.5: about 370);
                    branch of their own at the mean               final -42.4 ps on the slicer
                                                                  divider, SLVT 26.5%
top-rev4-2          review fixes: hold margin 10 ps, lead 28 ps   final -35.1 ps (the divider, launch
                    by a stem trim, two leaves, the ready         late and capture early by 26 to
                    registers on the tree                         33 ps after routing), SLVT 25.7%
top-rev4-3          setup repair on the extracted wires of the    the repair found no change worth
                    routed top, SLVT barred                       its cost: -34.9 ps; taken out
top-rev4-4          the tree builder's skew bound 20 ps           tree skew 9.7 ps, but -94 ps at the
                                                                  tree stage and -44.6 ps at the end;
                                                                  taken out
flow15-1            release 1.5's own top flow on this            -182 ps after the global-route
                    release's netlist                             repair: the netlist, not the
                                                                  release's changes, lost the margin
top-rev4-5          the top synthesized with a 5% derate in its   tree stage +2.2 ps; a 111 um wire on
                    layout estimate                               rebuffered inverters at -187 ps,
                                                                  mended by the ECO step (-31.7), Vt
                                                                  +0.6 ps at 22.1% SLVT; sign-off
                                                                  setup +4.1, hold +2.8 ps
                                                                  (top-1333-rev4-1), but flat
                                                                  setup -7.8 ps at the ready
                                                                  registers and five port registers
                                                                  39.4 ps off the mean (37.5 allowed)
top-rev4-6          lead 50 ps listed to sign-off, a delay cell   the scan inputs' functional paths
                    (+30 ps) on each ready register's clock,      into the first registers of the
                    13 ps of extra hold asked at the data         chains padded to -235 ps; taken out
top-rev4-7          lead 28 ps listed, the ready registers on a   -22.8 ps after the Vt step: moving
                    later leaf at the tree stage, 11 ps of        them at the tree stage changed the
                    extra hold asked at the data                  layout's course; taken out
top-rev4-8          run 5's layout again, and the ready           the same layout as run 5 up to the
to -11              registers moved on the routed top, after      Vt step; lags of +18 ps took the
                    the Vt step, to a later leaf of the           look-ahead paths' hold to -2.6 and
                    ungated tree, only their clock nets routed    -6.6 ps, a hold repair there cost
                    again                                         43 ps of setup
top-rev4-12         each leaf within reach tried on placement     kept: sign-off setup +8.0 ps, hold
(kept)              estimates: the splat ready register about     +2.8 ps; flat +0.6 / +2.8 ps
                    11 ps later, the depth one about 3 ps
==================  ============================================  ====================================

The partition closed at its first layout. At the top, the netlist that synthesis gives this
release's RTL with this release's partition views lost 35 to 80 ps against synthesis's estimate on
the slicer once routed, with release 1.5's flow as well as the release's own (flow15-1), so the
top is synthesized with a 5% derate in its estimate, and the ECO step's upsizing and splitting of
weak drivers on long routed wires and the Vt step close it. Runs 1 to 11 are in the history of
commits 0820f64 to dc831b4; their settings were taken out as the table says.

The stream inputs
-----------------

The port registers (56: data, valid, user and last of both streams) are clocked from a branch of
nine delay stages, a stem driver and two leaves, tapped off the trunk below the clock pin: 28.0 ps
before the mean of the other registers at SS and 13.4 ps at FF on the tree stage's estimate. The
ready registers stay on the tree, moved on the routed top to a later leaf (the splat one to about
416 ps at SS, the depth one to about 415 ps). Flat setup at SS and the top's own hold at FF, from
``make b17-stream-margins`` on sign-off's netlists and parasitics:

=====================  =============  =============  ==================  ==================
Inputs                 Flat setup,    Release 1.5    Top-alone hold,     Release 1.5
                       SS                            FF
=====================  =============  =============  ==================  ==================
splat data             +22.7 ps       +7.3           +5.2 ps             +8.8
splat control          +0.6 ps        +20.9          +12.2 ps            +9.8
depth data             +43.9 ps       +25.0          +13.3 ps            +17.7
depth control          +4.5 ps        +18.4          +22.7 ps            +8.5
=====================  =============  =============  ==================  ==================

Clock arrivals, flat at SS: the mean 379.9 ps, the reference pin
(``u_frame_queue.g_entry[3].value[13]``) late at 411.4 ps, the data port registers early at 315.6
and 316.9 ps, the ready registers early at 351.1 and 350.5 ps. Top alone at FF: the mean 206.7 ps,
the reference (``u_back.u_rgb.g_entry[15].value[23]``) early at 190.8 ps, the data port registers
late at 196.6 and 200.8 ps, the splat ready register late at 230.7 ps.

Both margins of the data inputs cannot be met together by the branch. Their window, the setup at
SS plus 2.35 times the hold at FF (what a hold buffer costs at SS for what it buys at FF), is
about 34 ps at the 28 ps lead, where 15 ps and 10 ps need 38.5. Each ps of lead adds only 0.3 ps to
the window (0.55 ps at FF against the 2.35 that the buffers would cost), and a 50 ps lead padded
the scan inputs' functional paths into the first registers of the chains to -235 ps (top-rev4-6).
The ready registers' inputs pass five to eight cells of look-ahead logic; the lag that their
setup needs takes the hold of their look-ahead paths from the frame queue and from
``u_depth.settle`` below 0 (top-rev4-8 to 11). The kept layout takes the data inputs' flat setup
from +7.3 to +22.7 ps and the depth data to +43.9, and leaves the splat data's hold at +5.2 ps and
the ready registers' flat setup at +0.6 and +4.5 ps: open, with every locked limit met (pending,
top_1333_rev4_stream_margins). The check refused release 1.5's layouts (flat setup +7.3 ps, hold
+8.5 ps) in the working build (``make b17-stream-margins-fails``).

Scan chains
-----------

``make b17-scan-check`` on the final netlists:

=========  ==============================  ===========================================
Level      Chains                          Off the chains
=========  ==============================  ===========================================
Partition  4 of 343 flops (1,372)           the 10 spare flops; 24 clock gates
Top        2,521, 2,540, 2,526 and 2,551    the 29 spare flops; 33 clock gates
           on ``clk`` (10,138 with the
           partitions' chains), 75 on
           ``reg_clk``
=========  ==============================  ===========================================

``u_normalize.floor_zero`` and ``u_reg_file.backpressure`` are on chains. The netlists with one flop
taken off (``u_ingress.in_rgb[18]`` in the partition, ``u_decode.decode_slice[0]`` at the top) fail
the check with that flop named. The shift simulation passes through every chain of both levels,
and a cut chain is caught.

Spares
------

``make b17-check-spares``: the partition PASS (10 clusters, reach 23.8 um from
``u_ingress.in_width[5]`` to c08, limit 30); the top's clusters PASS (29 clusters of 16, all LVT,
tied and open, off the straps, flops on the tree) with a reach of 25.0 um from
``u_back.u_slicer.u_divider.zero[4]`` to c07 (release 1.5: 45.961 um), after the refinement moved
three centres (to the divider's tail at 70.2, 71.1 and 167.7, 71.1, and beside the east-west
channel at 144.2, 122.2). The top's check fails on the revision field: three opposite ties stand
3.1, 3.4 and 9.1 um from their ties, against 3 um (pending, top_1333_rev4_revision_alternates). The
ties were made firm before their opposites were placed, since in this placement an opposite
otherwise landed on its tie in the full north spine and legalization could not part them. The
driven, missing and untied cases are refused at both levels.

Sign-off
--------

==================  ===========================================================================
Run                 Result
==================  ===========================================================================
part-1333-rev4-1    SIGNOFF PASS, 28 passed: setup +19.4 ps at SS (a merge write into the window
                    macro's data pins, an estimate on the macro's typical model), hold +9.3 ps
                    at FF (a scan hop in the read-modify-write); 15.05 mW; IR 0.44% / 0.66%;
                    coverage 100% lines, 99.2% branches; mutants 93.3% and 90%
top-1333-rev4-1     on layout top-rev4-5: SIGNOFF FAIL, 26 passed, failed on clocks (five port
                    registers 39.4 ps off the mean, 37.5 allowed), open on the two 'tool:' rows
top-1333-rev4-2     on the kept layout top-rev4-12: SIGNOFF OPEN, 27 passed, open on the two
                    'tool:' rows only (146 and 16,456 box overlaps; the polygon check passes
                    101,283 instances): setup +8.0 ps at SS (``blend_x[60]`` to ``blend_y[87]``
                    in the slicer), hold +2.8 ps at FF (a scan hop from the slicer into the
                    compositor); 116.96 mW; IR 0.98% / 1.08%; coverage 100% lines, 99.2%
                    branches; mutants 90% (27 of 30, one set aside) and 85% (17 of 20)
==================  ===========================================================================

The timing through the window macros and the banks rests on typical-only models with a 10%
derate, so the partition's worst setup, at a macro pin, is an estimate.

Flat timing and budgets
-----------------------

flat-1333-rev4-1 (``make b17-flat-timing`` with the release's sign-off runs): setup +0.6 ps at SS
(the splat ready register from ``s_splat_tvalid``), hold +2.8 ps at FF, in both modes at SS, TT and
FF. Every port of the four copies is within the grade's budget set by at least 16.5 ps (release
1.6: 7.0), so no rebudget is made. Port slacks against release 1.6's (``make b17-ports-compare``,
worst copy and corner, functional mode):

======================  ===================  ===================  =================
Ports                   Release 1.6          Release 1.7          Change
                        setup, hold          setup, hold
======================  ===================  ===================  =================
``pix_*``               +79, +46             +54, +45             -25, -1
``cell_ready``          +118, +77            +91, +77             -27, 0
``cell_*`` outputs      +138, +26            +92, +27             -46, +1
``cfg_*``               +97, +46             +112, +41            +15, -5
``rst_n``               +176, +71            +77, +97             -99, +26
``scan_in*``            +247, +33            +267, +17            +20, -16
``scan_out*``           +338, +7             +289, +16            -49, +9
``win_*``               +190, +27            +174, +32            -16, +5
======================  ===================  ===================  =================

The setup margins at the partitions' inputs are lower, since this top's register tree waits 4
delay stages for the partitions' mean (release 1.5: 3), and every one stays far above the least
hold margin, which rose from 7 to 16 ps. Skew across the main domain: 72.2 ps at SS, 62.3 ps at
TT, 57.9 ps at FF (release 1.5: 45.7), the port branch at its early end (``u_depth.port_last``,
330.9 ps at SS).

Vt, power and IR
----------------

The Vt step moved 405 cells of paths under 5 ps to SLVT (24.5% to 26.0%), gave back 9 under the
10 ps hold margin, and recovered 1,031 cells with 60 ps or more to LVT: 22.1% at the end, where the
plan asked 22% (666 candidates refused; pending, top_1333_rev4_slvt_room). The partition's share is
14.6% (release 1.5: 11.1%). Power is 116.96 mW at the top and 15.05 mW a copy; IR 0.98% and 1.08%
at the top, 0.44% and 0.66% in the partition. The top's hold stays at +2.8 ps (pending,
top_1333_rev4_hold_room).

Checks from the working build
-----------------------------

==========================  ====================================================================
Check                       Result
==========================  ====================================================================
Equivalence, partition      EQUIVALENT (routed netlist against the release's RTL)
Scan check                  PASS at both levels, only spare flops off; refused both cut copies
Scan shift                  PASS through every chain of both levels; a cut chain caught
Reset check                 PASS on RTL and on the routed netlists
Spares                      partition PASS; top FAIL on the revision field alone (above)
Pins of release 1.1         PASS, 182 pins
Abstract                    0 differences from release 1.5's (172 pins, 344 obstruction lines)
Stream margins              FAIL, open (above); refused release 1.5's layouts
Utilization                 FAIL, 35.1% against 52% (release 1.1's outline)
Hand-off                    ``make handoff-1.7``: both levels, spare maps, constraint set and
                            the change note
==========================  ====================================================================

Pictures: ``runs/b17_part_route.png`` and ``runs/b17_top_route.png`` (cells, macros and wires of
the routed levels), ``runs/b17_part.png`` and ``runs/b17_top.png`` (the spare clusters and the
revision field over the placed cells).

Open or weak
------------

* The stream inputs' margins: the data inputs' flat setup is met (+22.7 and +43.9 ps) but the
  splat data's hold at FF is +5.2 ps against 10, and the ready registers' flat setup +0.6 and
  +4.5 ps against 15; three layouts tried to widen them (top-rev4-6, 7, 8 to 11).
* The top's hold room (+2.8 ps) and SLVT room (22.1%) are not at the plan's figures.
* Three opposite ties of the revision field stand 3.1 to 9.1 um from their ties.
* The two 'tool:' rows; the partition's utilization and both die-area goals, set by release 1.1's
  outline.
* Mutants: three of the top's 30 survive (two in the control draw) and two of the partition's,
  the same counts as release 1.5's; this release's survivors (among them ``u_splat_in.taking``
  stuck at 0 in ``waiting_after`` and the credit compare in ``credit_next_after``) were not
  analysed again or given new tests.
* The top's closure rests on the ECO step's upsizing of weak drivers on long wires in the
  east-west channel, where the slicer's registers and its logic lie up to 111 um apart.

CI
--

CI runs in lanes (``flow/ci.mk``, ``scripts/run_checks.sh``): steps that share a build folder run
one after another in a lane, and up to four lanes run side by side with ``SIGNOFF_JOBS`` at 4. A
clean clone of commit bab2350 passed 25 of 25 steps, beside the release's clean-clone run on the
same machine:

==========  =======  ================================================================
Lane        Time     Steps
==========  =======  ================================================================
b15-b16     1,671 s  b15 and b16 function checks (265 to 428 s each), b16-floor (274 s)
b13-layout    980 s  b13 function checks, the 1.06 GHz partition's placement, early
                     checks and equivalence (top-early 326 s)
eco           861 s  the 1.06 GHz partition's and the ECO's function checks
b14-light     743 s  model, cases, the 1.06 GHz top, b14 top, lock and reset checks
b17           702 s  b17-part-function and b17-top-function
==========  =======  ================================================================

The whole run took 28 minutes, against 55 to 62 one after another in release 1.6. The b15-b16 lane
sets it: its five steps share release 1.5's RTL copy (``b16-floor`` reads it too), so they cannot
be split without a folder of their own each. A clean clone of 26b06c1 passed 25 of 25 again in 28
minutes (the b15-b16 lane 1,694 s), with the machine otherwise idle.

With the mend, CI runs release 1.7's layout steps in place of release 1.0's (the partition through
placement, equivalence of its placed netlist, the floorplan check, both early sign-off runs and the
top's placement checks), and the modes tests. A clean clone of commit 8b92325 passed 32 of 32 in
1,399 s, the last of the release's checks running beside it at first:

==========  =======  ================================================================
Lane        Time     Steps
==========  =======  ================================================================
b15-b16     1,399 s  b15 and b16 function checks, b16-floor, both shift tests
b17         1,227 s  b17 function checks (213 and 369 s), placement, equivalence,
                     early runs (b17-top-early 517 s: both partitions routed for
                     their views, the top placed), top checks, modes (59 s)
eco           708 s  the 1.06 GHz partition's and the ECO's function checks, shift
b14-light     598 s  model, cases, the 1.06 GHz top, b14 top and shift, lock, reset
b13           502 s  b13 function checks and shift, b17-modes-fails
==========  =======  ================================================================

A clean clone of b2704aa passed the same 32 in 48 minutes beside the release's own clean-clone run,
and one of 0b05be4 in 1,742 s on an idle machine (b15-b16 1,742 s, b17 1,511 s with b17-top-early
628 s, eco 840 s, b14-light 755 s, b13 606 s), against 28 minutes before the change; the b15-b16
lane sets the time as it did.

From a clean checkout
---------------------

A clean clone of commit dc831b4 ran ``make signoff-1.7``: 29 passed, 4 failed. The partition's
sign-off run gave SIGNOFF PASS (29 passed, the lock included) and the top's SIGNOFF OPEN on the two
'tool:' rows only (28 passed), with the same DEFs as the working build (partition c09b1326, top
b6a725c9) and the same figures: flat +0.6 ps and +2.8 ps, port budgets least margin 16.5 ps, SLVT
14.6% and 22.1%. The four failures are the open items above (check-spares on the revision field,
stream-margins, check-utilization) and views-compare, which refused the partition's views against
release 1.5's because their tables have other sizes; that comparison is taken out of the flow
since (the budget check judges the ports). The clone rebuilt release 1.5's partition DEF with its
recorded checksum (b2865e15). A second clean clone of commit 3f3ca77 ran ``make b16-part-layout
b16-top-layout`` and rebuilt release 1.5's and release 1.6's final DEFs with their recorded
checksums (partition b2865e15 and top 1286e45a; changed partition 5c129504 and top 0519516a).
