Release 1.1: window macro clock gates
=====================================

The ECO gates each window macro's ``rclk`` by its read enable and its ``wclk`` by its write enable,
as the specification's section on release 1.1 plans it. It runs on the routed release 1.0 partition
(``make eco-part``, the stage ``flow/part/eco_gates.tcl``) and changes nothing in the top's layout.
The RTL change is ``eco/window_clock_gates.patch``, applied by ``make eco-rtl`` to a copy of the
frozen RTL. The figures below come from the runs part-eco-1, top-eco-1 and flat-11 of the working
build, which the clean-clone run of release 1.1 (runs/release_1_1.rst) repeats.

Decisions
---------

* 32 window macros gated, two ICGx5 LVT gates each, one per clock pin, on the net that fed the
  macro's clock buffer. The eight buffers are removed. The test enables are tied low by one tie
  cell a macro.
* The eight slice banks in the top are not gated. Their ``ce_in`` is high in 72.3% of cycles, so a
  gate could save at most 6.3 mW of their 22.8 mW of clock power, and it would need an ECO on the
  top's routed database.
* The gates are placed 10 um below the middle of their macro and legalized with every start cell
  locked. Hold is repaired on extracted wires with the start cells still locked.

Trials
------

All on the same routed release 1.0 database, judged by the router's markers after detailed
routing and by the flow's timing; the notch pins give 184 markers in every layout (runs/router_markers.rst).

================================  ===============  ======================================
Placement of the gates            Router markers   Result
================================  ===============  ======================================
at the buffers' places            317              133 new markers among the pin escapes
                                                   under the channels (more nets than
                                                   tracks); not routable
6 um below the macro              187              3 ``Tie`` joints besides the notch
10 um below the macro (kept)      184              notch markers only
14 um below the macro             187              3 ``Tie`` joints besides the notch
================================  ===============  ======================================

The first sign-off of the kept placement passed every check but the die-area goal with
3.1 ps of hold at FF, at ``wdata_in[22]`` of ``u_slice1_ram2``::

   0.0971 ^ u_slice1_ram2.u_write_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)
   0.1288 ^ u_slice1_ram2.u_macro/wclk (fakeregfile_128x64)
   0.0031   slack (MET)

The gate's 31 fF of wire up the channel left a 75 ps slew at the macro's pin, and the macro's
clock came later than the reviewer's estimate (E3 in the design review). The stage now repairs
hold on extracted wires with the project's 6 ps margin, adding delay cells only in free sites:
258 HB1xp67, one HB2xp67 and two buffers. Hold at FF went to 9.2 ps.

The mutant run on the patched RTL leaves one survivor in the gates: the clock inverted at the
``CLK`` pin of ``u_slice1_ram0.u_write_gate.u_icg``. Such a gate writes half a cycle early, which
no port shows, and sign-off runs its mutants without the RTL's assertions. The patch's assertions
therefore also require each gated clock to rise while ``clk`` is high, and
``make eco-gate-assertion-fails`` shows an open read gate (3,308,394 failures in the basic run)
and inverted write gate clocks (153,892) caught. A bench monitor bound to every macro caught the
mutant in a trial, but sign-off's design check refuses a bench that reaches inside the design
("bench/inside"), so the survivor stays, listed in the verification plan.

Sign-off
--------

::

   SIGNOFF OPEN dfu_part_eco: 28 passed; open: goals (die_area_um2 13056, at most 8800)
   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 8 changes
   PASS  power        3 of 3 items passed
   SIGNOFF OPEN dfu_top_eco: 25 passed; open: placement, macros ('tool:' rows), levels, goals
           note: each dfu_part counts with the 14.58 mW of its own run
   PASS flat timing: worst setup 40.6 ps, worst hold 8.5 ps over 6 modes and corners
   PASS port budgets: every port of 4 copies within its budget in 2 modes at 3 corners, least margin 3.6 ps
   PASS skew: at most 100 ps at every corner
   PASS slvt dfu_part: 10.2% of 9229 cells (LVT 1188, RVT 7100, SLVT 941), limit 25%
   FAIL utilization 34.1% of the core polygon, the specification's starting utilization is 52%

The equivalence check (``make eco-part-equiv``) proves the patched RTL equal to the ECO's routed
netlist with ``scan_en`` held at 0, the gates taken as enables.

In the first whole run of the top its levels check read the partition's run before the
partition's die-area row was listed, and failed on it; with the row the partition's run is OPEN
and so is the top's levels check.

Partition, before and after
---------------------------

The power figures rest on the macros' Liberty, which charges a fixed energy for every clock edge
whatever the enables. A real register file with its enable low draws less clock power, and would
save less from a gate.

=============================  ==================  ==================
Figure                         release 1.0         release 1.1
                               (part-signoff-6)    (part-eco-1)
=============================  ==================  ==================
Power, workload at TT          60.06 mW            14.58 mW
Macro power                    58.67 mW            13.44 mW
Internal power                 46.46 mW            1.18 mW
Setup at SS                    +42.0 ps            +42.0 ps
Hold at FF                     +9.4 ps             +9.2 ps
Clock skew (own registers)     19.8 ps             31.1 ps
Port skew                      14.0 ps             23.3 ps
IR drop                        0.49%               0.46%
Placed cells                   8,952               9,229
Router markers                 187                 184
Cells added / removed          -                   285 / 8
Cells moved / resized          -                   0 / 0
Nets rerouted                  -                   1,178
SLVT share                     10.5%               10.2%
Mutants (all / control)        96.7% / 90%         93.3% / 90%
=============================  ==================  ==================

The cells added are the 16 gates, 8 ties, 259 delay cells and 2 buffers of the hold repair. The
skews rose because the gates load the two tree nets that fed the buffers (E2 in the design review):
the 246 registers below them are clocked later.

Top and block, before and after
-------------------------------

=============================  ==================  ==================
Figure                         release 1.0         release 1.1
                               (top-signoff-9,     (top-eco-1,
                               flat-10)            flat-11)
=============================  ==================  ==================
Block power                    287.86 mW           105.95 mW
Macro power (partitions and    278.50 mW           96.59 mW
banks)
Setup at SS, top               +44.8 ps            +44.8 ps
Hold at FF, top                +8.4 ps             +8.4 ps
Flat setup / hold              +40.6 / +8.5 ps     +40.6 / +8.5 ps
Flat skew SS / TT / FF         45.9 / 44.5 /       57.2 / 51.8 /
                               43.8 ps             48.9 ps
Port budgets, least margin     2.3 ps              3.6 ps
IR drop, top VDD / VSS         1.78% / 1.85%       0.93% / 1.04%
Top cells                      25,151              25,151 (unchanged)
=============================  ==================  ==================

The top's layout is release 1.0's; its GDS merges the ECO's partition GDS, and the partition's
abstract equals release 1.0's byte for byte.

.. image:: eco_part.png

The partition after the ECO: the 16 gates (yellow, ringed), their ties and the hold repair's cells
(cyan), and the places of the removed clock buffers (hollow magenta).

Not checked
-----------

* The DRC deck ran on 36 of the partition's 144 windows, as in release 1.0.
* The gates' saving rests on the macro model, as above. The banks' figures are estimates of the
  same kind.
* The scan shift and the four-state reset check ran on the ECO's netlists with the kit's zero-delay
  cell models; no timing simulation of the gated clocks was run.
