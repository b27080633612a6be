Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases
through it: area and pins against the floorplan, budgets across boundaries and corners, clocks,
power, and the design's own hazards. A second reading of the plan added cases S1 to S6. Each finding
below has its failing case, the fix now in the specification, and the test or run that covers it.
Bench runs are named by their ``+test=`` argument, as in the verification plan.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - One settings set switched at the splat start of frame: output rows 13 to 16 of a 1920x1080
       frame are blurred during the next frame's rows 0 to 3 and take its radius and taps, and the
       slicer, 5 to 7 rows back, takes the next frame's size.
     - high
     - A settings record per frame, taken at the splat start of frame into a 4-deep queue. Each stage
       uses the record of its own frame. The start of frame is held while the queue is full.
     - ``settings``
   * - R2
     - The last output rows were blurred only while the next frame was splatted, so one frame followed
       by no splat input never delivers its last lines.
     - high
     - The tail is blurred and its slots cleared as soon as the frame's last row is complete.
     - ``tail``
   * - R3
     - The cell in flight matched on slot and column only. A slice untouched for seven grid rows and
       touched again at the same column eight rows later adds to the stale register.
     - medium
     - The cell in flight is dropped at the end of each grid row.
     - ``stale``, RTL assertion on the match
   * - R4
     - 16-bit sums over 4096 pixels leave about four bits a pixel. Flat grey 100 between two slices
       truncates to black or rounds far off.
     - medium
     - Contributions carry a 10-bit remainder per field into the next contribution to the same cell.
       The specification states the precision (under 0.1% of a full cell per cell).
     - ``basic`` (flat and ramp frames), model checks
   * - R5
     - Every composited row costs 8 x C single-port bank writes, each a slicer stall, so the depth
       stream drifts behind and after about 45 4K frames holds back the splat stream.
     - medium
     - Bank writes use idle slicer cycles first and stall the slicer at most once per write, 1/512 of
       the cycles. 511 in 512 is above what 4K120 needs.
     - ``workload`` figures, both at least 990
   * - R6
     - A main reset during a register read: the acknowledge reaches ``reg_clk`` with read data 0, and
       after the reset the same request is answered again, completing the next access unperformed.
     - medium
     - Level handshake with read data held through reset; the main reset state is synchronized into
       ``reg_clk`` and blocks the rising of ``reg_ack``; a pending access is carried out after reset.
     - ``main_reset``, ``reg_reset``, ``both_resets``
   * - R7
     - ``SLICES_PER_PART`` = 3 gives 12 slices, which the parity banks (256 words) and the fixed
       7/1024 slice scale cannot hold.
     - medium
     - The slice scale is ``(4 * SLICES_PER_PART - 1) / 1024``. At 3 the banks hold two slices a word,
       an architecture change with its own review. The value built is 2.
     - first synthesis record in runs/
   * - R8
     - Eight macros with pins on the long edge fit only six along two outer edges of a 114 um
       partition, and turned by 90 degrees their M4 stripes run parallel to M5.
     - medium
     - The macros stay unrotated as four facing pairs in a row along the outer top edge.
     - partition floorplan and the placed-design check
   * - R9
     - The notched partition's bounding box covers its share of the pocket, so a placer or check that
       compares boxes calls a bank in the notch an overlap.
     - high
     - A polygon die and an abstract that leaves the notch free, proved at trial placement first. A
       box-only check is listed with its reason and an own polygon overlap check stands in.
     - trial top placement and the overlap check
   * - S1
     - Compositing partial opacities without renormalizing darkens the picture: flat color ``C``
       halfway between slices comes out as 0.625 ``C``, and a partly filled last row darkens too.
     - high
     - The banks hold premultiplied color and accumulated opacity. Both are interpolated, and the
       color is divided by the opacity after slicing, with 0 for zero opacity.
     - ``basic`` frame 0 (flat grey between slices) against the model, model checks
   * - S2
     - At a frame end the last slots are cleared at once while the next frame splats. One of them
       always shares the splatted macro, whose single write port the splat uses every cycle.
     - medium
     - The splat write always wins the port and a clear word waits for a free cycle. A slot is
       reported free only after its last clear word is written.
     - ``settings`` (back-to-back frames), ``workload``
   * - S3
     - Nothing clears the window macros after a reset, so the first frame adds onto old sums or
       power-up data.
     - medium
     - After a reset each partition clears all its slots before reporting any free, and the splat
       stream waits for all four.
     - ``main_reset``, ``both_resets`` (random start state)
   * - S4
     - A main reset while the two streams are in different frames leaves the depth stream one frame
       behind the grid from then on.
     - medium
     - After ``rst_n`` both sources must restart at the first beat of the same frame; the interface
       specification states it.
     - ``main_reset`` (reset with the streams in different frames)
   * - S5
     - A start of frame between two register writes captures a half-written set of settings.
     - medium
     - Writes go to a pending set, and a ``COMMIT`` write copies it whole into the committed set, which
       each start of frame takes.
     - ``settings``, ``regs``
   * - S6
     - A main reset withdraws ``reg_ack`` in mid-handshake, and a still-high ``reg_req`` after the
       reset reruns an access that was already acknowledged.
     - medium
     - Main reset blocks only the rising of ``reg_ack``. An acknowledge already high is held with its
       data until ``reg_req`` falls, and an acknowledged access is never carried out again.
     - ``main_reset``

Sound on inspection
-------------------

The following held when worked through and needed no change:

* Rows ``c`` and ``c + 1`` lie in different macros, so the slot that the next row needs never shares
  the splatted macro.
* The blur reads the one row that shares the splatted macro in the read port's idle cycles, because
  the splat reads only when its cell changes.
* Pixel accepted to cell updated takes 6 of the 10 cycles.
* The eight trilinear corners always fall in eight different banks.
* The static IR-drop split of 1.0% and 2.0% adds to the 3% limit.

Outline trials
--------------

The notes on the outline trials at 52% and the die-area goals were read by a reviewer who had no
part in them, with the requirements and the specification's floorplan. It recomputed the areas,
pin counts, pocket fits and wire lengths from the trials' settings, and tried eight outlines and
bank packings of its own under the goals. None left enough rows beside the banks, so the present
outline stays. Its findings on the notes, each now fixed in them:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - The notes put banded's miss down to logic too far from the banks for one cycle. Placed it
       has +24.2 ps, no point is more than about 115 um from a bank, and the failing paths lie
       inside the compositor and slicer; the miss comes only with 12,922 tracks of overflow.
     - medium
     - The cause is given as spread-out logic on crowded routes.
     - top-place-5
   * - O2
     - The rule for taking an outline asks for no overflow, but the kept outline shows 892 tracks
       and -43.4 ps at the same step.
     - medium
     - The rule is read against the present flow's figures at that step (892 tracks), which later
       repair and routing remove.
     - top-place-5 and the present flow's global route
   * - O3
     - banded is at 54.6%, not 52%. At 52% with the same bands the die is 41,726 um2, over the goal.
     - medium
     - Stated in the notes and the specification.
     - part-place-6
   * - O4
     - notch43's pocket rows are about 960 um2, not 570 (that is banded's figure).
     - low
     - Corrected; the conclusion stands (under 2,200 um2).
     - top-place-4
   * - O5
     - 94.608 x 92.88 and 99.36 x 88.56 um are larger outlines under 8,800 um2 than notch43, with
       pockets up to 99 x 89 um. They give 3,713 and 3,736 um2 of rows for 3,754 um2 of cells.
     - low
     - The pocket bound is now about 94 x 95 um; both still fail.
     - reviewer's row count
   * - O6
     - The table gave notch43 154% of its rows, the placer's region figure; cells over rows is
       114%. The run table mixed overflow measures.
     - low
     - Both corrected.
     - top-place-4, top-place-5
   * - O7
     - banded kept all 143 north pins in the spine though its band frees the whole north edge, and
       its worst area lies at that edge beside the spine.
     - low
     - Listed as untried in the notes.
     - none
   * - O8
     - The outline notes gave the pocket logic near 56%, counting pin gaps as rows; the placed top
       fills 79.7% of the pocket's rows.
     - low
     - The measured figure is quoted.
     - present flow's global route
   * - O9
     - The partition of 79 x 104 um was said to fail on area, but the 4,098 um2 quoted exceeds the
       top's 3,754 um2; with the banks' halos 3,126 um2 remain, which fails.
     - low
     - Halos subtracted.
     - none (not built)
   * - O10
     - The outline notes gave the top die as 240.1 x 241.0 um and a 103.26 um pocket; the flow
       builds 239.76 x 239.76 um and 102.92 x 102.06 um.
     - low
     - The built figures are quoted.
     - top-route-8

The reviewer found no fault in the partition areas and utilizations, the grids and die sizes, the
pin counts and their fit on every edge of all three outlines (the trials need the spine pins every
third M4 track), the macro row, the banks' fit, the centre station's fence, the pixel broadcast's
six cycles and wire lengths in all four orientations, the spine wires from the north station, and
the budget arithmetic.

Release 1.1 clock gates
-----------------------

The specification's section on the window macro clock gates was read, before the ECO was built, by
a reviewer who had no part in it, with the requirements and the rest of the specification. It
worked the read in the first cycle after its enable rises, a read and a write of one macro in one
cycle and in consecutive cycles, a blur read meeting a splat read, the first access after reset and
the gates' state at power-up, the change from shift to functional mode, and the four orientations.
It found the following, each now fixed in the section or in the ECO:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Two ICGx5 and a tie need 2.54 um a macro, and the free sites at the eight buffers' places
       total 10.3 um for 21 um of cells; legalizing there would move start cells.
     - high
     - The gates go 10 um below the middle of their macro and are legalized into free sites with
       every start cell locked. At the buffers' places a first trial left 133 router markers.
     - ``[frozen]`` placement in part-eco-1; router markers 184, all at the notch pins
   * - E2
     - The two tree nets that fed the macro buffers gain about 12 fF, which delays the 246
       registers under them, port registers among them, by about 14 ps at SS. Hold across
       subtrees, port paths and skew were not in the section's list.
     - medium
     - Added to the section; the ECO copies are checked by flat timing, the port budget check and
       the skew check.
     - flat-11, ``make check-port-budgets``, ``make check-skew``
   * - E3
     - The macro clock moves 15 to 22 ps at SS and 6 to 10 ps at FF with the real slews, not a few
       picoseconds; hold at ``wdata_in`` of ``u_slice1_ram2`` falls to 0 to 4 ps.
     - medium
     - Corrected. The ECO repairs hold on extracted wires with start cells held (3.1 ps before
       the repair, 9.2 ps after); margins at macro pins are marked as estimates.
     - part-eco-1 slack
   * - E4
     - A gate held open behaves as release 1.0 at every port, so a mutant on it survives and no
       port test can see it.
     - medium
     - The patch adds assertions that each gated clock rises in exactly the enabled cycles and on
       the rising clock. Mutants run without assertions, and a mutant that inverted a write gate's
       clock survives there; it is listed in the verification plan.
     - ``make eco-gate-assertion-fails`` (an open read gate fails 3,308,394 times, inverted write
       gate clocks 153,892), in CI
   * - E5
     - 16 pins x 2 edges x 1.345 pJ x 1.06 GHz is 45.64 mW, not 46.46; 1.03 mW of the macros'
       power is leakage; the saving is 178 to 182 mW, not 186.
     - low
     - Corrected.
     - part-eco-1 power
   * - E6
     - The banks' 6.3 mW was weighed against the block before the ECO (2.2%); after it the block
       draws about 106 mW, of which 6.3 mW is 6%.
     - low
     - Stated against the new total; the banks stay ungated.
     - top-eco-1 power
   * - E7
     - The patch's clock gate wrapper names ICGx1, the layout places ICGx5.
     - low
     - Stated; equivalence compares them by function.
     - part-eco-1 equiv, ``make eco-part-equiv``

The reviewer found the rest sound: the gate passes the edge that samples an enable of 1, the latch
blocks enable glitches while the clock is high, a read and a write on one edge keep their release
1.0 order, the clear after reset gets every write edge, an unknown latch state at power-up
resolves inside the minimum reset, shift clocks a macro only when its enable happens to be high,
the four copies are alike, the enable keeps over 100 ps of setup margin, and the test enable tied
low serves.

Release 1.2: 1200 MHz grade
---------------------------

The specification's section on the 1200 MHz grade had an independent reading, by a reviewer who had
no part in writing it, before the grade's flow was complete. The reading took the requirements, the
rest of the specification and the path reports of release 1.1 at 833 ps, and worked the merge loop with the macros' derated
access, the pixel broadcast to the far pair, each copy's ports against the one budget set, hold at
FF after the Vt changes, scan shift and the change to functional mode, and static IR drop at the
higher clock. It found the following, each now fixed in the section or the flow, or covered by a
run of the grade:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - On release 1.1's layouts no record output budget meets the margin rule on both sides: the
       worst top side (512 ps) and partition side (231 ps) leave 60 ps, the spreads need 63 ps.
     - high
     - Stated in the section. The budget of 560 ps stands on the grade's faster top: its record
       select takes at most 501 ps (spread 49 ps, margins +59 to +108 ps), and the routed partition
       keeps 63.6 ps of setup to the budget at its record outputs.
     - flat-1200-3, ``make check-port-budgets``; part-1200-2 slack
   * - G2
     - The merge loop's capture clock comes 47.5 ps early through the merge gate's branch, three
       quarters of its miss, and the skew check over the domain cannot see a local skew of this
       size.
     - medium
     - The claim on the skew check is taken out; the merge loop's class is reported on the routed
       partition. There it keeps +44.3 ps with 7.5 ps of local skew.
     - part-1200-2 path classes
   * - G3
     - The grade clocks the macros earlier than release 1.1, which takes setup from the paths into
       the macros, and hold padding at the macro inputs costs setup there; the macros' own checks
       carry no derate.
     - medium
     - Named in the section as the class to watch. On the grade: setup into the macros +23.4 ps
       (+18.4 with the macros' checks 10% longer), hold at FF +23.6 ps (+18.6).
     - ``scripts/macro_paths.tcl`` on part-1200-2
   * - G4
     - The -20 ps minimum on the spine outputs leaves ``scan_out`` 7 ps against a spread of 8 and
       ``win_*`` 13 against 33.
     - medium
     - The grade holds the spine outputs to -40 ps. Their least hold margin is now 45 ps
       (``scan_out``) and 38 ps (``win_*``), against 7.5 ps before; the top's needs still spread by
       59 ps on ``win_*``, because ``u_part_se`` keeps 97 ps.
     - flat-1200-3, ``make check-port-budgets`` (flat-1200-1 before)
   * - G5
     - The stream registers are clocked 58 to 69 ps before the mean arrival, and flat timing is
       10.7 ps worse than the top alone; synthesis's estimate sees neither.
     - medium
     - Not fixed in the tree. The kept top keeps +42.1 ps alone and +27.0 ps flat at the input
       streams, and over 60 ps at the output stream; an earlier top (top-1200-2) kept +1.2 ps flat.
       The registers behind the input ports are clocked 70 to 80 ps before the domain's mean
       arrival. Listed as a weakness.
     - flat-1200-3 path classes
   * - G6
     - ``scan_en`` is never timed at sign-off, but the flow repairs its paths at 833 ps, and the
       specification does not say that functional operation after a shift starts with a reset.
     - medium
     - The section now says so, beside the integration notes' static ``scan_en`` with about 1.0 ns
       of setup. The flow keeps ``scan_en`` free so that hold repair covers the shift paths, as in
       both releases.
     - specification, Release 1.2, What stays
   * - G7
     - The grade's die-area goals are its fixed outlines, the 52% starting utilization and the
       1.06 GHz goals are missing from its targets, and ``make signoff-1200`` skipped the
       utilization check.
     - medium
     - The targets list them as release 1.1's open items; ``make signoff-1200`` runs the
       utilization check, which fails as listed in ``signoff/pending``.
     - ``make signoff-1200``
   * - G8
     - The failing paths' cells are already mostly LVT and SLVT, so Vt changes in repair have
       little left.
     - low
     - Corrected: the paths close by synthesis at 833 ps.
     - part-1200-2 and top-1200-3 path classes
   * - G9
     - A failing read path into ``merge_word`` would be hidden behind the failing merge paths in a
       report of one path an endpoint.
     - low
     - Timed on its own on the grade: +95.9 ps from the macros' read data.
     - ``scripts/macro_paths.tcl`` on part-1200-2
   * - G10
     - Of the 347 ps that ``cell_ready`` to ``request`` needs, 317 ps are hold delay cells for the
       -60 ps minimum.
     - low
     - Stated; the maximum of 300 ps leaves the partition 503 ps, and the minimum stays.
     - part-1200-2 slack
   * - G11
     - The pockets let the router draw outside the outline, and the router markers record left
       the GDS merge, the abstract and the top's metal at the pins unchecked.
     - low
     - The marker shape check finds no shape in the notch on the grade's GDS, the grade's abstract
       equals release 1.1's byte for byte, and both sign-off runs pass their routing, DRC and LVS
       checks (the DRC on sampled windows).
     - ``make signoff-1200`` (check-marker-shapes)
   * - G12
     - The shift constraints say that every clock gate is open, which is wrong for the window
       gates.
     - low
     - Corrected in the grade's shift constraints.
     - constraints
   * - G13
     - "What stays" said that the tree and route stages stay, which the grade changes.
     - low
     - Reworded.
     - specification
   * - G14
     - A trial's figures had no run record, the spine inputs' spread was mismatched, the port check
       missed in two modes, and the rebudget had no note with the port slacks before and after.
     - low
     - Corrected; the trial sentence is gone, and the grade's record gives the port slacks before
       and after.
     - grade record

The reading found the rest sound: the pixel broadcast's worst copy keeps 61 ps against a spread
of 41 ps and 130.5 ps of slack, and uses 6 of its 10 cycles; the other port budgets and minimums
meet the margin rule; the window gates' enables keep about 66 ps of setup; the top's scan ports
get 333 ps in functional mode; static IR drop scales to about 0.5% in the partition and 1.07% at
the top; and the partition's power comes to about 15 mW.

Release 1.3: ECO-ready base
---------------------------

The specification's section on the ECO-ready base had an independent reading, by a reviewer who had
no part in writing it, before the base's flow was complete. The reading took the requirements, the
section, release 1.2's record and routed layouts, and worked a one-gate change in the merge loop,
a new sticky ``STATUS`` flag, a change on ``reg_clk``, a new signal between the top and each
partition, the spares against the pocket's crowding and the top's SLVT share, LVS, DRC and fill
with open spares, and the change from shift to functional mode with spare flops off the chains.
Its delays come from the kit's tables, not from layout runs. It found the following:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - A one-gate change in the merge loop barely fits at 833 ps. An RVT NAND2x1 spare in the
       loop's worst path (+44.8 ps alone) leaves about +21 ps beside the path, +13 ps at 7 um
       and +1 ps at 12 um; the section's "15 ps for 30 um and a buffer" was low by three times.
     - high
     - The spares are LVT. The section gives the cost and states that on the worst paths of the
       tight classes a change is in reach only within about 10 um of a cluster. A trial metal
       change put the nearest spare buffer (4.2 um away) in front of the merge loop's worst
       endpoint: its setup went from +43.5 to +16.6 ps at SS, 26.9 ps for one LVT buffer.
     - ``make b13-part-trial-spare``
   * - B2
     - Equal means move the top's side of every partition port by about 20 to 30 ps, which eats
       into the margins of ``pix_*`` setup and of the record outputs' and ``win_*`` hold.
     - high
     - Stated in the section; the port budget check decides, with a later branch for the
       stream capture registers alone as the fallback.
     - flat-base-4, ``make check-port-budgets`` (least margin 10.4 ps)
   * - B3
     - 15 ps of hold padding at FF is about 28 ps at SS, and 7.7 ps of the top's input hold
       lie between the flow's report and sign-off's, not in OCV.
     - medium
     - The section gives the gap. Hold repair pads the capture register's D pin, and the
       stream inputs' flat setup after padding is a target.
     - top-base-4 hold, flat-base-4 stream inputs
   * - B4
     - The Vt recovery spends setup that a spare needs, is timed on the top alone, and the
       idle spares dilute the share.
     - medium
     - A swap keeps at least 60 ps on its cell's worst path; the port budgets are checked after
       it; the record gives the share with and without the spares.
     - top-base-2 to top-base-4 ``vt:`` lines, ``make check-slvt``, ``make check-port-budgets``
   * - B5
     - Many k-means centres have no free row: one lies on a bank, the north spine has 0.1 um2
       free, and 19 of 28 top centres have less free row within 2 um than a cluster needs. The
       reach depended on the random start.
     - medium
     - Spares take the nearest sites off the straps, free ones first, else sites of movable
       cells, which the legalizer moves aside (145.8 um in all at the top, 1.8 um at most). The
       starts are fixed, and the reach is measured from the placed cells. Three top clusters in
       full rows still spread their cells up to 15 to 36 um from their centre (open).
     - ``make b13-check-spares`` (reach 25.9 and 28.4 um)
   * - B6
     - Sixteen top clusters fall in the pocket, 86% full and with most of the global route's
       congestion, and the figures named no congestion.
     - medium
     - The record gives the global route overflow and the router's markers with spares.
     - top-base-4 route log
   * - B7
     - Sign-off's structure, equivalence and RTL checks meet tied gates, extra flops and open
       ties, and the revision's kit cells stand in the RTL that sign-off reads.
     - medium
     - Every spare has the ``spare_`` or ``rev_alt_`` prefix. Sign-off passes its structure,
       equivalence and RTL checks with the spares and takes kit cells in RTL without a model,
       so no entry was needed; its bench reads ``ID`` as 0x44465501.
     - part-base-2, top-base-4, CI b13-top-function
   * - B8
     - The project's own scan checks want every scan flop on a chain, and after a shift a used
       register-domain spare clears only with ``reg_rst_n``.
     - medium
     - The top's chain tracer passes spares by name (it had stopped on 29 of them); the section
       asks for both resets after a shift.
     - ``make b13-scan-shift-top``, specification
   * - B9
     - Spare flops hang on the ungated tree, so a new bit beside gated registers gets neither
       their clock nor their enable, and the domain's skew bounds no short path's hold.
     - medium
     - Stated in the section; the change builds the enable mux from the AO22 and judges its
       hold at FF on its own layout. The map gives each spare flop's clock net.
     - spare maps
   * - B10
     - Nothing uses a spare; a sticky ``STATUS`` bit takes about eight cells, three of them
       NAND2 where a cluster has two.
     - medium
     - Partly done: two trial metal changes on copies of the final databases, each routed again
       with no router marker and every cell and place unchanged. One flips revision bit 0 from
       its TIEHI to the TIELO beside it; the other puts a spare buffer into the merge loop's worst
       path. No trial with a spare flop, such as the sticky flag, was built (open).
     - ``make b13-top-trial-revision``, ``make b13-part-trial-spare``; the base's record
   * - B11
     - Spare partition ports are cheapest now, and would change the partition master, not the
       top's die pins.
     - medium
     - Not taken. The base keeps the grade's abstract, pin places and budget set; the section's
       reason is corrected, and a new signal across the partition boundary stays out of reach
       in metal only at one level.
     - specification, Partition ports
   * - B12
     - The register domain had one spare flop, so no new synchronized signal was in reach.
     - low
     - The register port has two clusters, and so two flops on ``reg_clk``.
     - ``make b13-check-spares`` (29 clusters)
   * - B13
     - One TIELO drives 28 inputs, and freeing one spare cuts a routed tree; the DRC samples
       windows.
     - low
     - Stated: taking a spare into use routes the rest of its tie net again. DRC stays sampled
       (open, as in release 1.2).
     - specification; the base's record

The reading found the rest sound: the cluster counts give 1.7% of the placed cells, the sticky
``STATUS`` flag is on ungated ``clk`` with a synchronous main reset and a register file cluster
3 to 5 um from its bits, the kit has no mux cell and SDFHx1 has only QN, the straps cost little
room, and a spare flop with D, SE and SI tied low leaves the chains and the change to functional
mode as they are.

Release 1.4: output back-pressure flag in metal
-----------------------------------------------

The specification's section on the metal change had an independent reading, by a reviewer who had
no part in writing it, after the section was committed; the first form of the change was routed
while the reading went on, and the reading did not see that layout. The reading took the requirements, the section, the change list, the base's final netlist, DEF, spare
map and congestion report, the estimate's path report and both RTL copies, and worked a stall on
the last beat of a frame and on the first beat after reset, a ``STATUS`` read in the cycle that
the flag sets and a clear in the same cycle as a set, the main reset in the cycle of a stall, the
crossing from the south spine to the register file at 833 ps, hold at FF beside gated registers,
the change from shift to functional mode with the flag flop off the chains and its state before
the first reset, equivalence with a spare flop of another name, LVS with freed tie nets and open
ties, DRC's sampled windows against the changed nets, and the mask set against ``[frozen]
layers``. It applied the change list to the base's netlist in memory and ran 1,024 random patterns
through the cells' functions: the flag's next state, reset priority and polarity, the read path,
the revision byte and every other register's next state came out as the RTL says. It found:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - Sign-off's DRC runs on 116 of the die's 576 windows of 10 um, drawn the same way for the
       changed top as for the base; of the windows that the change touches, some were never
       drawn, and 17 rule classes that stock blocks break are not judged anywhere.
     - high
     - Sign-off's DRC was run again with other draws (``--seed``) until every window with a
       changed shape had been checked; the stock rule classes stay unjudged (open, as in earlier
       releases). The router's own rule check over the whole changed top adds what it measures.
     - DRC runs of the record; ``make b14-router-drc``
   * - C2
     - The flag clears through the main reset's synchronizer, at the third ``clk`` edge after
       ``rst_n`` falls; a read acknowledged just after ``rst_n`` falls can still give 1, which the
       section's wording did not allow.
     - medium
     - The section states the rule as the synchronizer delivers it; the bench accepts either value
       for a read whose access the reset falls into.
     - specification; changed bench, test ``backpressure``
   * - C3
     - The bench cannot know from the ports at which ``clk`` edge a read samples or a clear acts,
       so an exact prediction of bit 6 near a stall fails falsely or must look inside, which gate
       simulation cannot.
     - medium
     - The bench computes the sampling edge from the register port's handshake (the fourth
       ``clk`` edge after the request's ``reg_clk`` edge) and checks exactly there, with either
       value only where a ``clk`` edge coincides with that ``reg_clk`` edge or a reset falls
       within the access; every ``STATUS`` read of the committed runs was checked exactly. The
       bench is therefore stricter than "at most two cycles": a change of the port's latency
       fails it (listed).
     - changed bench, all 12 runs, RTL and gate level
   * - C4
     - How a net that gains pins keeps its wire was not said; ``_04517_`` has wire up to M7 and
       carries the worst existing path that the change touches.
     - medium
     - Such nets stay regular with their wire in the scratch session, and the router adds a
       branch; the per-layer count shows that nothing of ``_04517_`` on M6 and M7 changed, and
       ``frozen`` passes on V5 to M9. The router did join ``_04517_``'s branch on its M5 trunk.
     - ``make b14-masks``; sign-off ``frozen``
   * - C5
     - Equivalence must pair ``spare_c23_flop_0`` (then ``spare_c22_flop_0``) with the RTL's
       ``u_reg_file.backpressure``, and an undecided point fails.
     - medium
     - Sign-off's equivalence passed on the changed top against the changed RTL's synthesized
       netlist, with the spare flop unnamed in the RTL.
     - sign-off ``equiv``
   * - C6
     - The section said the masks up to the first metal were taken as made and then counted M1;
       and the nine layers came from routing the losing nets whole, while a cut in place was not
       tried.
     - medium
     - The wording is fixed (the base layers are taken as made; M1 is counted for the VIA12
       landings as sign-off counts them). The cut in place was built and taken: changed shapes
       above M3 fell from about 500 to 42, but the router still joined three branches on higher wire,
       so the set stays nine layers as counted.
     - ``make b14-masks``; the record
   * - C7
     - No single M3 or M5 track is free along the crossing, the far-end slew was misquoted as
       the buffer's output slew, and the spine's congestion lies over the register file.
     - low
     - Figures corrected; the routed crossing and its slack come from the flow's extraction and
       sign-off.
     - ``make b14-layout`` path report; sign-off ``slack``
   * - C8
     - The net finder evaluated a TIEHI as 1 in one pattern only.
     - low
     - Fixed: a constant drives every pattern; a target equal to constant 1 now finds the
       revision's TIEHI nets.
     - ``make b14-nets``
   * - C9
     - Scan capture responses change (``read_hold[6]`` takes the uncontrolled flag in a capture
       with the ``STATUS`` address), and the untested faults were undercounted.
     - low
     - Stated in the section, with about 70 untested stuck-at faults.
     - specification
   * - C10
     - Factual slips: ``net3907`` also carries ``!moved``; ``rev_alt_0`` is 0.7 um away; bit 6
       is unknown until the synchronized reset arrives.
     - low
     - Fixed in the section.
     - specification

The reading found the rest sound: ``m_rgb_tvalid & !moved`` is high exactly after each stall
edge, on a frame's last beat and on the first beat after reset alike; the flag flop hangs on an
ungated leaf and its hold at FF is its own loop; open tie cells and freed tie pins passed LVS in
the base; the read path leaves every other register's bit 6 as it was.

Release 1.5: 1333 MHz grade
---------------------------

The specification's section on the grade had an independent reading, by a reviewer who had no part
in writing it, after the section was committed and while the grade's first partition and a top
ahead of it were laid out. The reading took the requirements, the section, the three speed patches
then proposed, the RTL they apply to, the locked testbench, the timing reports that the section
cites and the first layouts. It ran the locked bench at 0.75 ns with a probe that counts the
cycles each beat waits between a port and the old input stage, the reset bench, a unit bench of
the stream slice, an exhaustive check of the split merge arithmetic (235 million cases, sums of
1023, 1024 and 2046 among them, every one equal to the plain form) and its own timing of the
layouts, and worked the merge loop with the macros' derated read, a stall of each stream with the
added stage full and on the last beat of a frame, the pixel-to-cell count at the worst copy, the
stream inputs at 280 ps, a budget in each orientation, SLVT after hold repair at FF, hold at FF
beside the window gates, the change from shift to functional mode, the main reset during a stall,
``STATUS`` bit 6 and IR in the strips beside the banks. It found:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The proposed stream slice raised ``s_splat_tready`` whenever its skid register was empty,
       whatever the splat logic's credit, queue and reset waits. In the bench's ``pressure`` run a
       beat at a grid row start then waited 8,776 cycles in the slice, so 8,782 cycles from its
       acceptance at the port to its cell, against the bound of 10; the locked bench does not
       measure that.
     - high
     - The slices are gone. Each port goes into a port register that is taken on the next edge,
       and ready is worked out a beat ahead (``eco/stream_registers.patch``); assertions check the
       credit, frame queue, depth queue and line window promises, and fail on copies with the
       look-ahead broken.
     - ``make b15-stream-assertions-fails``; the locked bench
   * - R2
     - Same cause at the ports: ``s_splat_tready`` rose 4 edges after a main reset instead of
       139 and took two beats while the partitions were still clearing; ``s_depth_tready`` rose
       at 4 edges instead of about 25,700. The interface specification's reset and flow control
       rules no longer held.
     - medium
     - Fixed with R1: ``s_splat_tready`` rises 139 edges after the release again, and the
       interface specification's rules hold unchanged.
     - ``make b15-reset-check``; the locked bench's reset runs
   * - R3
     - The stream inputs did not close with the slices: at SS the capture is clocked about 70 ps
       before the mean arrival and at FF only about 7 ps, so the port-to-register paths need
       113 to 116 ps of hold buffers at SS; the slices' ``tvalid`` also fanned out to 42 enables.
     - high
     - The port registers load their data with no enable, so a port reaches its first register
       through its input buffer and the hold buffers that repair adds at FF, and every other
       path behind the ports is register to register. Clocking the port registers from the
       register tree's root was tried and left out: its top ended at -25.6 ps against +5.4 ps
       for the same top without it (runs record). The flat setup target at the stream inputs
       (15 ps) is checked on the grade's layouts.
     - the grade's flat timing, input streams class
   * - R4
     - The section quoted every port of release 1.4 within the grade's budget set by 10.4 ps;
       that figure was measured against the 1200 MHz set, before the grade's set was written.
       Against the grade's set the record outputs miss by 40.5, 48.4 and 1.0 ps.
     - medium
     - Measured again and corrected in the section; the arrival register takes that path, and
       the grade's layouts are checked port by port.
     - ``make b15-ports-before``; the grade's port budget check
   * - R5
     - The section said the partition and top columns of its first table used sign-off's
       parasitics; they use the router's extraction of each level (the merge loop reads -39.5 ps
       there and -32.0 ps on sign-off's).
     - low
     - Corrected in the section.
     - ``make b15-paths-before``
   * - R6
     - The split merge adds 16 adds a copy, not 8; the partition places at 1,363.8 um2 (not about
       1,330) and the top's rows at 77.0% (not about 76%).
     - low
     - Corrected in the section; no limit is touched.
     - the runs table
   * - R7
     - The section's merge loop figures (about 585 and 560 ps) were 110 to 150 ps short: the
       grade's routed partition keeps +28.7 ps on the hit side and +32.2 ps on the miss side, and
       the miss side's margin is about the size of the window macro's derate (21.8 ps).
     - low
     - Corrected in the section with the layouts' figures; the sign-off figure is in the record,
       as an estimate at the macro pin.
     - the grade's partition sign-off run
   * - R8
     - Two failing classes had no means in the section: register to window macro (-50.4 ps) and
       the scan ports in functional mode (-2.9 ps, from shift mode's hold buffers).
     - low
     - Both are left to synthesis and repair, now stated; the grade's partition closes the first.
     - the grade's sign-off runs

The stream port registers that replaced the slices (R1 to R3) had a reading of their own, by a
second reviewer with no part in them, on release 1.4's and the grade's ``dfu_splat_in`` and
``dfu_depth`` side by side: unit benches fed both the same beats (108 splat runs, 120 depth runs
and 8 main resets a stream) and compared their pixels and ``STATUS`` bits. Within the specified
frame sizes both gave the same pixels and flags, every beat taken at a port was counted on the next
edge, every delayed input of the look-ahead could only hold ready low, and both streams took 999
beats a kcycle. It found:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A depth frame two pixels wide opens ready for line k+1 on line k's row need, one line
       stale, and ``a_line_window`` fires; at one pixel both releases start lines early.
     - low
     - None: frames are at least 64 pixels wide (specification, Grid geometry), where every
       width of 3 or more was correct.
     - the reviewer's unit benches
   * - S2
     - A ``COMMIT`` on the edge at which the port takes a frame's start beat now counts for that
       frame, since the start is counted an edge later; release 1.4 gave it to the next frame.
     - low
     - The interface specification's ordering rule now says which edge counts. Software cannot
       time a ``COMMIT`` to a ``clk`` edge across the register port's crossing.
     - interface specification, ordering table
   * - S3
     - A ``COMMIT`` that switches to a one-pixel frame in the cycle before its start is counted
       lets the next frame start without room or credit; ``a_frame_room`` and ``a_row_credit``
       fire.
     - low
     - None: one-pixel frames are outside the specified sizes.
     - the reviewer's unit benches
   * - S4
     - No assertion covers a depth beat counted before the previous frame is released.
     - low
     - Added in release 1.6 as ``a_frame_release`` (specification, Release 1.6).
     - ``make b16-depth-assertion-fails``

Release 1.6: opacity floor in metal
-----------------------------------

A reviewer with no part in the plan took the requirements and the specification's section
"Release 1.6: opacity floor in metal", with release 1.5's and the changed partition's netlists,
DEFs and timing. It simulated the changed partition's normalization cone, cut from the final
netlist, against the patched RTL register by register: directed records (``a`` of 7 and 8,
``p_k = a`` at 7 and 8, ``D = 0``, a zero ``a`` with ``D`` above zero, the smallest and largest
weight sums) and 6,000 random records biased low, then 32,935 divisions over 200,000 cycles with
back-to-back starts, starts in the middle of a division and at step 10, and main resets in the
middle of a division. It found no mismatch and every record followed the rule, and a broken copy
(c05's AND taken off ``keep``) gave 22,401 mismatches. It also timed the new paths on extracted
wires, compared the masks with the DEFs and the GDS layer by layer, and the views arc by arc. It
found:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The flow's timing of the change ran without the extracted wires (the timer takes them only
       from a SPEF), so the plan's routed margins (+60.2 ps worst, 168 to 203 ps at the quotient
       registers) carried no wire. With them the base gives +27.6 ps and 109 to 132 ps, and the
       change 65.8 to 106.3 ps at the quotient registers.
     - medium
     - The change's timing stage writes and reads the SPEF; the plan and the record give the
       figures on extracted wires.
     - ``make b16-part-layout`` (``final.log``), sign-off's slack check
   * - F2
     - A frame 65 pixels wide and a last row of 48 lines do not reach the floor in a full white
       frame (``a`` of 15 and 767); the plan said the floor bites at frame edges.
     - low
     - The plan says where it bites: sparse cells and the far slice of a depth split.
     - ``floor_edges`` bench case (sparse splats at the edges)
   * - F3
     - A kept slice behind a floored one changes by a few counts, and a lookup whose eight corners
       are all floored gives a black pixel where before it gave the faint color at full strength.
     - low
     - The plan and the interface specification say so.
     - ``floor_levels`` and ``floor_edges`` bench cases
   * - F4
     - ``steps`` (and ``floor``) can be high between divisions, since ``step`` holds 10; an
       assertion written from the plan would fire.
     - low
     - Harmless, since the divider's clock is gated then and the start cycle's D is 0; the plan
       says so.
     - the reviewer's cone simulation
   * - F5
     - The plan counted five gates left in c07; the spare map has six.
     - low
     - Corrected.
     - ``runs/spare_map_part_rev3.tsv``
   * - F6
     - Every port's arcs differ a little (largest 1.34 ps, ``pix_valid`` setup at SS), which the
       plan had called noise.
     - low
     - The new wires couple to clock nets; each difference is listed and the comparison fails
       above 2 ps; the port budget check measures every port's margin on the changed layout.
     - ``make b16-views-compare``, ``make b16-project-check-port-budgets``
   * - F7
     - The ``zero`` flop is off the chains, so scan capture into the four quotient registers can
       be unknown.
     - low
     - The plan says how the pattern set must mask or constrain it.
     - none (a note for the pattern set)

Release 1.7: full-mask revision
-------------------------------

A reviewer with no part in the plan took the requirements and the specification's section
"Release 1.7: full-mask revision", with release 1.5's layouts, netlists and sign-off runs. It
worked the records at ``a`` of 7 and 8 through the floor's RTL (7 is emptied at steps 7, 8 and 9,
8 is kept), scan shift and capture through ``floor_zero`` and ``backpressure`` (ordinary flops,
swapped and stitched; 1,372 = 4 x 343 and 10,138 hold), the main reset and the change from shift
to functional mode during a division (the plan's claim holds), the stream inputs at SS and FF on
release 1.5's signed-off top with its own timing runs, the spare refinement on a copy of release
1.5's placed top, and the partition ports in both modes (only the scan hops into ``u_part_nw``
move, from +33 to about +11 ps of hold against a -30 ps budget). It found:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - Sign-off keeps every register on a port path within 5% of the period of the mean at every
       corner (37.5 ps at 750 ps). A branch 40 ps ahead at SS on late arrivals puts the port
       registers at or past it.
     - high
     - The branch aims 28 ps ahead. On the fifth top layout five of its control registers still
       stood 39.4 ps off the mean, so the port registers are listed to sign-off as clocked apart
       for pin timing, which is what they are; a larger lead (50 ps) was tried and padded the scan
       inputs' functional paths to -235 ps.
     - sign-off's clock check (port skew), ``make b17-top-signoff``
   * - G2
     - The two ready registers are reached by ``tvalid`` and would join the branch, but their D is
       the look-ahead cone: ``u_reg_file.committed[157]`` to ``s_splat_tready`` (+18.5 ps at SS in
       release 1.5) loses the tree's common path below the tap (39.3 to 9.9 ps of credit) and
       ends near -44 ps.
     - high
     - Only registers that a stream input reaches through at most one gate join the branch; the
       ready registers stay on the register tree, and on the routed top move to a later leaf of it,
       since their flat setup from the ports was -7.8 and -2.3 ps on the fifth top layout while they
       kept 20.6 and 32.8 ps of hold at FF.
     - ``flow/top/trials/b17.tcl`` (the tree stage's log lists them), sign-off's slack check
   * - G3
     - Paths between a branch register and a tree register lose the credit below the tap (20 to
       29 ps at SS, 11 to 17 ps at FF): the plan's +40 ps setup and -22 ps hold for the paths the
       port registers launch were wrong.
     - medium
     - Figures corrected in the specification; the hold repair pads those paths.
     - sign-off's slack check; the record's cell counts
   * - G4
     - The plan's table mixed two ports (``s_splat_tdata[27]`` at SS, ``[29]`` at FF), its "second
       cause" (the port register 15 ps early at SS) is not there at the middle of the early and
       late arrivals, and the flow asks 23 ps of hold, not 18. Flat setup comes to about +28 ps
       at a 40 ps lead, not +60.
     - medium
     - Table redone on one port; the cause stated as the early and late spread with no common
       credit; expected figures recomputed for the 28 ps lead.
     - ``make b17-stream-margins``
   * - G5
     - One leaf at the centroid of the port registers drives a net of about 67 um to control
       registers near their logic, which is wire, not cells, and spreads the arrivals.
     - medium
     - Two leaves on one stem: the data registers near the pins and the control registers near
       their logic.
     - the tree stage's log; sign-off's port skew
   * - G6
     - A cluster's cells are not within 8 um of its centre: the channel clusters spread up to 109,
       103 and 59 um, as in release 1.5.
     - medium
     - The premise is dropped; the reach is measured from the cells as placed, which already
       counts the spread. No bound on the spread is added (listed as a weakness).
     - ``make b17-check-spares``
   * - G7
     - The plan described a refinement (the middle of a cluster's extent) that sticks on release
       1.5's layout, not the one the script runs, and the script kept its last centres, not its
       best.
     - low
     - The specification describes the script's rule; the script keeps the set with the least
       worst distance.
     - ``flow/top/spares_reach.tcl``, the spare stage's log
   * - G8
     - The partition has 24 clock gates, not 25, and only the 16 window macro gates have their
       test enable tied low; the rest take ``scan_en``.
     - low
     - Corrected.
     - ``make b17-scan-check`` (its gate count)
   * - G9
     - "Every target of release 1.6" includes ``frozen`` and ``ID`` 0x44465503, which a full-mask
       revision with ``ID`` 0x44465504 cannot meet.
     - low
     - The target reads release 1.5's table and the floor's behaviour.
     - the specification's figures table
   * - G10
     - The scan check exempts spare flops by name, so a spare flop in use would pass it.
     - low
     - The spare check fails on a spare whose inputs leave the tie net or whose output is driven,
       so a used spare cannot pass both.
     - ``make b17-check-spares``, ``make b17-check-spares-fails``
   * - G11
     - Equivalence cannot show the floor: the reference RTL holds the same floor.
     - low
     - Stated: equivalence proves the synthesized floor equal to release 1.6's patch; the floor's
       behaviour rests on the testbench's floor cases and the mutants.
     - sign-off's equivalence, bench, gate simulation and mutants
   * - G12
     - The abstract comparison ran only at hand-off, after the top was built on the new LEF, and
       the views comparison cannot fail.
     - low
     - The top's stages and sign-off run the abstract comparison first. The views comparison was
       dropped: the release's view tables have other sizes than release 1.5's, so the project's
       comparison refuses them; the budget check judges the ports.
     - ``make b17-abstract-compare``, ``make b17-check-port-budgets``
