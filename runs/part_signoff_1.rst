Partition sign-off, first whole run
===================================

The whole sign-off ran on the routed partition of part-route-4 (``make part-signoff``, six jobs,
output in ``build/signoff/dfu_part_full``). Every check passed but the record, which had no row
yet::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dfu_part: run once with --record, and commit it
   SIGNOFF FAIL dfu_part (not signed off): 27 passed; failed: record; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults

A second whole run with ``--record`` wrote the row into ``runs/signoff.csv`` and ended::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfu_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures below are the same in both runs.

Timing
------

===========  ===================  ==================
Corner       Setup slack (func)   Hold slack (func)
===========  ===================  ==================
SS           +52.8 ps             +26.1 ps
TT           +276.1 ps            +15.7 ps
FF           +316.6 ps            +9.1 ps
===========  ===================  ==================

Shift mode has the same hold slacks and over 9.1 ns of setup slack. The clock reaches the registers
137 ps after the port at SS (80 ps at FF), with 19 ps of skew, 9 ps of port skew and a clock slew of
28.9 ps. The macros' paths rest on their typical-only views, derated by 10%.

Layout and decks
----------------

==========================  ===================================================================
Check                       Result
==========================  ===================================================================
placement, macros, grid     pass; 9,154 cells, 1,282 um2 of cells, utilisation 28.4% of the core
routing                     pass, no marker; 79,509 um of wire, 94,969 vias, nothing above M5
drc                         pass on 36 of the 144 windows (8,741 markers in rules that stock
                            blocks break too); three more draws of 36 (``--only drc --seed``
                            2, 3 and 4) passed as well
lvs                         pass, the window macros as black boxes
power, ir                   60.1 mW, 58.7 mW of it in the macros (their Liberty's clock power
                            and the 1.5 mW each that the limits add); IR drop 0.43% (3.0 mV)
                            against 1.0%
==========================  ===================================================================

Logic and function
------------------

``equiv`` and ``rtl`` passed with ``scan_en`` held at 0 and the scan outputs not compared, as the
inserted scan calls for. ``structure`` and ``crossings`` passed with no listed exception. The bench
passed through the top (all four copies), coverage reached 100% of lines and branches, gate-level
simulation passed its 24 runs, and the mutants were caught at 96.7% overall and 90% in control logic.
Three survivors remain: a bit of ``u_normalize.step`` and the reset of two delay registers in
``u_schedule``.

Not checked
-----------

The deck ran on four draws of 36 windows, which may overlap, so part of the die may not have been
checked, and the macros have no layout. The stitched chains are traced by the floorplan check but
not simulated here, and the four copies are not timed flat.
