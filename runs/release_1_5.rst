Release 1.5: 1333 MHz grade
===========================

Release 1.4's function (``STATUS`` bit 6, ``ID`` 0x44465502) at 750 ps, in release 1.1's footprint,
built from synthesis at both levels in ``build/b15`` (specification, Release 1.5: 1333 MHz grade).
The figures below come from the runs named in the runs table (part-1333-1, top-1333-9 and
flat-1333-1) of the layouts that commit c078503's flow builds; the timing through the window
macros and the banks rests on typical-only models with a 10% derate, so every margin at a macro pin
is an estimate.

What limits 750 ps
------------------

Release 1.4's layouts timed at 750 ps (``make b15-paths-before``) failed in 14 classes, worst -59.1 ps
flat at the splat input, and synthesis at 750 ps of release 1.4's RTL met the period by its own
estimate with 0 and 1 ps to spare (the specification's tables). The grade closes both levels at
750 ps. What is left thinnest is the top's stream inputs, where the window between setup at SS and
hold at FF is set by the clock: the port registers' capture is clocked about 70 ps before the mean
arrival at SS and only a few ps before it at FF, so the hold buffers that FF needs cost setup at
SS, and the top alone keeps +7.7 ps of setup and +8.5 ps of hold there (below).

The attempts
------------

==================  ============================================  ================================
Run                 What was tried                                Result
==================  ============================================  ================================
part-1333-1         the grade's partition: synthesis at 750 ps,   placed +8.6 ps (ideal clock),
                    the split merge sum, release 1.3's flow       after the tree +15.4, sign-off
                                                                  +33.7 / +11.4 ps, SIGNOFF PASS
top-1333-1          the first top: stream slices (skid            routed -32.0 ps: the slices'
                    buffers), record arrival register, strips     paths carry 125 ps of hold
                    under soft blockages                          buffers (-37.7), compositor,
                                                                  slicer and divider -21 to -32
top-1333-2          the slices' registers clocked from the        routed -81.8 ps, left; the
                    tree's root                                   review then refused the slices
                                                                  (R1, R2)
top-1333-3          port registers with a look-ahead ready in     routed -34.7 ps: slicer -34.7,
                    place of the slices                           divider -34.5, inputs -2.3
top-1333-4          a ten-stage divider and a 32-entry output     placed -97.1 ps at 80.7% of the
                    buffer (a 16-entry one gave 842 beats a       rows: the pocket too full;
                    kcycle), the port registers clocked early     stopped at placement
top-1333-5          the row and slice blends as two summed        placed +5.0 ps at 81.5%; the
                    products                                      spares stage could not legalize
                                                                  (DPL-0033); stopped
Vt trial            top-1333-3's routed database through a        -34.7 to -31.9 ps with the bars
                    threshold step: the long paths' cells to      on SLVT inverters and scan flops
                    SLVT of the same footprint                    kept, -1.8 without them, +0.2
                                                                  without the bar on buffers
top-1333-6          port registers clocked early, buffers moved   -25.6 ps (depth ready, m_rgb,
                    out of the strips, no soft blockages, Vt      slicer)
                    step
top-1333-7          neither                                       -18.6 ps
top-1333-8          buffers moved out of the strips only          +5.4 ps on the router's
                                                                  extraction; sign-off -6.5 ps at
                                                                  the splat input and 2.41% VDD
                                                                  drop at a leaf buffer in a strip
top-1333-9          soft blockages over the strips again, the     sign-off +8.8 / +3.1 ps, IR
                    Vt step with its own swaps, hold give-back    1.06% / 1.24%, SLVT 24.8%:
                    and the stream inputs' paths, cap 24.8%       kept
==================  ============================================  ================================

The partition closed at its first layout. At the top three RTL changes for speed were tried
beyond the plan's (the ten-stage divider, the two-product blends, and the slices before them) and
all were left out; the top closes with the plan's three patches and the Vt step. The slices, the
ten-stage divider with its buffer and the two-product blends stay in the history of commit 50d643a.

RTL changes
-----------

=======================  ===================================  ===========  =====================
Patch                    Class                                Cycles       Cells
=======================  ===================================  ===========  =====================
``stream_registers``     input streams                        splat beat   56 port flops, a
                                                              to cell 7;   fourth depth queue
                                                              depth +1     entry
``record_arrival``       record hand-off                      +1 a record  41 flops, a gate
``merge_split``          merge loop                           merge 1      partition 8,599
                                                                           synthesized cells
                                                                           (7,870 without)
=======================  ===================================  ===========  =====================

The bench's workload run gives 1,000 splat and 997.9 output beats a kcycle, as release 1.4. No
beat waits in front of the flow control: ``s_splat_tready`` rises 139 edges after a main reset, as
in release 1.4 (``make b15-reset-check``), and the stream assertions fail on copies with the
look-ahead broken (``make b15-stream-assertions-fails``: 1 and 40 assertion failures).

Sign-off
--------

Partition (``make b15-part-signoff``, sign-off 1.6d)::

  SIGNOFF PASS dfu_part_1333: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup +33.7 ps, hold +11.4 ps; IR 0.34% VDD, 0.35% VSS (at most 1); power 15.1 mW (goal 20)
  coverage 100% lines, 99.2% branches; mutants 93.3% all, 90% control
  cells 10,602, 1,426.2 um2, SLVT 11.1%; spares 160 (1.5%), 10 clusters

Top (``make b15-top-signoff``)::

  setup +8.8 ps, hold +3.1 ps; IR 1.06% VDD at clkbuf_3_4__f_clock_root4107 (128.3, 114.2),
  1.24% VSS at clkbuf_leaf_98_clock_root4107 (133.8, 169.6) (at most 2); power 117.4 mW
  coverage 100% lines, 99.2% branches; mutants 90% all, 85% control; equivalence, bench,
  gate simulation, crossings, DRC on sampled windows and LVS pass
  open: placement (117 bounding-box overlaps), macros (15,748): the 'tool:' rows, re-checked on
  this layout; the project's polygon check passes all 98,565 instances
  cells 26,939, 4,208.0 um2, SLVT 24.8%; spares 464 (1.7%), 29 clusters, revision 0x02

The top's first run on this layout ended SIGNOFF FAIL on the two bounding-box rows, since their
pending rows for the grade were not yet written; the run after them, with the same figures, ends::

  SIGNOFF OPEN dfu_top_1333 (not signed off): 27 passed; open: placement, macros

Classes against the plan
------------------------

Worst setup slack at SS in func mode, flat on the sign-off netlists and parasitics (``make
b15-paths-after``), release 1.4 at 750 ps (the plan's table) and the grade:

==============================  ===========  ===========  =========================================
Class                           Release 1.4  Grade        Means
==============================  ===========  ===========  =========================================
Input streams                   -59.1        +7.3         port registers, look-ahead ready
Slicer                          -51.1        +10.0        synthesis at 750 ps, the top's Vt step
Slicer divider                  -39.1        +11.0        synthesis at 750 ps, the top's Vt step
Compositor                      -20.2        +17.1        synthesis at 750 ps
Bank read to register           -30.6        +21.3        synthesis at 750 ps
Register port                   (top) -16.9  +18.5        synthesis at 750 ps
Output stream                   -25.5        +33.3        synthesis at 750 ps
Blur                            -48.8        +33.8        synthesis at 750 ps
Merge loop                      -32.0        +34.2        split sum
Window macro read to register   (none)       +34.4        synthesis at 750 ps
Read-modify-write, other        -42.2        +38.0        synthesis at 750 ps
Normalization divider           -32.0        +39.5        synthesis at 750 ps
Window clear and schedule       -16.8        +39.5        synthesis at 750 ps
Register to window macro        -35.4        +43.0        synthesis at 750 ps
==============================  ===========  ===========  =========================================

The block closes at 750 ps with 7.3 ps to spare flat, so its period at SS could go to about 743 ps
on these layouts, limited by the splat inputs; the merge loop, with 34.2 ps at its worst copy,
would close at about 716 ps. The macro classes rest on the derated typical views.

Project checks
--------------

==========================  ====================================================================
Check                       Result
==========================  ====================================================================
Flat timing                 PASS: setup +7.3 ps, hold +3.2 ps over func and shift at SS, TT, FF
Port budgets                PASS: every port of the four copies, both modes, three corners,
                            least margin 7.0 ps (``scan_out`` hold, ``u_part_ne``); the budget
                            cut by 150 ps is refused
Skew, main domain           45.7 ps at SS (44.3 at FF), at most 100
SLVT                        top 24.8%, partition 11.1%, at most 25
Utilization                 FAIL, 35.4% against 52% (the open item of release 1.1's outline)
Spares                      partition PASS (reach 24.0 um, limit 30); top FAIL on reach alone:
                            45.961 um from a divider register to cluster c01, limit 40 (every
                            spare tied, open, LVT, off the straps, flops on the tree, revision
                            0x02); the driven, missing and untied cases refused at both levels
Scan shift                  PASS through every chain of both levels; a cut chain caught
Reset check                 PASS on RTL and the routed netlists
Pins of release 1.1         PASS, 182 pins
Hand-off SDC                PASS, 0 warnings, equal slacks in a fresh session
Equivalence, partition      EQUIVALENT (routed netlist against the grade's RTL)
==========================  ====================================================================

Top alone at the stream ports (``scripts/input_port_margins.tcl`` on the sign-off netlist and
parasitics): setup at SS +7.7 ps (splat data), +21.4 (splat control), +25.5 (depth data), +18.8
(depth control), +39.5 (``m_rgb_tready``); hold at FF +8.8, +9.7, +17.6, +8.5 and +28.6 ps. The
base's margins (15 ps of flat setup at the stream inputs, 10 ps of top-alone hold at FF) are not
reached; both sign-off checks pass.

Budgets and their rebudget
--------------------------

The grade's set was first checked on release 1.4's layouts at 750 ps: there the record outputs
missed it by 40.5, 48.4 and 1.0 ps (``u_part_nw``, ``u_part_ne``, ``u_part_se``), since release
1.4's top takes 498 ps for its record select. On the grade's layouts, with the arrival register,
the same outputs keep +138 to +241 ps of setup and every other port at least 7.0 ps, in both
modes at SS, TT and FF. The rebudget from the grade's flat timing therefore changes no budget:
moving time to the partition's record outputs would need the partition laid out again for margin
that it does not use (it keeps +33.7 ps inside).

Vt, power and the strips
------------------------

The top's placement keeps SLVT buffers, inverters and scan flops barred (19.3% SLVT placed); the Vt
step then moves 1,284 cells of the paths under 5 ps to SLVT, gives seven back for hold, moves 27 on
the stream inputs' paths, and recovers 967 cells to LVT: 24.8% at the end. Power is 117.4 mW at the
top and 15.1 mW a copy, against 111.3 mW and 14.8 mW at 833 ps. The strips beside the banks take
buffers only: top-1333-8, without the blockages, had 305 registers and a leaf buffer in them and
read 2.41% of VDD drop at that buffer; top-1333-9 reads 1.06% and 1.24%, its worst VSS point a
leaf buffer at the upper edge of a north strip. ``make b15-ir-strips`` compares the drop maps and
the strips' cells with release 1.4's:

===================================  ====================================  ====================================
Strip                                Release 1.4                           Grade
===================================  ====================================  ====================================
South-west (x 71 to 110, y 70-72)    242 cells, 56 registers, 126.8 uW     53 cells, 9 registers, 19.9 uW
South-east (x 130 to 168)            226 cells, 74 registers, 168.5 uW     37 cells, 2 registers, 10.1 uW
North-west (y 167 to 170)            324 cells, 75 registers, 28.1 uW      138 cells, 29 registers, 24.4 uW
North-east                           260 cells, 100 registers, 75.3 uW     123 cells, 48 registers, 60.4 uW
Worst drop, VDD                      8.17 mV (1.17%), south-east strip     7.41 mV (1.06%), in the pocket
Worst drop, VSS                      7.92 mV (1.13%), north-east strip     8.65 mV (1.24%), a leaf buffer at
                                                                           the north-east strip's edge
===================================  ====================================  ====================================

Clean checkout
--------------

A clean clone of commit bfb4fe6 ran ``make signoff-1.5``: ``checks: 25 passed, 2 failed``. The
partition SIGNOFF PASS (28 passed) and the top SIGNOFF OPEN on the two 'tool:' rows (27 passed),
with the figures above; the final DEFs equal the working build's (partition b2865e15, top
1286e45a). The two failures are the top's spare reach and the partition's utilization (below). A clean
clone of commit 0e61794 then built release 1.3's partition and top and release 1.4's changed top
(``make b13-part-views b13-top-gds b14-layout``) with the tree script that the grade extended: their
DEFs are the recorded ones (439ada59, 0744bc56 and 605e2a4e). CI from a clean
clone of 91909ec passed (20 passed, 0 failed, about 32 minutes).

Open or weak
------------

* The top's spare reach: one divider register lies 45.961 um from the nearest cluster (40 asked).

* The two 'tool:' rows at the top; the partition's 52% starting utilization (35.4%).
* The base's margins at the stream inputs: 7.7 ps of setup (15 asked) and 8.5 ps of hold at FF
  (10 asked), set by the capture clock's placement against the mean arrival at the two corners.
* The top's hold keeps +3.1 ps at sign-off and the flat hold +3.2 ps, thinner than release 1.3's
  8.2 ps; the top's SLVT share is 24.8%, 0.2 points under the limit, so a late change has little
  SLVT left.
* Review S1 to S3 of the stream port registers (design review): frames under three pixels wide
  and one-pixel frames are outside the specified sizes; a ``COMMIT`` on the edge a start beat is
  taken now counts for that frame (interface specification, note added). The reviewer's suggested
  assertion that no depth beat is counted before the previous frame is released is not added.
* The top's last sign-off VSS drop sits at a leaf buffer at the edge of a strip: the soft blockage
  lets buffers in.
