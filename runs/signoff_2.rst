Sign-off of both levels, second round
=====================================

This round takes both levels through the RTL's last changes, the partition's views on extracted
wires, the top's new power grid and the ECO for slow edges. Each whole run used sign-off 1.6d.

Partition
---------

The partition's layout is that of part-route-4; only its RTL assertions and its timing views
changed. Part-signoff-2 ran after the assertions were first held off until a reset, part-signoff-3
after they were held off until a reset of the minimum 8 cycles. Both pass. A whole ``make
signoff`` from a clean clone of commit 50757ce passed the partition again with the same figures.

::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 144 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS dfu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +52.8 ps and hold +9.1 ps, IR drop 0.43%, 9,154 cells, SLVT 11.0%.

Top
---

=============  ===========  ==================================================  ==========================
Run            Layout       Result                                              Cause of the failures
=============  ===========  ==================================================  ==========================
top-signoff-2  top-route-6  FAIL, 22 pass; drc, lvs, levels fail; gatesim,      GDS merge placed the
                            ir open                                             mirrored partitions off
                                                                                their places; RTL edited
                                                                                during the run
top-signoff-3  top-route-6  FAIL, 25 pass; ir (VSS 2.02%), and two pending      feed of 9 points a strap
                            rows that nothing failed under                      now; VSS just over
top-signoff-4  top-route-7  FAIL, 26 pass; electrical (30 pins, slew up to      one scan enable branch
                            0.735 ns); setup +54.7 ps, hold +8.7 ps             across the die
top-signoff-5  top-route-8  FAIL, 27 pass; record written by this run, and      pending row of the record
                            failing only on its own pending row                 left in
top-signoff-6  top-route-8  SIGNOFF OPEN, 28 pass; placement and macros         'tool:' rows only
                            open on their 'tool:' rows, record compared
=============  ===========  ==================================================  ==========================

The gate-level runs of top-signoff-2 failed from one random start of the routed netlist: the
reset pipeline in front of a partition showed one low cycle and then two high ones, and the
partition's write-on-time assertion, armed by that first low cycle, fired at 3 ns. The assertions
now wait for 8 low cycles, the minimum reset length, and every start passes since.

Top-signoff-6 repeats top-signoff-5 on the same layout with the record's pending row removed, and
ends ``SIGNOFF OPEN dfu_top (not signed off): 28 passed; open: placement, macros``: everything that
fails is on the pending list, and both rows there are faults of the command. The excerpt is from
top-signoff-5, on the layout of top-route-8 (commit 4d13410)::

   OPEN  placement    3 of 4 items passed
           fail legal: check_placement: overlap (111): u_part_ne (dfu_part) overlaps PHY_EDGE_ROW_628_0_Right_1257 ... [open: tool: ...]
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  macros       10 of 11 items passed
           fail overlap: 11140 overlaps: u_back.u_bank_array.u_bank0.u_macro and u_part_sw ... [open: tool: ...]
   PASS  ir           3 of 3 items passed
           drop/VDD: 1.779 % (at most 2), 12.5 mV at u_part_se (182.484, 49.599)
           drop/VSS: 1.8539 % (at most 2), 13 mV at u_part_sw (57.492, 49.602)
   PASS  gatesim      25 of 25 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 116 of the die's 576 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row dfu_top:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dfu_top (not signed off): 27 passed; failed: record; open: placement, macros

==========================  ===============  ===============  ===============
Figure                      top-signoff-1    top-signoff-3    top-signoff-5
==========================  ===============  ===============  ===============
Setup, SS                   +38.7 ps         +30.1 ps         +51.3 ps
Hold, FF                    +10.0 ps         +6.5 ps          +8.6 ps
IR drop VDD / VSS           13.2% / 13.5%    1.92% / 2.02%    1.78% / 1.85%
Cell area                   4,192 um2        4,305 um2        4,023 um2
Wire                        228 mm           282 mm           244 mm
Power (workload, TT)        288.1 mW         288.5 mW         288.3 mW
Coverage, lines / branches  100% / 99.4%     100% / 99.4%     100% / 99.4%
Mutants, all / control      93.3% / 85%      93.3% / 85%      93.3% / 85%
==========================  ===============  ===============  ===============

The 'tool:' rows were tried again with sign-off 1.6d: the placement and macro checks still compare
the partitions' bounding boxes, and the project's own polygon overlap check passes on all 109,211
instances (``build/top/final_overlap.txt``).

Whole make signoff
------------------

``make signoff`` ran twice from a clean clone with an empty build folder. From commit 50757ce it
gave 19 passed and 2 failed: the top's sign-off, on the 2.7 um M7 pitch of that commit (VSS drop
2.02%), and the utilization check, an open item. From commit b025929 it gave 20 passed and 1
failed, the utilization check. That run rebuilt both levels to the same final DEF as the layouts
above (equal checksums), the partition's sign-off passed, the top's ended SIGNOFF OPEN with 28
checks passed, and flat timing (+50.4 ps, +8.6 ps), skew (54.4 ps), SLVT (22.7%), the floorplan,
overlap and feed-point checks, the reset and scan shift runs with their failing variants, and the
hand-off all passed. The partition step took 12 minutes and the top step 18.

Not checked
-----------

* The DRC deck runs on a sample of windows, 116 of 576 at the top and 36 of 144 in the partition.
  A second draw of the top's windows (``--seed 2``, DRC alone, on the same layout) passed as well;
  the rest of the windows were not checked.
* The SRAMs have typical-only models, derated by 10%, so timing through them is an estimate.
