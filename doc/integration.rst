Integration notes
=================

Igualada-DFU is delivered as one hard block, ``dfu_top``, of 239.76 x 239.76 um. It contains the
four copies of the hardened partition ``dfu_part`` and the eight slice banks. ``make handoff``
collects the views of both levels from the final layouts into ``build/handoff/dfu_top`` and
``build/handoff/dfu_part``. The SoC needs only the top's folder. The partition's folder is there
for flat timing and gate-level simulation, because the top's netlist instantiates ``dfu_part``
without defining it.

Hand-off contents
-----------------

Each folder holds the files below, and ``SHA256SUMS`` lists their checksums. ``NAME`` stands for
``dfu_top`` or ``dfu_part``, and ``CORNER`` for ``slow``, ``typical`` or ``fast``.

======================================  ======================================================
File                                    Content
======================================  ======================================================
``NAME.gds``                            layout, with the cells' layouts merged in
``NAME.lef``                            abstract with signal and supply pins and obstructions
``NAME_CORNER.lib``                     timing model of the corner
``NAME_CORNER.spef``                    extracted parasitics of the corner
``NAME.v``                              final netlist, written after fill
``NAME_func.sdc``                       constraints of the functional mode
``NAME_shift.sdc``                      constraints of the shift mode
``common.sdc``, ``NAME_budgets.sdc``    files that the two mode SDCs source
======================================  ======================================================

* The top's GDS contains the partitions' layouts. The slice banks (``fakeram_256x64``) and the
  window macros (``fakeregfile_128x64``) have no layout in the kit and stay empty cells, to be
  filled with the memories' own layouts.
* The top's abstract obstructs M1 to M7 over the whole die and leaves M8 and M9 free. Its signal
  pins lie on M5 and M7 at the die edge, and VDD and VSS carry the grid's M1, M2, M6 and M7
  shapes.
* The partition's abstract leaves the notch free and has nothing above M5.

Corners
-------

==========  ============  ======================  ===========================
Corner      Cell library  Supply, temperature     Partition view in the top
==========  ============  ======================  ===========================
slow        SS            0.63 V, 100 C           ``dfu_part_slow.lib``
typical     TT            0.70 V, 25 C            ``dfu_part_typical.lib``
fast        FF            0.77 V, 0 C             ``dfu_part_fast.lib``
==========  ============  ======================  ===========================

Both memories have a typical view only. The constraints derate their cell delays by 10% early and
late at every corner.

Timing views
------------

We write each corner's view in a session that loads only that corner's libraries. With several
corners loaded, the fast view takes the slow corner's clock-to-output and hides hold misses at the
next level up. The session reads the final database and the functional SDC, propagates the clocks,
extracts the wires and reads the extraction back into the timer before the model is written.

* The SDC is read with ``::skip_port_drivers`` set, because a driving cell on the clock port would
  be counted into every arc of the view.
* ``scan_en`` is left free after the functional SDC, so that the shift paths are modelled too.

Times in the views count from the ``clk`` port. They include the top's clock insertion delay,
about 330 to 360 ps at the slow corner. The clock-to-output of the top's views, at the smallest
slew and load of their tables, is as follows.

==========  ====================
Corner      Clock-to-output (ps)
==========  ====================
slow        407 to 543
typical     290 to 373
fast        223 to 277
==========  ====================

A fast view whose clock-to-output lies near the slow one was written with several corners loaded
and must not be used.

Points for the SoC's constraints:

* ``scan_en`` needs a setup time of 1.31 ns at the slow corner, more than the 943 ps period. It
  must be static in functional mode, where the functional SDC holds it at 0.
* The models leave out path exceptions given with ``-to`` or ``-through``, so they can be tighter
  than the constraints.

Parasitics
----------

The kit's extraction rules hold a single model, so the three SPEF files of a level carry the same
values, apart from rounding in the last digit, and the corner lies in the Liberty alone. We keep one file for each corner so that the
SoC's flow can name them as it does for other blocks. The top's files come from the extraction that
timed each view, and the partition's from one extraction of the routed partition. On the top's
routed layout, the router's extraction gives a median of 19% more capacitance per net than the
sign-off extraction and 2% less resistance, so timing with these files errs on the slow side.

Constraints
-----------

The mode SDCs source their companions from their own folder, so the copies work together. The
budgets also source the sign-off installation's SDC procedures (``/opt/signoff/sdc.tcl``) for
``at_mean_arrival``. Without that file, each budget must be given against the clock alone (``-clock
clk``), which moves its reference from the mean register arrival to the clock port.

Make targets
------------

``make handoff`` writes the top's abstract, its three views with their SPEF files and the
partition's SPEF, and then fills both folders. ``make top-views`` stops before the folders. A
stage is redone only when the content of its inputs changes, and the layout tool runs with
``HANDOFF_THREADS`` threads (3).

``make signoff`` takes both levels from the checkout through GDS and their whole sign-off runs, and
then runs the project's own checks on the final layouts.

====================================================  ====================================================
Step                                                  Checks
====================================================  ====================================================
``part-signoff``                                      partition to GDS and its sign-off run
``top-signoff``                                       partition views, top to GDS and its sign-off run
``flat-timing``                                       both levels flat, two modes, three corners
``check-skew``, ``check-skew-fails``                  skew across the main domain
``check-slvt``, ``check-slvt-fails``                  SLVT share of each level
``check-utilization``, ``check-utilization-fails``    partition utilization
``check-floorplan``                                   partition floorplan, with its refusal case
``check-top``                                         top overlap, channels and pins, with refusal cases
``reset-check``, ``reset-check-fails``                four-state reset check on the RTL
``scan-shift-part``, ``scan-shift-part-fails``        chain shift on the routed partition netlist
``scan-shift-top``, ``scan-shift-top-fails``          chain shift on the final top netlist
====================================================  ====================================================

Every step runs even when an earlier one failed, with its log in ``build/checks``. The last line
counts the steps that passed and failed, and the target fails if any step did. Note that
``check-utilization`` fails while the partition's starting utilization stays open (Igualada-DFU
specification, Partition sizes).
