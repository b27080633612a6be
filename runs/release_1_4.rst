Release 1.4: output back-pressure flag in metal
===============================================

Release 1.4 adds ``STATUS`` bit 6 (output back-pressure) and moves ``ID`` to 0x44465502 by a
metal-only change of release 1.3's routed top; the partition is release 1.3's. The plan is the
specification's section "Release 1.4: output back-pressure flag in metal"; its review is in the
design review, "Release 1.4". The figures below come from the working build of commit 44d79f3
(``make b14-top-signoff`` with ``--record``, then the project's checks, run by run as
``make signoff-1.4`` runs them), unless a run says otherwise.

The change request
------------------

* ``STATUS`` bit 6: set by a rising edge of ``clk`` with ``m_rgb_tvalid`` high and
  ``m_rgb_tready`` low, readable from the next cycle, write 1 to clear, a set and a clear together
  leave it set, the main reset clears it.
* ``ID`` reads 0x44465502 (revision byte 0x02).
* Nothing else changes.

The RTL is ``eco/backpressure_flag.patch`` (on release 1.1's gates and the revision field); its
synthesized netlist, 21,592 cells, is the reference for equivalence and is not laid out.

Feasibility and what the layout gave
------------------------------------

The plan found the nets by function in the base's netlist (``make b14-nets``), set the flag flop
beside the register bridge (cluster c23, leaf ``clknet_leaf_143``), formed ``nstall`` at the
output stage (cluster c14) and sent it north once. A first form (run top-rev2-1) put the flop in
cluster c22 with the read term ahead of the read hold's enable mux, and routed every net that lost
a pin again whole on M2 to M5: it met timing (crossing +435.6 ps setup, +104.0 ps hold; read path
+69.0 and +73.1 ps) and passed ``frozen``, but changed about 500 shapes above M3, most of them the
tie nets' M4 and M5 trunks. The review asked for a cut in place (design review, C6). The second
form, kept, cuts each losing net at its freed pins on M1 to M3 only and asks every new wire to
keep to M2 and M3; c22's tie net reaches its cells on M4, so the flag moved to c23.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

=======  ========================================================================  ====  ====
Cluster  Used                                                                      Used  Left
=======  ========================================================================  ====  ====
c14      ``nand2_0`` (``nstall``), ``buf4_0`` (the crossing)                       2     14
c23      ``nand2_0`` (``nclear``), ``nand2_1`` (``nkeep``), ``inv1_0`` (flag),     7     9
         ``aoi21_0`` (D), ``flop_0`` (the flag), ``nor2_1`` (read select),
         ``ao22_0`` (read hold's D)
others   none                                                                      0     16 each
=======  ========================================================================  ====  ====

Revision: ``rev_alt_0`` (TIELO) now drives bit 0 and ``rev_alt_1`` (TIEHI) bit 1; the two tie
cells they replace stay, open. Of the 464 spare cells 9 are used; the spare check passes on the
changed top with the change list (``make b14-check-spares``: 32 pins as listed, 9 spares used,
every other spare pin tied and every other output open, revision byte 0x02) and refuses a used
spare input put back on its tie net (``make b14-check-spares-fails``). The map with the used
cells marked is ``runs/spare_map_top_rev2.tsv``.

Masks
~~~~~

``make b14-masks`` counts the shapes added and removed on each layer against the base's DEF (a
via counts on its cut and both metals, as sign-off counts it); 21 nets changed, in 21 squares of
10 um:

=====  =====  =======
Layer  Added  Removed
=====  =====  =======
M1     31     22
V1     31     22
M2     690    80
V2     402    19
M3     632    46
V3     3      6
M4     7      16
V4     1      2
M5     3      4
=====  =====  =======

So nine layers change as sign-off counts them, M1 to M5 and V1 to V4, the plan's set. M1's
changes are VIA12 landings within the cells' pins. The 42 shapes above M3 are the router's:
``_04517_``'s branch joined its M5 trunk by a VIA45 and a VIA34 (its M5 segment split, the same
metal), ``net2630`` lost three M4 pieces and a VIA34 of its own, and the crossing took one M4 jog
with two VIA34. V5 to V9, M6 to M9 and Pad are unchanged (sign-off ``frozen``).

New paths
~~~~~~~~~

Worst setup at SS and hold at FF through each changed net, on the flow's extraction of the
changed top (``build/b14/layout/eco_paths.txt``); sign-off's slack check passes every path of the
top in both modes at SS, TT and FF (worst +29.6 ps setup, +8.2 ps hold, on paths the change does
not touch):

===================  ======  ============  ==========
Net                  Wire    Setup at SS   Hold at FF
===================  ======  ============  ==========
``eco_bp_nset_c14``  3.1     +373.0        +168.3
``eco_bp_nset``      153.4   +373.0        +168.3
``eco_bp_nclear``    4.4     +191.3        +68.8
``eco_bp_flag_n``    3.8     +631.4        +43.6
``eco_bp_flag``      4.0     +631.4        +43.6
``eco_bp_nkeep``     5.2     +191.3        +49.1
``eco_bp_next``      5.5     +191.3        +49.1
``eco_bp_rsel``      3.6     +300.6        +117.4
``eco_bp_hold_d``    4.5     +66.1         +43.6
``_04517_``          49.3    +106.1        +54.1
``net3459``          13.7    +166.7        +63.0
``_06592_``          30.0    +182.1        +107.0
``_06553_``          8.6     +497.0        +60.8
``net2630``          38.6    +156.4        +109.7
``net1454``          48.2    +133.8        +81.4
``_06098_``          29.1    +161.6        +130.0
``_06449_``          8.7     +66.1         +73.4
===================  ======  ============  ==========

The estimates before routing were up to 80 ps above these (the plan's table); the crossing came out
153 um long, on M3 with M2 jogs and one M4 jog.

Sign-off
--------

Run top-rev2-3, ``signoff run signoff/dfu_top_1200_rev2.toml``, sign-off 1.6d::

   PASS  frozen       17 of 17 items passed
   figures: cells_added=2 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=21
   PASS  equiv        6 of 6 items passed  (4586 of 4586 registers' next states proved equal)
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     lines 100 % (864 of 864), branches 99.135 % (344 of 347)
   PASS  mutants      96.667 % (29 of 30), control 85 % (17 of 20)
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed  (116 of 576 windows)
   PASS  lvs          7 of 7 items passed
   PASS  ir           drop/VDD 1.1673 %, drop/VSS 1.1317 % (at most 2)
   PASS  power        111.3 mW on the run test=workload, mode func, corner TT
   SIGNOFF OPEN dfu_top_1200_rev2 (not signed off): 28 passed; open: placement, macros

The two open items are the 'tool:' rows of every top of this project (the partitions compared as
boxes: 139 and 10,966 overlaps, the same as the base's), re-checked on the changed layout; the
project's polygon check passes every instance (``make b14-overlap``). The partition's run is the
base's, SIGNOFF PASS with 28 checks, on its unchanged database.

``frozen`` passes with 0 cells moved and 0 resized, and ``base_layers`` (the same cells in the
same places, fill too) with 0 changes. Its figures give 2 cells added and 2 removed: sign-off
counts a cell by its connections, and the two revision ties that now drive nothing read as
removed while their two opposites, which drove nothing in the base, read as added. No instance
was added or removed (110,499 in both DEFs).

DRC beyond the sampled windows: two more draws of sign-off's deck (``--seed 1`` and ``2``, each a
run of its own) passed, and with the run's own draw they checked all 21 windows of 10 um that
hold a changed shape (``make b14-drc-windows``; the window check refuses a window that no draw
holds). The 17 rule classes that stock blocks break stay unjudged (278,090 markers), as in every
release. The router's own rule check over the whole changed top finds no violation
(``make b14-router-drc``).

Flat timing and the project's checks
------------------------------------

===========================  ==============================================================
Check                        Result
===========================  ==============================================================
Flat timing (flat-rev2-2)    +23.9 ps setup, +8.2 ps hold over both modes at SS, TT and FF;
                             the worst setup path is the base's (``s_splat_tuser`` to
                             ``row_count[2]``, +26.1 ps there), its cells and wires equal to
                             0.1 ps, with the input delay's clock reference 2.2 ps later
Port budgets                 every port of the 4 copies within the grade's set, both modes,
                             three corners, least margin 10.4 ps; a cut budget is refused
Skew                         63.6 ps at SS, 52.3 at TT, 47.6 at FF over 10,061 registers
SLVT                         21.0% top, 10.9% partition
Scan shift, top              every chain shifts, order equal to the chain file; a cut chain
                             is caught
Reset checks                 pass on the changed RTL and on the final netlist (``ID`` read
                             back as 0x44465502)
Stream inputs, flat setup    +23.9 ps (target at least 15)
Hand-off                     ``make handoff-1.4``: database, DEF, netlist, GDS, spare map,
                             change list and change note of the top; the partition's DEF,
                             GDS, LEF, spare map and constraint set
===========================  ==============================================================

The base's IR rise
------------------

The top's static drop rose from 0.86% VDD and 0.99% VSS (release 1.2, top-1200-3) to 1.17% and
1.13% in release 1.3; release 1.4 keeps 1.17% and 1.13%. ``make b14-ir-cause`` compares the drop
maps of the two sign-off runs: the rise sits in the one-row strips between the banks and the
partitions' edges. Under the south-east banks (x 122 to 152 um, y 69 to 72.6 um) the worst VDD
drop went from 3.9 to 8.2 mV, at ``u_back.u_slicer.u_divider.remainder[365]``; the strip's cells
there draw 162.5 uW in the base against 78.2 uW in the grade, since the base's placement put 54
registers there (42 before) and its rebuilt register tree three LVT clock buffers (a level-4
buffer and two leaves, 36.6 uW) where the grade had two RVT ones (23.9 uW). Above the north-east
banks (x 125 to 152, y 168 to 172) the VSS drop rose to 7.9 mV at ``spare_c28_nor2_0``, beside
an LVT BUFx12f leaf (19.2 uW, 15.5 uW in RVT before) and 73 registers (50 before), 41.3 uW against
34.6. The whole top's power is the same (111.3 mW against 111.1 mW): the drop rose because more
current is drawn in strips that the grid feeds only along their rails, not because more is drawn.

Clean checkout
--------------

A clean clone of commit 8653c71 ran ``make signoff-1.4``: ``checks: 20 passed, 0 failed``.
It built release 1.3's base from synthesis (final DEFs 439ada59 and 0744bc56, release 1.3's
recorded checksums), applied the change (DEF 605e2a4e, the working build's), and gave the
figures above: partition SIGNOFF PASS (28 passed), changed top SIGNOFF OPEN (28 passed; open:
placement, macros), flat +23.9 / +8.2 ps, port budgets least margin 10.4 ps, 21 of 21 changed
windows drawn by the three DRC runs. The clone has no lock folder beside it, so sign-off's lock
check is not applicable there; CI runs it. An earlier clean clone of 44d79f3 gave the same
layouts and 19 passed, 1 failed: the hand-off copied the base partition's spare map, which a clean
checkout had not written; 8653c71 writes it.

Runs
----

=============  ==================================================================================
Run            What and result
=============  ==================================================================================
top-rev2-1     first form (flag in c22, losing nets routed whole on M2-M5): partial sign-off run,
               frozen, equivalence, RTL, slack, LVS and DRC pass; about 500 shapes above M3
               changed; replaced after the review
flat-rev2-1    flat timing on top-rev2-1's parasitics: +26.6 / +8.2 ps
top-rev2-2     second form, first cut: it took wire ending on the M2 shape of a pin that the net
               keeps (a flop's D or SI) for hanging, and the router rebuilt that access on M4;
               the cut now holds such wire, and the route was run again
top-rev2-3     second form, kept: SIGNOFF OPEN, 28 passed, open only on the two 'tool:' rows
flat-rev2-2    flat timing on top-rev2-3 and the base partition: +23.9 / +8.2 ps
=============  ==================================================================================

Open and weak
-------------

* The two 'tool:' rows (placement and macro overlaps counted on boxes).
* ``frozen`` reports 2 cells added and 2 removed for the revision ties that change between
  connected and open; no cell was added or removed.
* Nine masks change as counted, not the five that a change on M1 to M3 alone would take: the
  router joined or reshaped three nets' own wire above M3 despite the layer setting.
* The bench is stricter than the interface's "at most two cycles" (it checks at the RTL's sampling
  edge), and its tolerance windows are not exercised by the committed runs.
* The flag flop and its gates are off the scan chains (about 70 stuck-at faults untested), and
  ``read_hold[6]``'s capture in a ``STATUS`` cycle needs masking in the pattern set.
* DRC: the stock rule classes stay unjudged; timing and power through the banks rest on
  typical-only models with a 10% derate, so every margin at a bank pin is an estimate.
* The partition's 52% starting utilization stays release 1.1's open item (34.7%).

The picture of the changed top, with the used spares in green and the change's new wire in white,
is ``runs/b14_top.png`` (``make b14-picture``).
