Integration notes
=================

Igualada-DFU is delivered as one hard block, ``dfu_top``, of 239.76 x 239.76 um in ASAP7. It holds
four copies of the hardened partition ``dfu_part`` and eight slice banks (``fakeram_256x64``), and
runs its main clock ``clk`` at 943 ps (1.06 GHz at SS, 0.63 V, 100 C). ``make handoff`` collects the
views of both levels from the final layouts into ``build/handoff/dfu_top`` and
``build/handoff/dfu_part``. The SoC needs only the top's folder. The partition's folder is there
for flat timing and gate-level simulation, because the top's netlist instantiates ``dfu_part``
without defining it.

This is release 1.1. It differs from release 1.0 only inside the partition: each window macro's
two clock pins are driven by clock gates enabled by the macro's own enables (specification,
Release 1.1), added by an ECO on the routed partition. The partition's outline, pins, abstract
and port budgets are those of release 1.0, the abstract equal byte for byte, so a top built on
release 1.0's views takes release 1.1's without a change of floorplan. Its timing views, GDS,
netlist and SPEF are new. Release 1.0's views are still built by ``make handoff-1.0`` into
``build/handoff_1.0``.

The 1200 MHz grade (release 1.2) is the same block at 833 ps, built from synthesis at both levels
(specification, Release 1.2). Its outline, pins and partition abstract are release 1.1's: the
abstract is equal byte for byte, and every top pin is put back where release 1.1 has it. Its views
come from ``make handoff-1200`` into ``build/handoff_1200``, which also holds each level's routed
DEF and the partition's constraint set. Everything below holds for the grade with ``clk`` at
833 ps, the scan ports' functional budget at 333 ps, and the partition budgets of the grade:

==================  ===========  ===========  ===================================
Ports               Max (ps)     Min (ps)     Partition keeps of the period
==================  ===========  ===========  ===================================
``pix_*``           500 in       -10          303
``cell_ready``      300 in       -60          503
``cell_valid``,     560 out      0            243
``cell_data``
spine inputs        450 in       -30          353
spine outputs       500 out      -40          303
==================  ===========  ===========  ===================================

The ECO-ready base (release 1.3) is the grade with spare cells at both levels and a revision
field (specification, Release 1.3). Its outline, pins, abstract and budget set are the grade's, so
a top built on the grade's views takes the base's without a change of floorplan. ``make
handoff-1.3`` puts its views, routed DEFs and GDS into ``build/handoff_1.3``, with each level's
spare map (``spare_map.tsv``: kind, cluster, name, master, place, orientation, tie net and clock
net of every spare). The low byte of ``ID`` is the revision field and reads 0x01 in the base; a
metal-only release changes it, so software should read ``ID[7:0]`` as the silicon revision and
``ID[31:8]`` as the block's identity. After a shift, functional operation starts with both
resets, ``rst_n`` and ``reg_rst_n``.

As for release 1.1, ``scan_en`` is static in functional mode. A shift leaves every register and
the window macros' contents arbitrary, so functional operation after a shift starts with a reset
of the minimum length.

Outline and pins
----------------

The top is a square die with its core equal to the die. The four partitions sit in its corners and
reach the die edges, separated by a north-south spine of 11.664 um and an east-west channel of
10.8 um. Every top pin therefore stands in the spine.

==================  ===================================================  =========================
Edge                Ports                                                Placement
==================  ===================================================  =========================
north (y = 239.76)  splat and depth streams in, their ready outputs,     143 pins, x = 114.25 to
                    the register port, ``clk``, ``reg_clk``, both        125.51 um, M5 and M7, one
                    resets, ``scan_en``, ``scan_in``                     a track
south (y = 0)       RGB stream out and its ready input, ``scan_out``     39 pins, same span
==================  ===================================================  =========================

The pin positions are in the top's LEF. No pin stands on the east or west edge.

The partition is 114.048 x 114.48 um, notched at its lower left corner by 45.63 x 45.63 um. Its
pins use only the spine edge (left) and the two notch edges, on M4 on the vertical edges and M5 on
the horizontal one.

====================================  ====================  ====================  ===============
Ports                                 Edge                  Span (local um)       Pitch (um)
====================================  ====================  ====================  ===============
``pix_*``                             notch, facing west    y = 1.0 to 24.1       0.48
``clk``                               notch, facing west    y = 44.65             one pin
``cell_*``                            notch, facing south   x = 1.0 to 20.7       0.48
``win_*``, ``cfg_*``                  spine                 y = 46.7 to 65.4      0.288
``rst_n``, ``part_id``, ``scan_*``    spine                 y = 65.7 to 68.9      0.288
====================================  ====================  ====================  ===============

Partitions and pocket
---------------------

=============  ===========  ========================  =================================
Instance       Orientation  Lower left of its box     Slices
=============  ===========  ========================  =================================
``u_part_nw``  MY           (0.024, 125.28)           0 and 1 (``part_id`` 0)
``u_part_ne``  R0           (125.712, 125.28)         2 and 3 (``part_id`` 1)
``u_part_sw``  R180         (0.024, 0.024)            4 and 5 (``part_id`` 2)
``u_part_se``  MX           (125.712, 0.024)          6 and 7 (``part_id`` 3)
=============  ===========  ========================  =================================

Each copy is moved by 0.024 um from its corner so that its pins fall on the top's tracks. The four
notches form a pocket of 102.92 x 102.06 um at the die centre, which holds the eight banks (in two
columns of two on each side, pins towards the middle), the compositor, slicer and divider, and the
centre station of the pixel broadcast. Top cells also stand in the spine and the east-west channel.
Nothing of the top lies over a partition below M6.

Routing over the block
----------------------

==========  ===================================  ===========================================
Level       Layers used                          Free for the parent
==========  ===================================  ===========================================
dfu_top     M1 to M7, supply straps on M6, M7    M8 and M9 over the whole die
dfu_part    M1 to M5, supply pins on M5          M6 and up (the top uses M6 and M7 over it)
==========  ===================================  ===========================================

The top's abstract obstructs M1 to M7 over the whole die. Its VDD and VSS pins carry the grid's
M1, M2, M6 and M7 shapes.

Clocks
------

=========  =======  ===============================  ==========
Clock      Port     Period                           Modes
=========  =======  ===============================  ==========
clk        clk      943 ps in func, 10 ns in shift   both
reg_clk    reg_clk  10 ns                            both
=========  =======  ===============================  ==========

The two clocks are asynchronous. The only crossing is the register port's four-phase handshake,
whose address, data and read data are held stable while sampled. The tree of ``clk`` enters at the
north pin, runs down the spine to a root at the pocket centre and feeds the partitions' clock pins
at the notch corners. Insertion delay and spread over every register of ``clk``, top and
partitions together, from flat timing of the final layouts (flat-9), midway between early and late
arrival:

==========  ==================  ==================================  ==============
Corner      Top, mean (ps)      Partitions, mean (ps)               Spread (ps)
==========  ==================  ==================================  ==============
SS          363.9               374.0 to 386.0                      45.9
TT          259.6               273.1 to 285.5                      44.5
FF          200.3               215.9 to 228.7                      43.8
==========  ==================  ==================================  ==============

The specification allows 100 ps across the main domain.

Resets and modes
----------------

=============  ===========================================  =========================================
Reset          Minimum length                               Covers
=============  ===========================================  =========================================
``rst_n``      3 periods of ``reg_clk`` and 8 of ``clk``    2-flop synchronizer, the partitions' 3
               (30 ns with the nominal clocks)              stages, and its state seen in ``reg_clk``
``reg_rst_n``  3 periods of ``reg_clk`` and 8 of ``clk``    2-flop synchronizer, and the request line
               (30 ns)                                      low long enough for ``clk`` to see it
=============  ===========================================  =========================================

Both resets are asynchronous and active low, and both clocks must run during either reset. The
effect of each reset alone on each port is in the interface specification.

=======  ================================  ====================================================
Mode     Case analysis                     Constraints
=======  ================================  ====================================================
func     ``scan_en`` = 0                   ``clk`` at 943 ps, every port budget
shift    ``scan_en`` = 1                   both clocks at 10 ns, functional ports false paths
=======  ================================  ====================================================

The five scan chains run from ``scan_in[4:0]`` to ``scan_out[4:0]``. Chains 0 to 3 are on ``clk``
and pass through one partition each, chain 4 is on ``reg_clk``. ``scan_en`` must be static in
functional mode. It needs a setup time of about 1.0 ns at the slow corner, more than the period.
In simulation the design's functional assertions stay off while ``scan_en`` is high and until the
first main reset of the minimum length after it falls, so any value may sit on the functional
inputs during a shift. The window macros' clock gate checks stay on, since their test enables are
tied low and the gates follow their enables in both modes.

Partition constraints
---------------------

One constraint set serves all four copies. Its port budgets count from the mean clock arrival at
the partition's registers (``-reference_pin`` at the register whose clock arrival lies nearest that
mean), and were set once from flat timing of both levels, with a margin at least as large as the
spread between the four copies (rebudget record).

==================  ===========  ===========  ===================================
Ports               Max (ps)     Min (ps)     Partition keeps of the period
==================  ===========  ===========  ===================================
``pix_*``           500 in       -10          413
``cell_ready``      500 in       -60          413
``cell_valid``,     500 out      0            413
``cell_data``
``cfg_*``,          450 in       -30          463
``rst_n``,
``part_id``,
``scan_en``,
``scan_in``
``win_*``,          500 out      -20          413
``scan_out``
==================  ===========  ===========  ===================================

A negative minimum lets the top deliver an input that much before the mean arrival, or need an
output held that long after it. Every port has a BUFx2 driver and 5 fF of load, the clock too.

The first set was estimated from wire lengths and stage delays. Flat timing of both signed-off
levels (flat-8) found the pixel broadcast arriving up to 423 ps after the mean arrival against
400 ps, and the compositor taking up to 468 ps of the record outputs' period against 350 ps, while
the partition's side of those ports needed 100 to 142 ps; the scan inputs arrived up to 12 ps
before the mean arrival against a minimum of 0. The notch budgets therefore moved toward the
measured split, and the minimums down, each by at least the spread between the four copies. The
least margin to the budget of each port group over both modes and every corner, setup | hold in
ps, before (old set, flat-8) and after (new set, flat-9):

=====================  ===================  ===================  ===================  ===================
Ports                  ``u_part_nw``        ``u_part_ne``        ``u_part_sw``        ``u_part_se``
=====================  ===================  ===================  ===================  ===================
``pix_*``              +34|+29, +90|+47     -20|+57, +118|+57    +25|+35, +79|+59     -23|+63, +108|+68
``cell_ready``         +285|+2, +339|+75    +127|+62, +331|+80   +277|+10, +367|+77   +262|+18, +370|+75
``cell_*`` outputs     -118|+33, +6|+46     -113|+39, +39|+47    -95|+37, +52|+42     -92|+41, +26|+44
``cfg_*``              +239|+4, +208|+32    +225|+4, +201|+35    +193|+29, +182|+54   +180|+22, +177|+52
``rst_n``              +218|+42, +193|+79   +213|+46, +190|+82   +207|+51, +168|+105  +206|+52, +166|+107
``win_*``              +385|+15, +391|+21   +385|+11, +389|+15   +358|+14, +350|+43   +359|+26, +365|+8
``scan_in``            +302|-12, +325|+30   +311|+1, +317|+30    +307|+2, +323|+37    +333|+5, +324|+42
``scan_out``           +427|+7, +428|+12    +428|+4, +433|+10    +431|-1, +434|+2     +432|-1, +438|+4
=====================  ===================  ===================  ===================  ===================

The record outputs of ``u_part_nw`` (6 ps of setup) and the scan outputs of ``u_part_sw`` (2 ps of
hold) came out thinner than the spread, because the top, closed against the partitions' views,
spent part of what the partition left free. The rebudget record in runs/ has the details.

The set is applied to the partition alone, in its own closure and sign-off. At the top, the copies
are timed through their timing views, and flat timing of both levels checks every port of every
copy against the same set (``make flat-timing check-port-budgets``): in flat-9 every port lies
within its budget in both modes at SS, TT and FF, the least margin being 2.3 ps (hold of
``scan_out`` in ``u_part_sw``). With release 1.1's partitions (flat-12) the least margin is
3.6 ps, the record outputs of ``u_part_nw`` keeping 4 ps of setup and the scan outputs of
``u_part_sw`` 4 ps of hold. The top is closed against the partitions' timing views rather than
the budgets, so the SoC should keep that check when it changes the top's surroundings.

Power
-----

Under the workload at TT the block draws about 106 mW in release 1.1, 58 mW of it in the four
partitions (288 and 240 mW in release 1.0, before the macros' clocks were gated). These figures
rest on the macros' Liberty, which charges a fixed energy for each clock edge. The specification's
3% static drop is shared as 2.0% in the top and 1.0% in each partition; sign-off measured 0.93% on
VDD and 1.04% on VSS in the top (top-eco-2) and 0.46% in the partition (part-eco-2). The grid was
sized for release 1.0's current, with 1.78% and 1.85% in the top. The top's result holds only for
this feed from the SoC's upper grid, which is a requirement on the parent:

* a connection of each net every 48 um in both directions, the VSS array offset from the VDD array
  by 24 um in both directions, the first VDD connection centred 12 um from the die's lower left
  corner;
* each connection a landing pad of 16 x 16 um that joins every M7 strap of its net beneath it;
* no more drop above M7 than the SoC's own share of the 3%.

The M7 straps are 0.544 um wide every 2.16 um for each net, VSS centred at 2.0 um plus a multiple
of 2.16 um and VDD 0.616 um to its right.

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
``NAME_func.sdc``, ``NAME_shift.sdc``   constraints of each mode, standing alone
======================================  ======================================================

* The top's GDS contains the partitions' layouts. The slice banks and the window macros
  (``fakeregfile_128x64``) have no layout in the kit and stay empty cells, to be filled with the
  memories' own layouts.
* Both memories have a typical view only. The constraints derate their cell delays by 10% early and
  late at every corner.

Constraints
~~~~~~~~~~~

Each mode's SDC is written from the final database once the project's constraints have been read
and timed on the extracted layout, so that every port budget is evaluated against that layout's
clock arrivals: it names its reference register pin and needs no other file. A fresh timing session
on the hand-off netlist and the slow SPEF reads it without a warning and gives the same worst
setup and hold slack, and the same worst slack through the ports, as the project's SDC (to 0.1 ps).
The files keep the case analysis of the mode, the port drivers and loads, the derates of the
memories and the exceptions of the register port. A changed layout needs them written again.

Timing views
~~~~~~~~~~~~

Each corner's view is written in a session that loads only that corner's libraries. With several
corners loaded, the fast view takes the slow corner's clock-to-output and hides hold misses at the
next level up. The session reads the final database and the functional SDC, propagates the clocks,
extracts the wires and reads the extraction back into the timer before the model is written.

* The SDC is read without its port drivers, because a driving cell on the clock port would be
  counted into every arc of the view.
* ``scan_en`` is left free after the functional SDC, so that the shift paths are modelled too.
* The models leave out path exceptions given with ``-to`` or ``-through``, so they can be tighter
  than the constraints.

Times in the views count from the ``clk`` port and include the top's clock insertion delay. The
clock-to-output of the top's views, at the smallest slew and load of their tables:

==========  ====================
Corner      Clock-to-output (ps)
==========  ====================
slow        440 to 603
typical     298 to 418
fast        217 to 314
==========  ====================

A fast view whose clock-to-output lies near the slow one was written with several corners loaded
and must not be used.

Parasitics
~~~~~~~~~~

The kit's extraction rules hold a single model, so the three SPEF files of a level carry the same
values, apart from rounding in the last digit, and the corner lies in the Liberty alone. We keep
one file for each corner so that the SoC's flow can name them as it does for other blocks. On the
top's routed layout, the router's extraction gives a median of 19% more capacitance per net than
the sign-off extraction and 2% less resistance, so timing with these files errs on the slow side.

Open items
----------

These stand in ``signoff/pending`` with their figures, and the README's table repeats them.

=================================  =================================================================
Item                               Reason and figure
=================================  =================================================================
Top sign-off (placement, macros)   'tool:' rows. Sign-off's placement and macro checks compare the
                                   partitions' bounding boxes, so the banks and the cells in the
                                   notches count as overlaps (134 and 11,735 in top-eco-2). The
                                   project's own polygon check passes on every instance.
Partition die area                 13,056 um2 against at most 8,800 um2
Top die area                       57,485 um2 against at most 40,000 um2
Partition starting utilization     34.1% of the notched core against 52%. Three outlines at 52% were
                                   tried; the pocket, which must hold the banks and the top's logic,
                                   sets the outline
Top's levels row                   open while the partition's sign-off is open (die area)
IR feed                            the feed above is this project's assumption, to be confirmed by
                                   the SoC's grid
DRC coverage                       sign-off's deck runs on a sample of windows
=================================  =================================================================

Make targets
------------

``make handoff`` writes the top's abstract, its three views with their SPEF files, the partition's
SPEF and the stand-alone SDC files, and then fills both folders. ``make top-views`` stops before
the folders. A stage is redone only when the content of its inputs changes, and the layout tool
runs with ``HANDOFF_THREADS`` threads (3).

``make signoff`` builds release 1.0's databases from the checkout, runs the ECO on the routed
partition, runs the whole sign-off of both ECO configurations, and then the project's own checks
on the ECO layouts. ``make signoff-1.0`` is release 1.0's, with the steps below.

====================================================  ====================================================
Step                                                  Checks
====================================================  ====================================================
``part-signoff``                                      partition to GDS and its sign-off run
``top-signoff``                                       partition views, top to GDS and its sign-off run
``flat-timing``                                       both levels flat, two modes, three corners
``check-port-budgets``, ``check-port-budgets-fails``  every partition port of every copy in its budget
``check-skew``, ``check-skew-fails``                  skew across the main domain
``check-slvt``, ``check-slvt-fails``                  SLVT share of each level
``check-utilization``, ``check-utilization-fails``    partition utilization
``check-floorplan``                                   partition floorplan, with its refusal case
``check-top``                                         top overlap, channels and pins, with refusal cases
``check-sources``, ``check-sources-fails``            IR feed points against the final layout
``reset-check``, ``reset-check-fails``                four-state reset check on the RTL
``reset-check-netlist``                               the same on the routed netlists
``scan-shift-part``, ``scan-shift-part-fails``        chain shift on the routed partition netlist
``scan-shift-top``, ``scan-shift-top-fails``          chain shift on the final top netlist
``handoff``                                           the hand-off above, with the SDC checks
====================================================  ====================================================

Every step runs even when an earlier one failed, with its log in ``build/checks``. The last line
counts the steps that passed and failed, and the target fails if any step did. ``check-utilization``
fails while the partition's starting utilization stays open.

Release 1.4: what changes for integration
-----------------------------------------

Release 1.4 is release 1.3's top changed in metal only, with release 1.3's partition. For the
SoC:

* The register map gains ``STATUS`` bit 6, output back-pressure (interface specification), and
  ``ID`` reads 0x44465502. Software that wrote ones to ``STATUS`` to clear it now clears bit 6
  too; a read of bit 6 was 0 before.
* The die, pins, pin order, ports, clocks, modes, constraint set, budget set, power grid and
  partition views are release 1.3's; sign-off's ``frozen`` check compares the changed top with
  release 1.3's final DEF and passes on the base layers, pins, outline, ports and clock tree.
* Masks: M1 to M5 and V1 to V4 change (M1 by via landings within the cells' pins); the base
  layers, V5 to V9 and M6 to M9 are release 1.3's. ``make handoff-1.4`` writes a change note with
  the shapes added and removed on each layer, the changed nets, the spare cells taken into use
  and each changed net's slack.
* Scan: the chains and their order are release 1.3's. The flag's register is a spare flop off
  the chains, and ``read_hold[6]`` now captures it in a capture cycle with the ``STATUS`` address
  selected, so that bit's capture must be masked or the patterns generated again; about 70
  stuck-at faults of the flag's logic are not tested by scan.
* Hand-off: ``build/handoff_1.4`` holds the changed top's database, DEF, netlist and GDS, its
  spare map with the used cells marked, the change list and the change note, and the partition's
  DEF, GDS, LEF, spare map and constraint set.

Release 1.5: what changes for integration
-----------------------------------------

Release 1.5 is the 1333 MHz grade of release 1.4's function, built again from synthesis at both
levels. For the SoC:

* ``clk`` is 750 ps; ``reg_clk``, shift mode, the stream and register port delays (470, 420 and
  380 ps, 4 ns) and the uncertainties are the earlier grades'. The die, pins, pin order, outline,
  power grid and its feed are release 1.1's; the partition's abstract keeps its pins.
* The register map is release 1.4's (``ID`` 0x44465502, ``STATUS`` bit 6). The stream ports keep
  every flow control and reset rule; a splat beat reaches its cell in 7 cycles (6 before) and an
  output beat follows its depth beat a cycle later than before. A ``COMMIT`` that falls on the
  edge at which the block counts a frame's start beat, one edge after the port takes it, counts
  for that frame (interface specification, ordering table).
* The partitions' budget set is the grade's (partition outline and port budgets, 1333 MHz grade):
  the record outputs take 450 ps at the top, the pixel inputs 460 ps, the spine 400 ps each way.
* Timing margins are thinner than in the 1200 MHz releases: flat setup +7.3 ps and hold +3.2 ps;
  at the stream inputs the top alone keeps +7.7 ps of setup at SS and +8.5 ps of hold at FF, so
  the SoC's input delays must not grow beyond the specification's figures.
* Scan: release 1.4's flag is an ordinary register on the scan chains; the chains are the grade's
  own, written with the hand-off. The spares (10 clusters a copy, 29 at the top) are tied, open and
  on the tree, with maps in the hand-off, and ``ID``'s low byte still comes from its tie cells.
* SLVT: the top uses 24.8% of its cells in SLVT, close to the 25% limit, so a later metal change
  should use the LVT spares.
* Hand-off: ``make handoff-1.5`` writes ``build/handoff_1.5`` with both levels' databases, DEF,
  GDS, netlists, the partition's LEF and timing views at three corners, each mode's SDC, the grade's
  constraint set with the budget notes, and the spare maps.

Release 1.6: what changes for integration
-----------------------------------------

Release 1.6 is release 1.5 changed in metal only at both levels. For the SoC:

* Function: a grid cell whose opacity in a slice is below 8 of 1023 is dropped from that slice; a
  pixel whose eight lookup corners are all dropped reads 0, where release 1.5 gave the faint
  corners' color (interface specification). ``ID`` reads 0x44465503. Ports, clocks, modes,
  latency and throughput are release 1.5's.
* Masks: M1 to M4 and V1 to V3 change (seven masks, at both levels together); the base layers,
  V0, V4 to V9, M5 to M9 and Pad are release 1.5's. The partition's abstract is release 1.5's in
  pins, outline and obstructions, and its timing views move by at most 1.34 ps at any arc.
* Timing: flat setup +5.2 ps and hold +3.2 ps; the partition's ports keep the grade's budgets by
  at least 7.0 ps, as in release 1.5.
* Scan: the floor's flop (``spare_c07_flop_0`` in each copy) is off the chains, so a pattern set
  must mask the four quotient registers' capture when it cannot load that flop (design review,
  F7).
* Spares left: 6 gates in c07 and 10 gates and the flop in c05 of the partition, every other
  cluster whole, and all 464 at the top.
* Hand-off: ``make handoff-1.6`` writes ``build/handoff_1.6`` with the changed partition's
  database, DEF, netlist, GDS, abstract, three timing views, spare map and change note with the
  grade's constraint set, and the changed top's database, DEF, netlist, GDS, spare map and change
  note.
