Release 1.6: opacity floor in metal
===================================

Release 1.6 empties every record whose opacity is below 8 and moves ``ID`` to 0x44465503, by a
metal-only change of release 1.5's routed partition and of release 1.5's routed top. The plan is the
specification's section "Release 1.6: opacity floor in metal"; its review is in the design review,
"Release 1.6". The figures come from the working build of the flow of commit ed9240b (layouts),
with the timing stage of 04567ca, and from the sign-off runs part-1333-rev3-1 and top-1333-rev3-1
and the flat run flat-1333-rev3-1, unless a line says otherwise.

The change request
------------------

* A record with ``a = floor(B_weight / D)`` below 8 leaves the partition empty (``a``, ``p_R``,
  ``p_G``, ``p_B`` all zero); ``D = 0`` records stay zero; records with ``a`` of 8 or more are
  unchanged.
* ``ID`` reads 0x44465503, by the revision field's bit 0 moving from its TIELO to the TIEHI beside
  it.
* Nothing else changes: record count and order, the hand-off, ports, latency, throughput, clocks
  and modes.

The RTL is ``eco/opacity_floor.patch`` after release 1.5's patches; its synthesized netlists
(8,443 cells at the partition, 23,425 at the top) are the reference for equivalence and are not
laid out.

Feasibility and what the layout gave
------------------------------------

The plan builds the floor from a spare flop that holds "every bit of ``a`` so far is zero" and
gates each field's new quotient bit at steps 7 to 9 (the specification gives the gates and nets).
The estimate before routing (``make b16-part-estimate``) put the cost of the gate in front of each
quotient register at 21 to 49 ps of placement-estimated margin. The routed change, timed on its
extracted wires (``build/b16/part_eco/final.log``), against release 1.5's database timed the same
way:

==============================  ======  ============  ==========  ==============
Path                            Wire    Setup at SS   Hold at FF  Base, setup
==============================  ======  ============  ==========  ==============
divider to ``quotient[30]`` D    2.1    +106.3        +45.0       +128.3
divider to ``quotient[20]`` D    3.1    +100.5        +43.2       +131.8
divider to ``quotient[0]`` D    11.3    +65.8         +54.7       +108.9
divider to ``quotient[10]`` D   13.0    +94.8         +53.8       +127.8
``keep`` (c07 to c05)           42.2    +320.9        +43.2       new
``steps``                        1.3    +320.9        +84.3       new
``zero`` loop                    0.8    +352.3        +25.5       new
==============================  ======  ============  ==========  ==============

The wire column is the net's own routed length in um. The worst setup and hold of the whole
partition are the base's on the same extraction (+27.6 ps and +10.3 ps against +27.6 and +10.2).
The divider's remainder paths through the four old D nets keep at least +58.6 ps. The hold paths
from ``zero`` start on the ungated ``clk`` leaf and end on the divider's gated leaf, 10.3 ps later
at FF; they keep +43.2 ps.

First versions of the metal stage, in order:

============  ===========================================================================
Run           What and result
============  ===========================================================================
part-rev3-1   cut each freed pin's wire on M1 to M3: stopped, since three branches reach
              their quotient pins from M4 and cutting them would reach V3 and M4
part-rev3-2   the part above M3 held as a stub of its net: routed with no marker, but the
              router moved the VIA34 at ``quotient[0]`` and ``quotient[20]`` by one track and
              took away the M4 jog at ``quotient[30]``: seven layers change
part-rev3-3   the changed nets' wire above M3 given to the router as fixed wire: the router
              does not join such wire, rerouted ``_03614_`` on M1 to M4 and left 37 markers
part-rev3-4   all of the changed nets' kept wire fixed: the same, with 220 new pieces on
              ``_03614_`` alone
part-rev3-5   the old nets routed first and last to give way: ``_03614_`` was routed anew
              with an M4 piece 20 um from the change
part-rev3-6   kept: as part-rev3-2, with the stub keeping the wire segment below its via
              (the same result, seven layers); the timing stage read no SPEF until the
              review (F1), and was run again
============  ===========================================================================

Spares used and left
~~~~~~~~~~~~~~~~~~~~

==========  ===================================================================  ====  ==============
Cluster     Used                                                                 Used  Left
==========  ===================================================================  ====  ==============
c07         ``flop_0`` (zero), ``oai21_0``, ``nor2_0``, ``nand2_0``, ``nand2_1``,  8     6 gates
            ``ao22_0``, ``aoi21_0``, ``inv1_0``
c05         ``ao22_0``, ``nand2_0``, ``inv1_0``                                  3     10 and the flop
others      none                                                                 0     13 and the flop
top         none of the 464 spares; the revision's ``rev_alt_0`` (TIEHI) now     0     464
            drives bit 0 and ``g_bit[0]``'s TIELO is open
==========  ===================================================================  ====  ==============

The maps with the used cells marked are ``runs/spare_map_part_rev3.tsv`` and
``runs/spare_map_top_rev3.tsv``. ``make b16-check-spares`` passes the partition (the used pins as
listed, every other spare pin tied and every other output open) and refuses a used spare input
put back on its tie net (``make b16-check-spares-fails``); at the top it reads ``ID``'s byte as
0x03 and fails only on release 1.5's open reach item (45.961 um against 40).

Masks
~~~~~

``make b16-masks`` counts the shapes added and removed on each layer against release 1.5's DEFs (a
via counts on its cut and both metals):

=====  =======================  =================
Layer  Partition added/removed  Top added/removed
=====  =======================  =================
M1     35 / 21                  1 / 1
V1     31 / 20                  1 / 1
M2     163 / 61                 8 / 4
V2     72 / 11                  4 / 2
M3     118 / 29                 6 / 3
V3     2 / 4                    0 / 0
M4     4 / 7                    0 / 0
=====  =======================  =================

Twenty-one nets change at the partition, in 7 squares of 10 um, and one at the top, in 2. The
V3 and M4 shapes are the two VIA34 moved by one track (``_03477_`` at ``quotient[0]`` and
``_03588_`` at ``quotient[20]``, with the M4 segments that end on them) and the M4 jog of
``_03614_`` at ``quotient[30]`` with its two vias. So the release changes seven masks, M1 to M4
and V1 to V3, the plan's set; V0, V4 to V9, M5 to M9 and Pad are unchanged at both levels
(sign-off ``frozen``). M1's changes are via landings within the cells' pins.

The partition's views
~~~~~~~~~~~~~~~~~~~~~

The abstract equals release 1.5's in its 172 pins, outline and 344 obstruction lines (``make
b16-part-views``; the writer orders the pins otherwise). The timing views were written again, a
corner a session, and compared arc by arc (``make b16-views-compare``): every one of the 170
pins differs a little, the largest by 1.34 ps at SS (``pix_valid``'s setup and hold, by the same
amount over the whole table), 0.86 ps at TT and 0.58 ps at FF, then ``scan_in[1]`` by 0.51 ps;
every other arc by 0.05 ps or less. The new wires couple to clock nets of the partition (0.82 fF
to ``clknet_0_clk`` and 1.16 fF to the divider's gated leaf on the changed extraction), and the
``clk`` pin's capacitance rose from 1.4098 to 1.4124 fF. Flat, every port of every copy keeps
its budget with the same least margin as release 1.5, 7.0 ps, and the ports' own slacks move by
0.2 ps at most (functional mode, worst of the four copies over the three corners, in ps, from
flat-1333-1 and flat-1333-rev3-1):

========  ===  ===================  ===================
Ports     Dir  Setup, 1.5 and 1.6   Hold, 1.5 and 1.6
========  ===  ===================  ===================
pix_      in   123.2, 123.2         80.7, 80.8
cell_     in   203.9, 204.0         101.5, 101.5
cell_     out  226.0, 225.9         61.5, 61.5
cfg_      in   142.4, 142.4         63.4, 63.4
win_      out  259.6, 259.5         49.8, 49.8
rst_n     in   214.1, 214.2         105.6, 105.6
scan_in   in   290.9, 290.7         52.4, 52.3
scan_out  out  407.1, 407.0         40.6, 40.6
========  ===  ===================  ===================

Records and pixels that the floor changes
-----------------------------------------

From the reference model with and without the floor, on the committed cases of the changed
testbench (``tests/gen_cases_rev3.py --changes``). A record is "shown" when restoring it alone
changes an output pixel:

============  ================================  =======  =====  ==============  =====  =======  =====  =====  =====  =====  =====
Case          Frames                            Emptied  Shown  Pixels changed  Share  Largest  Mean   By 1   2-7    8-63   64+
============  ================================  =======  =====  ==============  =====  =======  =====  =====  =====  =====  =====
basic         128x192, 128x192, 128x192         7        7      12248 of 73728  16.6%  26       2.3    5343   6645   260    0
markers       128x128, 128x128, 128x128         8        5      28404 of 49152  57.8%  730      3.4    8594   17584  2222   4
pressure      65x512, 80x256, 65x300            23       19     12088 of 73260  16.5%  15       2.2    4103   7957   28     0
settings      128x192, 192x64, 64x320, 256x128  26       21     53054 of 90112  58.9%  157      2.2    22090  30120  838    6
stale         64x640                            5        5      20246 of 40960  49.4%  730      34.6   5082   11507  2132   1525
stalls        192x128, 192x128                  0        0      0 of 49152      0.0%   0        0.0    0      0      0      0
tail          128x256                           6        3      12967 of 32768  39.6%  15       2.2    4694   8187   86     0
workload      128x256, 128x256, 128x256         24       18     51820 of 98304  52.7%  120      3.1    13520  35914  2368   18
floor_levels  256x128, 256x192                  41       41     76081 of 81920  92.9%  1023     77.8   1778   22502  24319  27482
floor_edges   65x112, 64x64                     12       12     10596 of 11376  93.1%  1023     247.1  0      1986   2032   6578
============  ================================  =======  =====  ==============  =====  =======  =====  =====  =====  =====  =====

The largest changes (730 in markers and stale, 1023 in the floor's own cases) are pixels where the
emptied record held most of the opacity in front of the sampled depth; where nothing is left the
pixel falls to 0. The 21 records of the locked cases that no pixel shows alone are all in slice 7,
which a pixel sees only behind the other seven. ``floor_edges`` holds the one-pixel last column
and the 48-line last row with sparse splats, since a full white edge does not reach the floor
(design review, F2).

Function checks
---------------

* The changed testbench on the changed RTL: all 12 runs pass (``make b16-floor-bench``), and in
  sign-off at both levels.
* Seen and confined (``make b16-floor-confined``): release 1.5's testbench on the changed RTL
  fails exactly the 12 of 13 tests whose cases have an emptied record or read ``ID``, each
  failure an output beat that the floor changes or the other release's ``ID``, and passes stalls;
  the changed testbench on release 1.5's RTL fails the same tests and both floor tests. The
  judgement refuses release 1.5's testbench on release 1.5's RTL
  (``make b16-floor-confined-fails``).
* Floor mutants (``make b16-floor-mutants``): 18 of 19 caught; ``steps_dividing`` (the
  ``dividing`` term dropped from ``floor_steps``) survives every run and is equivalent, since the
  step count reads 7 only while dividing.
* ``a_frame_release`` holds in the stalls and pressure runs and fires on a copy whose
  look-ahead misses a frame end (``make b16-depth-assertion-fails``).

Sign-off
--------

Run part-1333-rev3-1, ``signoff run signoff/dfu_part_1333_rev3.toml``, sign-off 1.6d::

   PASS  frozen       19 of 19 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     lines 100 %, branches 99.2 %
   PASS  mutants      93.3 % (28 of 30), control 90 % (18 of 20)
   PASS  slack        setup +33.4 ps (scan_in[0] to u_ingress.in_frame_end SI), hold +11.4 ps
   PASS  drc          3 of 3 items passed (36 of 144 windows)
   PASS  lvs          7 of 7 items passed
   PASS  ir           0.35 % (at most 1)
   PASS  power        15.1 mW
   SIGNOFF PASS dfu_part_1333_rev3: 29 passed

Run top-1333-rev3-1, ``signoff run signoff/dfu_top_1333_rev3.toml``::

   PASS  frozen       figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=1
   PASS  equiv, rtl, bench (16 runs), gatesim, coverage (100 %, 99.2 %), mutants (90 %, 85 %)
   PASS  slack        setup +8.8 ps, hold +3.1 ps
   PASS  drc          (116 of 576 windows), lvs, levels
   PASS  ir           VDD 1.06 %, VSS 1.24 % (at most 2)
   PASS  power        117.4 mW
   SIGNOFF OPEN dfu_top_1333_rev3 (not signed off): 28 passed; open: placement, macros

The two open items are the 'tool:' rows of every top of this project, re-checked on this layout:
117 and 15,748 overlaps of boxes, release 1.5's figures; the project's polygon check passes all
98,565 instances (``make b16-overlap``). At the top ``frozen`` counts the two revision ties as one
added and one removed, since it counts a cell by its connections; no instance was added or
removed. The partition's setup is 0.3 ps below release 1.5's (+33.7 ps) on the same port path,
whose cells and wires did not change; the partition's extraction moves with the new wire nearby.
The 'rtl' check at the top rests on random runs for 441 of 15,319 points (the compositor's
products), as in release 1.5.

The router's own rule check over each whole level (``make b16-router-drc``): the top shows none;
the partition, read from its DEF, shows the 184 end-of-line markers of the ports on the notch's
edges and no other, as release 1.5's DEF read the same way does.

DRC beyond the sampled windows: eight more draws of the partition's deck, each a run of its own
(``make b16-drc-windows``, ``--seed 1`` to ``8``), all passing. With the sign-off run's own draw
(36 of 144 windows a run) they checked all 7 squares of 10 um that hold a changed shape; four draws
had left the square at the notch's corner (40 to 50 um) undrawn, so the set was doubled. The window
check refuses a square that no draw holds (``make b16-drc-windows-fails``). The four copies are
the partition turned by N, S, FN and FS, which keep every rule's direction, and the changed
squares lie inside the partition, 1.07 um or more from the notch's edge and away from the top's
own wire, so the partition's draws stand for the four copies; the top's own DRC run (116 of 576
windows) was not aimed at them. The 13 rule classes that stock blocks break stay unjudged at the
partition (9,625 markers), and 17 at the top (283,256), as in every release.

Flat timing and the project's checks
------------------------------------

============================  ===============================================================
Check                         Result
============================  ===============================================================
Flat timing (flat-1333-       +5.2 ps setup, +3.2 ps hold over both modes at SS, TT and FF;
rev3-1)                       the worst setup path is release 1.5's (``s_splat_tdata[27]`` to
                              ``u_splat_in.beat_data[27]``), its cells and wires equal to 0.0
                              ps, with the input delay's reference clock pin 2.1 ps later
                              (``u_back.u_comp.word_data[7]`` at 406.8 ps against
                              ``u_back.u_slicer.blend_y[99]`` at 404.7 ps)
Port budgets                  every port of the 4 copies within the grade's set, both modes,
                              three corners, least margin 7.0 ps; a cut budget is refused
Skew                          45.7 ps at SS, 44.6 at TT, 44.3 at FF over 10,201 registers
SLVT                          24.8% top, 11.1% partition
Utilization                   35.4% of the notched core (open, release 1.1's outline)
Scan shift                    every chain of both levels shifts; a cut chain is caught
Reset checks                  pass on the changed RTL and on the final netlists (``ID`` read
                              back as 0x44465503)
Hand-off                      ``make handoff-1.6``: the changed partition's database, DEF,
                              netlist, GDS, abstract, three timing views, spare map, change
                              list, change note and constraint set; the changed top's database,
                              DEF, netlist, GDS, spare map, change list and change note
============================  ===============================================================

Release 1.5's open items: the top's spare reach (45.961 um) and the partition's utilization
(35.4%) do not move, since no cell moved. The base's margins at the stream inputs stay missed:
flat setup at the stream inputs reads +5.2 ps against 15 (release 1.5: +7.3 ps), on the same path
with its reference clock pin 2.1 ps later, as above; the top-alone hold at the input ports (+8.5
ps against 10) was not measured again, since no input path of the top changed.

Clean checkout
--------------

A clean clone of commit 759ac80 ran ``make signoff-1.6``: ``checks: 33 passed, 2 failed``. It built
release 1.5's base from synthesis (final DEFs b2865e15 and 1286e45a, release 1.5's recorded
checksums), applied both changes (DEFs 5c129504 and 0519516a, the working build's) and gave the
figures above: partition SIGNOFF PASS (29 passed), changed top SIGNOFF OPEN (29 passed, the lock
check included; open: placement, macros), flat +5.2 / +3.2 ps, port budgets least margin 7.0 ps,
all 7 changed squares drawn by the nine DRC runs. The two failures are release 1.5's open items:
the top's spare reach (45.961 um against 40) and the partition's utilization (35.4% against 52%).
An earlier clean clone of c953364 stopped at once, since release 1.5's RTL copy was not made
before its base was read; 759ac80 makes it. CI passed from a clean clone of c953364: 23 passed, 0
failed, in 62 minutes beside the release run.

Runs
----

================  ================================================================================
Run               What and result
================  ================================================================================
part-1333-rev3-1  the changed partition's sign-off: SIGNOFF PASS, 29 passed (a first run of the
                  same layout failed only on the record check, which needed ``--record``)
top-1333-rev3-1   the changed top's sign-off: SIGNOFF OPEN, 28 passed, open only on the two 'tool:'
                  rows
flat-1333-rev3-1  flat timing on both runs: +5.2 / +3.2 ps
================  ================================================================================

Open and weak
-------------

* The two 'tool:' rows at the top, the partition's utilization and the top's spare reach, as in
  release 1.5.
* The stream inputs' base margins: flat setup +5.2 ps against 15 and top-alone hold +8.5 ps
  against 10.
* Seven masks change, not the five that a change on M1 to M3 alone would take: the router moved
  two vias and took away one jog above M3 at the freed quotient pins.
* The ``zero`` flop is off the scan chains: scan capture into the four quotient registers can be
  unknown, and the pattern set must mask them or hold ``step[3]`` low (design review, F7).
* Records are checked through the pixels they make; the testbench has no record monitor, since
  sign-off refuses a bench that reaches inside the design. 21 emptied records of the locked cases
  change no pixel alone.
* ``tests/cases_rev3`` repeats the locked cases' input files (15 MB).
* Every margin at a macro pin is an estimate: the macros' timing is typical-only with a 10%
  derate.

The picture of the changed partition, with the used spares in green and the change's new wire in
white, is ``runs/b16_part_change.png`` (``make b16-pictures``); the routed layouts of both levels
are ``runs/b16_part_route.png`` and ``runs/b16_top_route.png``.
