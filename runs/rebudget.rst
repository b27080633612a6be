Partition rebudget from flat timing
===================================

The partition's port budgets were first estimated from wire lengths and stage delays (partition
outline and port budget notes, Budgets). Flat timing showed that they held in total but not port by
port, so we moved them once, from flat timing of both levels at the kept outline, and closed both
levels again with the new set.

Before
------

Flat-8 times the signed-off netlists and sign-off's parasitics of the kept layouts (part-signoff-4
and top-signoff-7, built by commit 8f75bb8 from a clean clone) in both modes at SS, TT and FF.
``make check-port-budgets`` then compares every port of every copy with the budgets. Against the
old set it fails 26 ports::

   FAIL port budgets: 26 misses, first: u_part_ne/cell_valid setup -113.4 ps outside its budget in
   func at SS; u_part_ne/pix_col[4] setup -20.0 ps outside its budget in func at SS; ...

The slack through every port is positive in every copy, mode and corner, so the misses are in the
split between the levels and not in any path. The causes:

* The pixel broadcast runs from the centre station through four buffered stages across the pocket
  and arrives up to 423 ps after the copy's mean clock arrival (``u_part_se``), against 400 ps.
* The compositor's record select is three AND-OR stages on the pocket's long wires and takes up to
  468 ps of the record outputs' period (``u_part_nw``), against a share of 350 ps.
* The partition's side of those ports is short: pins go straight to flops, and every notch output
  comes from a flop through an inverter and a buffer, about 142 ps of the 563 ps it was left.
* On the hold side the top delivers ``scan_in`` up to 12 ps before the mean arrival and needs
  ``scan_out`` held up to 1 ps after it, against minimum budgets of 0. ``cell_ready`` and ``cfg_*``
  kept only 2 to 4 ps.

Decision
--------

The broadcast's stages and the record select lie on the top's functional paths, whose RTL is
frozen, and their totals hold with 180 ps or more to spare in every copy. A faster top would move
the split without gaining a path. We therefore moved the budgets toward the measured split and
left the RTL alone. Each budget covers the worst of the four copies with a margin at least as
large as the spread between the copies, since mirroring moves the ports relative to the spine
stations, rounded to 10 ps. The derivation is in the partition budget notes (Rebudget from flat
timing), and the new set is:

==================  ===============  ===============  ===============  ===============
Ports               Max, old         Max, new         Min, old         Min, new
==================  ===============  ===============  ===============  ===============
``pix_*``           400 in           500 in           0                -10
``cell_ready``      400 in           500 in           0                -60
``cell_*`` outputs  350 out          500 out          0                0
spine inputs        450 in           450 in           0                -30
spine outputs       500 out          500 out          0                -20
==================  ===============  ===============  ===============  ===============

The set was first tried with minimum budgets of -20 ps on ``cell_ready`` and the spine ports and 0
on ``pix_*``, which met every port but left ``scan_in`` 8 ps against a spread of 17 ps between the
copies and ``cell_ready`` 22 ps against 60. That trial was stopped before sign-off and the margins
were widened to the rule above.

After
-----

Both levels were built again from the checkout with the new set and signed off (main build, the
layouts that the release commit builds):

==============================  ====================  ====================
Figure                          Before                After
==============================  ====================  ====================
Partition sign-off              OPEN, 28 passed       OPEN, 28 passed
                                (part-signoff-4)      (part-signoff-5)
Partition setup / hold          +52.8 / +9.1 ps       +42.0 / +9.4 ps
Partition cells (synthesis)     7,632                 7,639
Top sign-off, checks passed     26 (top-signoff-7)    26 (top-signoff-9)
Top setup / hold                +51.3 / +8.6 ps       +44.8 / +8.4 ps
Flat setup / hold               +50.4 / +8.6 ps       +40.6 / +8.5 ps
                                (flat-8)              (flat-9)
Ports outside their budgets     26                    0
==============================  ====================  ====================

The top's first run after the rebudget (top-signoff-8) also failed its record check, because the
top's synthesis, cell area and wire length had moved by more than 2% from the recorded figures;
they were recorded again, and the release run (top-signoff-9) passes it. Both partition runs are
open only on the die-area goal, and both top runs on the 'tool:' rows, the
die-area goal and the partition's open run. The partition's hold repair absorbed the negative
minimums with a few delay cells on the affected inputs and outputs.

The first build of the new set stopped in the top's routing stage: repair on global routes counted
each partition's bounding box as taken, found the core 108% full, buffered 5,567 nets in its last
step, and legalizing then failed 3,019 sites short (DPL-0036). The partitions now count as cover
masters while that repair runs, as they already did in placement and the clock tree stage, and the
stage closed at +39.4 ps.

The check itself was corrected once on these runs. Its first version compared the time until which
the top needs an output held, with the top's 8 ps hold uncertainty in it, against the minimum
budget, which the partition's own check already meets with its own 8 ps. It counted the
uncertainty twice and flagged 8 spine outputs in flat-9 (``scan_out`` and ``win_frame`` by up to
5.7 ps). The output's hold share now leaves the uncertainty out, as the setup share leaves out the
30 ps, and the before and after figures below both come from the corrected check.

The new set gives the four copies room where it had none, but two margins came out thinner than
the rule asked for: the record outputs of ``u_part_nw`` keep 6 ps of setup (the top's share grew
from 468 to 494 ps in the new layout) and the scan outputs of ``u_part_sw`` 2 ps of hold. The top
is closed against the partitions' timing views, not their budgets, so its side of a port can spend
what the partition leaves free. Both paths still hold in flat timing, and both are listed as
weaknesses in the README.

Port margins
------------

The least margin of each port group to its budget over both modes and every corner, setup and
hold, in ps. Before is the old set on flat-8, after the new set on flat-9. The two
spine output groups' hold figures before come from the corrected check, see above.

Each cell: setup | hold before, then after.

======================  ====================  ====================  ====================  ====================
Ports                   ``u_part_nw``         ``u_part_ne``         ``u_part_sw``         ``u_part_se``
======================  ====================  ====================  ====================  ====================
``pix_*``               +34|+29 / +90|+47     -20|+57 / +118|+57    +25|+35 / +79|+59     -23|+63 / +108|+68
``cell_ready``          +285|+2 / +339|+75    +127|+62 / +331|+80   +277|+10 / +367|+77   +262|+18 / +370|+75
``cell_valid``, data    -118|+33 / +6|+46     -113|+39 / +39|+47    -95|+37 / +52|+42     -92|+41 / +26|+44
``cfg_*``               +239|+4 / +208|+32    +225|+4 / +201|+35    +193|+29 / +182|+54   +180|+22 / +177|+52
``rst_n``               +218|+42 / +193|+79   +213|+46 / +190|+82   +207|+51 / +168|+105  +206|+52 / +166|+107
``win_*``               +385|+15 / +391|+21   +385|+11 / +389|+15   +358|+14 / +350|+43   +359|+26 / +365|+8
``scan_in*``            +302|-12 / +325|+30   +311|+1 / +317|+30    +307|+2 / +323|+37    +333|+5 / +324|+42
``scan_out*``           +427|+7 / +428|+12    +428|+4 / +433|+10    +431|-1 / +434|+2     +432|-1 / +438|+4
======================  ====================  ====================  ====================  ====================

The full tables, by mode and corner with each port group's latest and earliest times, are written
by ``make check-port-budgets`` to ``build/flat/port_budgets.txt``. Before the rebudget the check
fails 26 ports; after it::

   PASS port budgets: every port of 4 copies within its budget in 2 modes at 3 corners, least margin 2.3 ps

Check of the check
------------------

``make check-port-budgets-fails`` feeds the check the new set with the pixel broadcast's maximum
cut by 150 ps (to 350 ps), which it must refuse::

   FAIL port budgets: 92 misses, first: u_part_ne/pix_frac[3] setup -2.9 ps outside its budget in
   func at SS; u_part_ne/pix_frac[1] setup -17.9 ps outside its budget in func at SS; ...
   the port budget check refused a pixel budget cut by 150 ps, as it must

Not checked here: budgets for ports without a timed path (``part_id`` is tied at the top, and
``scan_en`` is held by case analysis in both modes).
