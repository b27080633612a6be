Partition outline and port budgets
==================================

The partition ``dfu_part`` is one hardened block, placed four times around the pocket at the die
centre: ``u_part_ne`` R0, ``u_part_nw`` MY, ``u_part_se`` MX and ``u_part_sw`` R180. It is drawn
with its notch at the lower left and its spine edge on the left, notched by two fifths of its width
and height. These notes derive its outline, pin sides and the port budgets that go into its
constraints. Lengths are in um and times in ps.

Outline
-------

Two things set the outline. The eight window macros must fit in one row along the outer top edge,
and the four notches together must form a pocket large enough for the top's slice banks,
compositor and slicer. We size the partition by both and take the larger.

Macro row
~~~~~~~~~

The macros stand as four facing pairs. Each pair is an MY macro and an R0 macro with their pin
edges facing across a 5 um channel, and neighbouring pairs are 2 um apart, back to back. With the
core 1.08 um inside the die, the row needs

``4 * (2 * 8.36 + 5) + 3 * 2 + 2 * 1.08 = 95.04`` um of die width.

Utilization
~~~~~~~~~~~

Synthesis of the partition RTL (run ``part-synth-2`` in the run table) gives 7,632 cells and
1,371 registers, 1,069 um2 of cells. The scan swap adds 0.073 um2 to each flop (SDFHx1 against
DFFHQNx1), so the cells take 1,169 um2 with scan. The eight macros take 2,247 um2. At the planned
52% starting utilization the core must be 6,570 um2.

A notched core of width ``W`` and height ``H`` (die sizes, margin ``m``) has an area of
``(W - 2m)(H - 2m) - 0.16 W H``. With ``W = 95.04`` this gives ``H = 87.2``, rounded up to
88.56 um. So the logic alone would be served by a die of 95.04 x 88.56 um.

Pocket
~~~~~~

The pocket is ``2 * 0.4 * W + s`` wide, where ``s`` is the spine width (at most 12 um), and the same
with ``H`` in height. It holds the eight 16.72 x 42 um banks (5,618 um2) as two rows of four with the
slicer between them, and the compositor, slicer and divider. A trial synthesis of the top's RTL
gave about 2,100 um2 for those three, before scan. The specification sizes the pocket at about
103 um across. Its rows beside the banks come to 2,774 um2, which the placed top fills to 79.7%
(outline trials record).

The 95.04 x 88.56 um outline would give a pocket of 88.0 x 82.7 um (7,280 um2), less than the banks
and the pocket logic need together. Two more outlines at 52% were taken through placement of both
levels (outline trials record): notched by 0.43 with the banks packed into two touching rows, one
of 93.744 x 92.88 um did not place the top, and one of 91.152 x 90.72 um with 6.48 um bands of top
rows above and below the partitions (54.6%) placed but missed by 249 ps on global routes. Both partitions
placed and routed globally with margin, so the pocket binds, and we keep the specification's
pocket:

``a = (103 - 12) / (2 * 0.4) = 113.75`` um.

Result
~~~~~~

The die is rounded up so that a mirrored copy keeps its grids. The width is a multiple of 0.432 um
(8 sites of 0.054 um and 9 tracks of 0.048 um on M4 and M5), and the height a multiple of 2.16 um
(8 rows of 0.27 um and 45 tracks). The notch sides are whole sites and rows.

========================  ==================  ============================================
Figure                    Value               Note
========================  ==================  ============================================
Die                       114.048 x 114.48    bounding box
Notch                     45.63 x 45.63       0.400 of the width, 0.399 of the height
Pocket                    102.92 x 102.06     two notches and the channels as built
Core margin               1.08                4 rows, 20 sites
Core polygon              10,485 um2          rows, taps and macros lie inside it
Starting utilization      about 33%           cells with scan, taps and macros over the core
Top die                   239.76 x 239.76     two partitions and one channel each way, on the grids
========================  ==================  ============================================

The partition is thus a third full. The spare room sits at the right of the macro row and in the
lower right. A third slice would fill it but needs twelve macros, a 142 um row and a wider die, so
we keep two slices (run record of the first synthesis).

Floorplan
~~~~~~~~~

* The macros stand as high as the core allows with their bottoms on the 2.16 um grid where rows
  and M4 tracks meet, so that every macro pin lies on an M4 track. That puts their tops 2.04 um
  below the core top. They are packed from the spine edge, and the 19 um to the right of the row
  is left for logic, so that no row beside a macro is too short for a tap.
* Each macro has a 2 um halo. The channel of each pair is blocked to cells and carries the macro
  pins' wires down to the RMW logic. Over each macro, M4 is closed from its supply pins inwards
  and M5 over the 0.1 um strip inside its pin edge, so that every pin is reached from the channel.
* Taps are placed every 25 um along the rows and at both ends of every row piece.
* The grid has rails on M1 and M2 and straps on M5 (0.12 um wide, 5.4 um pitch), which are also the
  partition's supply pins. The M5 straps cross the macros' M4 supply pins and join them.
* Signals route on M2 to M5, and the macros' nets on M1 as well, which the pair channels need.
  M1 among the cells would break the kit's via rule V0.M1.AUX.3. Nothing lies above M5, so the top
  can route across the partition on M6 and M7.

Pair channels
~~~~~~~~~~~~~

Each macro has 146 signal pins besides its 64 write-mask pins, which the RTL ties high. A 5 um
channel offers 138 tracks each on M1 and M3 and 104 on M5 across its mouth, about 380 in all.
Without M1 it offers about 240, fewer than the nets that must enter it.

==================================  ===========  ===========
Nets through one channel            Tie a pin    Tie a macro
==================================  ===========  ===========
Data, address, enables, clocks      292          292
Write masks                         128          2
Total, against about 380 tracks     420          294
==================================  ===========  ===========

Repair gives every tied pin its own tie cell and buffer, and global routing then overflowed at the
channel mouths. Each macro therefore has one tie cell under its channel, whose net runs along the
pin edge and which repair leaves alone. That fills the mouth to about 77%.

Clock tree and margins
~~~~~~~~~~~~~~~~~~~~~~

The tree is built of LVT buffers (BUFx12 at the root) with clock wires estimated on M5, and its
skew is bounded at 30 ps. The macros' clock pins are taken off the clock net while the tree is
built, or they would get a tree of their own. Afterwards each macro gets a BUFx12 under its pair
channel, hung on the tree two levels above the nearest leaf buffer that clocks registers and not
behind a clock gate. Its wire runs up the channel at double width on M5, because the two clock
pins add 50 fF at the far end. The macros are then clocked within about 10 ps of the registers.

Repair after the tree works at the slow and fast corners together, on an SDC that leaves
``scan_en`` free, so that the shift paths are padded for hold too. The margins come on top of the
SDC's uncertainty:

* Setup: 10 ps at the clock tree and global route, for the wires to come, and none after routing.
* Hold: 6 ps at every stage, so that the four copies keep their hold when timed flat, where hold
  inside a block reads up to 6 ps worse than alone.

The macros' inputs need 50 ps of hold, which takes some 950 hold buffers in all. The delay cells
(HB1 to HB4, RVT), otherwise barred with the other weak cells, are allowed for hold repair alone.

Pins
----

Pins lie on the spine edge and on the two notch edges only, on M4 on the vertical edges and M5 on
the horizontal one, each on a track. The notch edges face the pocket, where the centre station, the
compositor and the clock root lie.

=======================================  ====================  ====================  ===============
Ports                                    Edge                  Span (local um)       Pitch
=======================================  ====================  ====================  ===============
``pix_*``                                notch, facing west    y = 1.0 to 24.1       0.48
``clk``                                  notch, facing west    y = 44.65             one pin
``cell_*``                               notch, facing south   x = 1.0 to 20.7       0.48
``win_*``                                spine                 y = 46.7 to 48.1      0.288
``cfg_*``                                spine                 y = 48.4 to 65.4      0.288
``rst_n``, ``part_id``, ``scan_*``       spine                 y = 65.7 to 68.9      0.288
=======================================  ====================  ====================  ===============

The clock pin sits at the inner corner of the notch, which is nearest the middle of the partition's
registers. The spine pins start at the notch and stay below the macro row. For the two south
partitions, which are mirrored about the x axis, the end next to the notch is also the end nearest
the north station, so this order gives the shortest worst case.

Port budgets
------------

The same SDC serves all four instances, so each budget covers the worst of them. Delays count
from the mean clock arrival at the partition's registers, as the sign-off timing requires.

Distances
~~~~~~~~~

In the partition's own coordinates the pocket centre lies at ``(-s/2, -s/2) = (-6, -6)`` for every
instance, since the mirroring maps the notch of each copy onto its quarter of the pocket. The north
station sits at the north end of the spine, 240 um above the die's south edge.

===================================  ==========================================  ===============
Path                                 Farthest pin (local um)                     Top wire (um)
===================================  ==========================================  ===============
centre station to ``pix_*``          ``pix_valid`` at (45.63, 24.1)              82
``cell_*`` to the compositor         ``cell_valid`` at (20.7, 45.63)             78
north station to the spine pins      ``scan_out[3]`` at (0, 68.9), south copy    201
clock root to ``clk``                (45.63, 44.65)                              102
===================================  ==========================================  ===============

For a south copy that pin lies 195 um below the north station and 6 um across the spine.

Delay figures
~~~~~~~~~~~~~

We timed a flop and a chain of BUFx4 stages with the SS Liberty in OpenSTA, with the 9.5 fF of
50 um of M4 on each stage. LVT gave 63 ps clock to output (DFFHQNx2) and 45 ps a stage, RVT 93 and
63 ps. With the wire's own resistance we take 1 ps/um for a buffered route in LVT, 5% derate on
top. The specification allows 100 ps of skew across the main domain, which the top's launch may
add against the partition's mean arrival.

Budgets
~~~~~~~

Each top share is its clock to output, wire, logic and setup, derated by 5%, plus the 100 ps of
skew, and then rounded up with room for the top's own placement. The partition's share is what is
left after the 30 ps setup uncertainty. Every partition input goes straight to a flop and every
output comes from one, so that share needs well under 100 ps.

The notch inputs are ``pix_*`` and ``cell_ready``, the notch outputs ``cell_valid`` and
``cell_data``. The spine inputs are ``cfg_*``, ``rst_n``, ``part_id``, ``scan_en`` and ``scan_in``,
and the spine outputs ``win_*`` and ``scan_out``.

==============  ================================  ========  ==========  =========
Ports           Top share                         Estimate  Budget      Partition
                                                            (max)       keeps
==============  ================================  ========  ==========  =========
Notch inputs    63 + 82 + 30 broadcast tree       284       400 in      513
Notch outputs   78 + 50 record select + 22 setup  258       350 out     563
Spine inputs    63 + 201                          377       450 in      463
Spine outputs   201 + 80 credit logic + 22 setup  418       500 out     413
==============  ================================  ========  ==========  =========

The minimum delays were 0 on every port. The top must therefore deliver an input no earlier than
the partition's mean clock arrival, and must hold what it captures at least until then, which the
top's tree balance and its hold repair provide.

Rebudget from flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The estimates above held in total but not port by port. Flat timing of both signed-off levels
(flat-8) put the pixel broadcast up to 423 ps after the mean arrival and the compositor's share of
the record outputs at up to 468 ps, because the broadcast runs through four buffered stages across
the pocket and the record select is three AND-OR stages deep on the pocket's long wires. The
partition's side of those ports needs only about 100 ps (pins straight to flops) and 142 ps (flop,
inverter and buffer). On the hold side the scan, credit and ready ports came within a few ps of
the minimum of 0, and ``scan_in`` and ``scan_out`` crossed it by up to 12 ps, covered by the
partition's own hold margin.

We therefore moved the budgets once, toward the measured split, rather than changing the top's RTL.
Each new budget covers the worst of the four copies with a margin at least as large as the spread
between the copies, since mirroring moves the ports relative to the spine stations, rounded to
10 ps:

==================  ==========  ==================  ============  ==================  ===========
Ports               Old budget  Worst copy, spread  New budget    Worst copy, spread  New budget
                    max         (setup, ps)         max           (hold, ps)          min
==================  ==========  ==================  ============  ==================  ===========
``pix_*``           400 in      423, 57             500 in        29, 34              -10
``cell_ready``      400 in      273, 158            500 in        2, 60               -60
``cell_*`` outputs  350 out     468, 26             500 out       -33, 8 (need)       0
spine inputs        450 in      270, 59             450 in        -12, 17             -30
spine outputs       500 out     142, 27             500 out       1, 8 (need)         -20
==================  ==========  ==================  ============  ==================  ===========

An input's hold figure is its earliest arrival after the mean clock arrival, and an output's the
time until which the top needs it held, without the clock uncertainty, which the partition's own
check counts. A negative minimum lets the top deliver an input that much
before the mean arrival, or need an output held that long after it, and the partition's hold
repair absorbs it. The partition keeps 413 ps of each notch port's period for its own side, about
three times what it uses. The measured figures and the ports' slacks before and after are in the
rebudget record.

Every port has a BUFx2_ASAP7_75t_R driver and 5 fF of load, the clock too. In shift mode the clock is
10 ns and the budgets stay as written.

Constraints
-----------

The partition has two modes. In ``func`` the clock is 943 ps and ``scan_en`` is held at 0, in
``shift`` the clock is 10 ns and ``scan_en`` is held at 1. Both carry 30 ps of setup and 8 ps of hold
uncertainty, 5% early and late derates on cells and nets, and 10% on the window macros, which have
only a typical view. The partition has no other exception.

1333 MHz grade
--------------

The 1333 MHz grade (750 ps) has one set for all four copies (specification, Release 1.5: 1333 MHz
grade, Budgets), in ``constraints/dfu_part_1333_budgets.sdc``. Times count from each copy's mean
clock arrival, as before.

==================  ==========  ==========  =======================================  =====================
Ports               1200 MHz    1333 MHz    Release 1.4 at 750 ps, worst setup       The grade, worst
                    (max)       (max/min)   margin to the 1333 MHz set               setup / hold margin
==================  ==========  ==========  =======================================  =====================
``pix_*``           500 in      460 / -10   +31 (``u_part_se``)                      +79 / +46
``cell_ready``      300 in      300 / -60   +119                                     +118 / +77
``cell_*`` outputs  560 out     450 / 0     -48.4 (``u_part_ne``), -40.5, +6, -1.0   +138 / +26
spine inputs        450 in      400 / -30   +107 (``cfg_*``)                         +97 / +33
spine outputs       500 out     400 / -40   +170 (``win_*``)                         +190 / +7
==================  ==========  ==========  =======================================  =====================

Release 1.4's top took up to 498 ps for the record outputs' select; the grade's arrival register at
the compositor takes that logic out of the path, and the grade keeps every port of every copy within
the set in both modes at SS, TT and FF, by at least 7.0 ps (the scan outputs' hold at ``u_part_ne``).
The rebudget from the grade's own flat timing therefore changes no budget: the partition keeps
+33.7 ps inside, so moving time to its side would need it laid out again for margin that it does
not use. The figures are those of the grade's flat timing (record, Release 1.5).
