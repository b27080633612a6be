Igualada-DFU specification
==========================

Igualada-DFU is the defocus unit of the video ISP. It accumulates a splat stream of RGB and depth
pixels into a bilateral grid of 64 by 64 pixel cells and eight depth slices, blurs each slice with its
own radius, normalizes and composites the slices front to back, and slices the composited grid
trilinearly against a second depth stream to give an RGB output stream. The block runs on one main
clock of 1.06 GHz (943 ps) in ASAP7 and is built as one top level, ``dfu_top``, and four copies of
one hardened partition, ``dfu_part``.

This document is the specification. The ports and registers are in the Igualada-DFU interface
specification, and the reference model follows this text bit for bit.

Data flow
---------

.. code-block:: text

   s_splat --> input register --> decode --> centre station --+--> u_part_nw (slices 0, 1)
   (north)     counters           (north)    (pocket centre)  +--> u_part_ne (slices 2, 3)
                                                              +--> u_part_sw (slices 4, 5)
                                                              +--> u_part_se (slices 6, 7)
   partition: ingress --> RMW per slice --> window (8 x 128x64) --> blur --> normalization --> egress
   cell records --> compositor --> 8 slice banks (256x64) --> trilinear slicer --> divider --> m_rgb
                                                            ^
   s_depth (north) ------------------------------------------+

Every stage after the splat input register runs without stalls. Back-pressure is applied only at the
three stream ports and at the record hand-off between the partitions and the compositor.

Grid geometry
-------------

A frame is ``W`` pixels wide and ``H`` lines high, with 64 <= W <= 4095 and 64 <= H <= 4095.
Other register values are reserved and give unspecified pixels, though the block keeps running. A
zero width or height counts as 4096.

* Grid columns: ``C = ceil(W / 64)``, at most 64. Pixel ``(x, y)`` lies in column ``x >> 6``.
* Grid rows: ``R = ceil(H / 64)``. Line ``y`` lies in grid row ``y >> 6``.
* Depth slices: ``S = 4 * SLICES_PER_PART = 8``, numbered from the camera outwards.

4K UHD (3840 x 2160) gives 60 columns and 34 rows, the last row holding 48 lines.

Splat contributions
-------------------

Slice coordinate
~~~~~~~~~~~~~~~~

The 10-bit depth ``d`` maps to a slice coordinate with a 4-bit fraction:

``zq = (d * 16 * (S - 1)) >> 10``, so ``zq = (d * 112) >> 10`` in 0 to 111 for eight slices.

The slice index is ``s = zq >> 4`` (0 to 6) and the fraction ``f = zq & 15``. The pixel is split
between slice ``s`` with share ``16 - f`` and slice ``s + 1`` with share ``f``. A share of zero is no
contribution, so the pixel then touches one slice only.

Scaling and the remainder carry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each cell word holds four 16-bit sums ``{weight, B, G, R}``. For a share ``q`` (1 to 16) and a color
value ``v`` (0 to 1023) the exact contributions, with 10 fraction bits, are

* color: ``v * q`` (0 to 16368, read as ``v * q / 1024``),
* weight: ``1023 * q`` (read as ``1023 * q / 1024``).

A full cell of 4096 pixels therefore sums to at most ``4096 * 16368 / 1024 = 65472`` in every field,
so no 16-bit sum can overflow. A white pixel carries the same color and weight, so color divided by
weight is the pixel value over 1023.

Each slice pipeline keeps a 10-bit remainder per field for its cell in flight. A contribution to the
cell in flight adds ``t = v * q + rem``; the cell gains ``t >> 10`` and the new remainder is
``t & 1023``. A contribution to any other cell starts from ``rem = 0``. The remainders are dropped
whenever the cell in flight changes or is dropped.

Precision. Within one run of contributions to the cell in flight the integer sum equals the floor of
the exact sum. A run ends at each column change, so a cell loses less than one unit per line that
touches it: less than 64 units in 65472, or 0.1% of a full cell. Flat grey 100 split evenly between
two slices gives each slice 50 exact units per 64-pixel run and stores 49 or 50, an error of at most
2% per slice, which mostly cancels because color and weight lose alike.

The loss is larger where runs are short or contributions small, because each run loses up to one
unit whatever its length. With radius 1 and taps 4, 2 on every slice, the reference model shows flat
grey 100 coming out between 93 and 99 in frames whose last cells are partly filled (100x90, 65x70,
127x127), grey 37 as low as 29 in the 65x70 frame, whose last column is one pixel wide, and grey 5
as 3 at some depths. These are
limits of 16-bit cell sums with the remainder dropped at each cell change, not faults.

Splat read-modify-write
-----------------------

Each slice of a partition has its own RMW pipeline over four 128x64 1R1W macros. Edges are counted
from the edge on which a splat beat is accepted (edge 0).

========  ======================================================  ==============================
Edge      Register                                                Place
========  ======================================================  ==============================
0         input register, column and line counters                top, north end of the spine
1         decode: column, row slot, slice, fraction, markers      top, north end of the spine
2         centre station                                          top, pocket centre
3         partition input register                                partition, notch edge
4         contribution register; macro samples the read address   partition
5         merge register (cell in flight)                         partition
6         macro samples the write, so the cell is updated         partition
========  ======================================================  ==============================

Pixel accepted to cell updated is therefore 6 cycles, within the 10-cycle bound.

Addresses. The row slot is the running grid row count modulo 8, continued across frames. Macro ``g``
of a slice holds slots ``g`` and ``g + 4``, and the word address is ``(slot >> 2) * 64 + column``.

Cell in flight. The merge register holds the latest value of the cell in flight, its address and
the remainders. At edge 5 a contribution to the cell in flight adds to the merge register. Any other
contribution adds to the read data of the macro, which was read at edge 4. Every merge is written
through at edge 6. A read is issued only when the contribution's address differs from the cell that
will be in flight when it merges, so the read port of the current row's macro is idle on most cycles.
The cell in flight is dropped at the end of each grid row (the pixel that carries ``row_end``), so a
slot reused eight rows later never matches a stale register.

Read during write. A macro read returns the contents before any write on the same edge. The pipeline
compares the read address with the write of that edge and forwards the write data when they are
equal, so no read misses a write.

The merge loop (merge register, address compare, select, four 16-bit adds with the remainder carry)
closes in one cycle: a merge into the cell in flight takes exactly one cycle.

Window memories and row schedule
--------------------------------

Each partition holds a rolling window of eight grid rows per slice. While row ``c`` is splatted, the
partition blurs output row ``c - 4`` from rows ``c - 7`` to ``c - 1`` and then clears the slot of
row ``c - 7``, which row ``c + 1`` uses. A row is complete once the write of its last pixel has
landed (edge 6 of the pixel carrying ``row_end``).

Output row ``r`` of a frame is blurred when input row ``r + 3`` is complete, or, for the last rows,
when the frame's last row is complete. Output rows are blurred in order. After output row ``r`` has
read its inputs, the slot of input row ``r - 3`` is cleared. After the frame's last output row, the
slots of its last three rows are cleared as well, so a frame's end never waits for the next frame.

Clearing writes zero to all 64 words of a slot in the slot's macro. The splat's write always wins
the write port; a clear word waits while the splat writes the same macro. Because the slot that the
next row needs never shares a macro with the row being splatted, a clear is delayed but never
blocked for long. The blur's reads use the read port in cycles in which the splat does not read.

Slot credits. After a reset each partition clears all eight slots (128 cycles per macro, in
parallel), then reports eight free slots. Each finished slot clear returns one credit through
``win_credits``, a 4-bit count of cleared slots modulo 16. The top starts splatting a grid row only
when every partition has a credit for it, and holds ``s_splat_tready`` low otherwise. No pixel is
accepted after a reset until all four partitions have reported their first eight slots.

Blur
----

Each slice has a radius ``rad`` of 0 to 3 and four unsigned 4-bit taps ``t0`` (centre) to ``t3``.
Taps beyond the radius are zero. For output cell ``(r, c)`` and each field ``k`` of the cell word

``B_k(r, c) = sum over i, j in [-rad, rad] of t[|i|] * t[|j|] * S_k(r + i, c + j)``

where cells outside the frame (row outside 0 to R-1, column outside 0 to C-1) count as zero. The sum
is exact: at most ``65472 * 105 * 105 < 2^30``. The blur is separable and its order of summation is
free. A row of the smallest frame still lasts 64 lines, so the blur runs far below one result a cycle.

Normalization
-------------

The full-cell weight of a cell under the same taps is ``65472 * V(r) * Hs(c)``, where ``V(r)`` is
the sum of ``t[|i|]`` over the in-frame rows ``r + i`` and ``Hs(c)`` the same over in-frame
columns. Since ``65472 = 1023 * 64``, the divisor is ``D = 64 * V(r) * Hs(c)``, and the partition
sends

* opacity ``a = floor(B_weight / D)`` (0 to 1023),
* premultiplied color ``p_k = floor(B_k / D)`` for ``k`` in R, G, B (0 to ``a``),

with all four zero when ``D = 0``, and from release 1.6 also when ``a`` is below 8 (the opacity
floor, Release 1.6: opacity floor in metal). The color itself is recovered only after slicing, by a division
by the interpolated opacity. A flat color ``C`` at a depth between two slices therefore comes out as
``C``, not darkened, and so do the partly filled last rows and columns of a frame.

Records leave each partition in order: for each output row, each column, then each of the
partition's slices. The compositor requests one record at a time (``cell_ready`` pulse) and the
partition answers each request with one ``cell_valid`` cycle carrying the next record.

Composite
---------

For each column of an output row the compositor takes the records of slices 0 to 7 (two from each
partition, ``u_part_nw`` first) and composites them front to back. With ``A = 0`` and ``P_k = 0``
before slice 0:

``A' = A + mul(1023 - A, a_s)`` and ``P_k' = P_k + mul(1023 - A, p_s,k)``

where ``mul(x, y) = (z + (z >> 10)) >> 10`` with ``z = x * y + 512``, a rounded product over 1023.
After each slice the composite ``{A', P_B', P_G', P_R'}`` is written for that slice, so slice ``s``
holds the composite of itself and every slice in front of it. ``P_k <= A <= 1023`` holds throughout.

Slice banks
~~~~~~~~~~~

Eight single-port 256x64 banks keep four composited rows, in slots numbered by a composited row
count modulo 4 that continues across frames. For composited slot ``j``, column ``c`` and slice
``s`` the bank is ``{j[0], c[0], s[0]}`` and the word address is ``{j[1], c[5:1], s[2:1]}``. The
word is ``{A, P_B, P_G, P_R}`` in 16-bit fields, 10 bits each, zero above. The eight corners of a
trilinear lookup always fall in eight different banks.

Composited row ``j`` may be written once the slicer has issued every bank read of the lines that use
row ``j - 4``. A pending bank write takes the banks in a cycle in which the slicer issues no read,
and takes them from the slicer (a one-cycle stall) when the compositor has the next word ready. The
worst case is one stall per write: ``8 * C`` writes per composited row against ``64 * 64 * C``
pixels, 1/512 of the cycles at any width, so the output sustains at least 511 pixels in 512 cycles.

Trilinear slicing
-----------------

For depth pixel ``(x, y)`` with depth ``d`` of a frame with ``C`` columns and ``R`` rows:

* Column: ``gx = x - 32``. If ``gx < 0`` then ``c0 = c1 = 0``, ``fx = 0``. Otherwise
  ``c0 = gx >> 6`` and ``fx = gx & 63``; if ``c0 >= C - 1`` then ``c0 = c1 = C - 1`` and ``fx = 0``,
  else ``c1 = c0 + 1``.
* Row: the same with ``gy = y - 32`` and ``R``, giving ``r0``, ``r1``, ``fy``.
* Slice: ``zq = (d * 112) >> 10``, ``s0 = zq >> 4``, ``s1 = s0 + 1``, ``fz = zq & 15``.

For each field ``k`` of the composited word ``w(r, c, s)``:

* ``X(r, s) = w(r, c0, s) * (64 - fx) + w(r, c1, s) * fx``
* ``Y(s) = X(r0, s) * (64 - fy) + X(r1, s) * fy``
* ``L_k = Y(s0) * (16 - fz) + Y(s1) * fz`` (26 bits)

The output color is ``out_k = floor(L_k * 1023 / L_A)`` for ``k`` in R, G, B, and 0 when
``L_A = 0``. Since ``L_k <= L_A``, ``out_k`` is at most 1023. The divider is pipelined for one
pixel a cycle.

Depth stream window
-------------------

Line ``y`` of a frame reads composited rows ``r0`` and ``r1`` as above. The depth stream accepts
the first beat of line ``y`` only once row ``r1`` of that frame is written, and its frame record is
in the queue. A composited row ``r`` needs input rows up to ``r + 3``, so the depth stream runs at
least about 4.5 grid rows behind the splat stream (line ``y`` needs splat row
``floor((y - 32) / 64) + 4`` complete).

In the other direction, splat row ``c`` needs the slot of row ``c - 8``, which is cleared after
output row ``c - 5`` is blurred. That row's records are taken only when its composited row may be
written, which needs the slicer past every line that reads row ``c - 9``, that is past line
``64 * (c - 9) + 95``. The splat stream therefore leads the depth stream by at most about 8.5 grid
rows. Between those bounds both streams run freely; outside them one waits for the other.

Settings and the frame queue
----------------------------

Register writes go to pending registers. A write to ``COMMIT`` copies the whole pending set (frame
size, radii and taps) into the committed set in one cycle. Each splat start of frame copies the
committed set into a settings record, which joins the frame queue. The splat front end, the
partitions' blur and normalization, the compositor and the slicer each use the record of the frame
they work on. A record leaves the queue when the slicer has issued the bank reads of that frame's
last depth pixel. A splat start of frame is held while the queue is full.

Queue depth. The queue holds 4 records. The splat leads the slicer by at most about 8.5 grid rows,
so frames of ``R`` rows can have ``1 + ceil(8.5 / R)`` frames in flight. Four records therefore
cover frames of at least 3 grid rows at full rate (``H >= 129``); shorter frames run with the start
of frame held.

Sustained rates
---------------

At 943 ps one pixel a cycle is 1.06 Gpixel/s. 4K120 needs ``3840 * 2160 * 120 = 0.995`` Gpixel/s
with no blanking at all. The splat stream stalls only at grid row starts that lack a credit and at
held starts of frame, and the depth stream only for bank writes (at most 1/512) and for the window
above. With both sources always valid and the sink always ready, both streams exceed 990 pixels per
1000 cycles over a steady frame.

Clocks and resets
-----------------

=========  =======  ==================================  ==========
Clock      Port     Period                              Modes
=========  =======  ==================================  ==========
clk        clk      943 ps in func, 10 ns in shift      both
reg_clk    reg_clk  10 ns                               both
=========  =======  ==================================  ==========

The two clocks are asynchronous. The only data crossing is the register access handshake, a
four-phase request and acknowledge with the address, data and read data held stable while they are
sampled. There is no scan clock; in shift mode the tester runs ``clk`` and ``reg_clk`` at 100 MHz
with ``scan_en`` high, and each chain stays in one clock domain.

Resets. ``rst_n`` resets the main domain and ``reg_rst_n`` the register domain. Both are
asynchronous, active low, and synchronized in the top by two flip-flops; every flip-flop behind them
is reset synchronously. The partitions receive a registered copy and retime it by two more
flip-flops before fanning it out.

=============  ===========================================  =========================================
Reset          Minimum length                               Covers
=============  ===========================================  =========================================
``rst_n``      3 periods of ``reg_clk`` and 8 of ``clk``    2-flop synchronizer, the partitions' 3
               (30 ns with the nominal clocks)              stages, and its state seen in ``reg_clk``
``reg_rst_n``  3 periods of ``reg_clk`` and 8 of ``clk``    2-flop synchronizer, and the request line
               (30 ns)                                      low long enough for ``clk`` to see it
=============  ===========================================  =========================================

Both clocks run during either reset. A reset of one domain alone is described in the interface
specification with its effect on each port.

Stream markers
--------------

The block positions pixels by its own counters from the frame size of the frame's record. At a frame
start it waits for a beat with ``tuser`` high and drops the beats before it. Within a frame
``tuser`` and ``tlast`` are checked but not used, and a mismatch sets a sticky status bit.

Floorplan
---------

The partitions sit as two mirrored pairs on either side of a north-south spine: ``u_part_ne`` R0,
``u_part_nw`` MY, ``u_part_se`` MX, ``u_part_sw`` R180. The partition is drawn with its notch at the
lower left and its spine edge on the left, notched by two fifths of its width and height. The four
notches form a pocket at the die centre for the compositor, the eight slice banks and the slicer.
Spine and east-west channels are at most 12 um wide.

Partition sizes
~~~~~~~~~~~~~~~

The eight 8.36 x 33.6 um macros stand as four facing pairs in a row along the outer top edge, each
pair's pin edges facing each other across a 5 um channel, so the row needs about 95 um of die
width with the gaps between pairs and the core margin.

The plan sized the partition for 24,000 cells. The first synthesis gave 7,632 cells (1,069 um2,
about 1,170 um2 with scan), because the blur and normalization are sequential and need no row
buffers. With 2,247 um2 of macros, 52% starting utilization needs a notched core of about
6,570 um2, a die of about 8,300 to 8,700 um2. The notches of such a die form a pocket of at most
about 94 x 95 um, in which the eight 16.72 x 42 um banks (5,620 um2) with their halos and pin gaps
leave at most about 1,800 um2 of rows, while the top's compositor, slicer and divider need about
2,200 um2 there. Three outlines near 52% were taken through placement (partition outline notes and
the outline trials record): the first leaves a pocket too small for the banks and the logic, the
second does not place the top (its cells would fill 114% of its rows), and the third, at 54.6%
with bands of top rows along the die's north and south edges, places but misses by 249 ps with
14 times the present overflow on global routes, because the slicer and compositor then spread
along the bands and channels. The pocket therefore sets the outline: a notched die of
114.048 x 114.48 um with a 45.63 um notch, whose 103 um pocket keeps about 2,800 um2 of rows
beside the banks, and which the partition fills to about 33%. The 52% starting utilization and the
die-area goals of 8,800 um2 for the partition and 40,000 um2 for the top are missed and listed as
open items.
Three slices per partition would come nearest the planned cell count but need twelve macros and the
paired-word bank layout, an architecture change, so two are built. The derivation is in the
notes "Partition outline and port budgets" (Outline).

The whole design is about 55,000 cells (four partitions of about 7,600 and about 24,000 in the top)
against the 113,000 first estimated, with the same 40 macros.

Power
~~~~~

Partitions route on M1 to M5 and bring their supply pins out on M5. The top routes to M7 and joins
the partitions from M6 with a macro grid. The static IR-drop limit of 3% is shared out as 1.0%
inside a partition and 2.0% in the top, with 1.5 mW per 128x64 macro and 1.8 mW per 256x64 macro.

The four partitions draw about 240 of the block's 288 mW, so the top's grid is sized for them. Each
net has M7 straps of 0.544 um every 2.16 um and M6 straps of 0.288 um every 1.35 um, a quarter of
M7 and a fifth of M6, and the M6 straps cross every M5 supply pin of the partitions. The pocket's rows get the core
grid's M5 straps (0.12 um every 5.4 um) with via stacks to the rails and to M6, kept 1 um from the
banks and 0.5 um from the partitions, and clear of the partitions' M5 signal pins.

The unit sits inside an application processor and is fed from the SoC's upper grid, above M7.
The IR result holds only for the following feed, which is a requirement on the parent grid:

* a connection of each net every 48 um in both directions, the VSS array offset from the VDD array
  by 24 um (half a pitch) in both directions, the first VDD connection 12 um from the die's lower
  left corner;
* each connection a landing pad of 16 x 16 um that joins every M7 strap of its net beneath it
  through the M8 and M9 layers of the parent;
* no more drop above M7 than the SoC's own share of the 3% (the unit takes 2.0% in the top and
  1.0% in the partitions).

Sign-off's IR check takes nine feed points on each M7 strap under a pad, 2 um apart, for the pad's
contact along 16 um of strap. With three points 6 um apart the same layout read about a tenth more
drop, because each point then carries a third of a strap's current through a 0.544 um square.

Clock tree
~~~~~~~~~~

The clock enters at the north edge and runs down the spine to a root at the pocket centre, which
feeds the four partition clock pins at the notch corners and the top's own registers. The top's tree
is balanced against the partitions' insertion delay to hold 100 ps of skew across the main domain.

Releases offered
----------------

Two releases are offered: release 1.1, the 1.06 GHz product with the locked function and the
window macro clock gates, and release 1.7, the 1333 MHz full-mask revision with release 1.6's
function. Both count a zero frame width or height as 4096 (Grid geometry). Releases 1.2 to 1.6 are
no longer offered: each stops both streams on a zero width or height until a main reset, since its
partition counts one cell where the top counts 64, and each is followed by a later release of its
line (1.2 by 1.3, 1.3 by 1.4, 1.4 by 1.5, 1.5 by 1.6 and 1.6 by 1.7). Their sections below stay as
the record of what they were and how they were built.

Release 1.1: window macro clock gates
-------------------------------------

Release 1.1 is an ECO on the routed partition of release 1.0. It gates the clock pins of the 32
window macros by the enables that the macros already sample. The RTL change is a patch to a copy of
the frozen RTL, and the layout change is a scripted stage on the routed partition, so that the
release 1.0 databases are still built as they were.

Why the macros
~~~~~~~~~~~~~~

Under the workload at TT the partition draws 60.06 mW (part-signoff-6). The eight window macros take
58.67 mW of it: 12 mW at the fixed 1.5 mW each, 1.03 mW of the Liberty's leakage, and 45.64 mW from
``rclk`` and ``wclk``, which the macros' Liberty charges at 1.345 pJ for every edge of the clock (16
pins at two edges a cycle and 1.06 GHz) whether or not the port is enabled. Under the same workload
the macros' enables are rarely high (eight macros, part-signoff-6):

============  ==========================  ===========================
Port          Share of cycles enabled     Macro clock power (8 macros)
============  ==========================  ===========================
read          0.03% to 0.18%              22.8 mW
write         0.4% to 5.0%                22.8 mW
============  ==========================  ===========================

Gating each clock pin by its own enable therefore removes nearly all of the 45.64 mW, 178 to
182 mW over the four copies against the block's 287.9 mW (top-signoff-9), which leaves the block
at about 106 mW. This rests on the macro model.
A real register file with its enable low draws less clock power than the Liberty says, and would
save less from a gate.

The eight slice banks in the top are not gated. The slicer reads all eight for each output pixel,
and under the top's workload every bank's ``ce_in`` is high in 72.3% of cycles (top-signoff-9). The
banks' clock power is 22.8 mW in all, so a gate could save at most 27.7% of it, 6.3 mW, or 6% of the
block after release 1.1. That saving would need a second ECO on the top's routed database, in the
pocket next to the slicer's read path. Release 1.1 leaves the top's netlist and layout as they are.

Where the gates sit
~~~~~~~~~~~~~~~~~~~

Each macro's two clock pins are driven today by one buffer of its own (``clkbuf_macro_0`` to
``clkbuf_macro_7``, BUFx12 LVT), placed in the row below the macro's pair channel and hung on the
register tree two levels above the nearest leaf, so that the macro is clocked with its registers.
The pair channels have no rows, so no cell can sit beside the clock pins themselves. A gate after
the buffer would add its own delay (31 to 58 ps across the corners) to the macro's clock.

The ECO therefore replaces each macro's buffer by two gates on the buffer's input net:
``u_read_gate`` drives ``rclk`` and ``u_write_gate`` drives ``wclk``, each over its own
double-width M5 wire up the channel. The gates are ICGx5 in LVT, like the clock buffers. The
rows at the buffers' places are full of the pin escapes of the channels (the first trial, with the
gates there, left 133 router markers among them), and the free sites beside each buffer hold fewer
than the two gates and their tie cell. The gates are therefore placed 10 um below the middle of
their macro and legalized into the nearest free sites, with every other cell held in place.

From the Liberty at a 30 ps input slew:

=======  ==============================  ===================================
Corner   BUFx12 into 50 to 60 fF (now)   ICGx5 into about 30 fF (release 1.1)
=======  ==============================  ===================================
SS       52.7 to 57.1 ps                 58.3 ps
TT       38.9 to 41.9 ps                 41.4 ps
FF       30.3 to 32.5 ps                 31.3 ps
=======  ==============================  ===================================

Two effects move the macros' clock further. The gates' clock pins load the two tree nets that fed
the buffers by about 12 fF more (eight gate pins of 2.13 fF against four buffer pins of 1.16 fF),
so those nets' drivers slow down and their slews rise. That delays the 246 registers under the same
two tree nets as well, among them port registers of the ingress and egress, by an estimated 14 ps
at SS and 7 ps at FF. The gates also see the slower slew and the longer wire to the macro. From
the tables the macros' clock moves 15 to 22 ps later at SS and 6 to 10 ps at FF. The paths that this
can touch, measured on the release 1.0 layout with sign-off's parasitics:

* the merge loop, which starts at a macro's registered read data: 158.9 ps of setup slack at SS;
* setup into the macros' inputs: 125.9 ps at SS;
* hold into the macros' inputs: 9.8 ps at FF (``wdata_in`` of ``u_slice1_ram2``), which a later
  macro clock can use up. The ECO repairs hold on the routed database if a pin misses;
* hold between registers under the two delayed tree nets and the others, the partition's port
  paths in all four copies, and skew across the main domain, which the flat timing, port budget
  and skew checks measure again on the ECO copies.

The macros' Liberty has one typical corner, derated by 10% at SS and FF, so every margin at a
macro pin is an estimate.

An alternative keeps the tree's load nearly as it is: one gate for each macro in place of its
buffer, its enable from ``ren_in`` and its test enable from ``wen_in``, since the latch takes the OR
of the two. It would use the test enable as a functional input and clock both ports in every cycle
of either enable, so it was not taken.

Enable timing
~~~~~~~~~~~~~

Each gate's enable is the net that drives the macro's own enable pin, ``ren_in`` for the read gate
and ``wen_in`` for the write gate, so at every edge the gate passes the clock exactly when the macro
would have sampled an enable of 1. The gate's latch is open while the clock is low and closes at the
rising edge, so the enable has a setup check at the gate's clock pin. It is timed like any other
path, at SS with 5% OCV and 30 ps of uncertainty, and hold at FF with 8 ps. The same enables reach
the macros' pins with 248.6 ps of setup slack at SS today. The gate's setup time is 52 to 64 ps,
against 50 ps at the macro, and its clock pin sees the edge about one gate delay earlier than the
macro's pin, so a margin of more than 100 ps is expected.

The macro's read data do not change in a cycle whose read enable is low, with the clock or without
it, and a write needs its enable. The gated design therefore holds the same data at every edge as
the ungated one, which the equivalence check proves with the gates taken as enables. The patch
instantiates the design's clock gate wrapper, whose cell is ICGx1, and the layout places ICGx5;
equivalence compares the two by their function.

Because the macro ignores an edge whose enable is low, a gate held open behaves at every port
exactly like release 1.0, and no port test can see it. The patch therefore adds assertions to the wrapper: from the second cycle on, each gated clock
rises in exactly the cycles whose enable was high at the edge, and only while ``clk`` is high.
Sign-off runs its mutants without the RTL's assertions and keeps the bench outside the design, so a
mutant that moves a gate to the wrong clock edge can survive there; the project's own simulation
of such faults shows the assertions catching them.

Test enable
~~~~~~~~~~~

The gates' test enable is tied low by a tie cell beside them, in both modes. No register lies behind
these gates, and the macros are not in the scan chains, so nothing needs the gate held open to
shift. With the test enable low the gate follows the macro's enable in shift mode too, and a macro
is clocked only in the shift cycles in which the chains' contents happen to set its enable. Tied to
``scan_en`` instead, the gates would clock all 32 macros at every shift cycle for nothing, and the
ECO would add 16 loads to the scan enable tree of each partition.

Figures to reach
~~~~~~~~~~~~~~~~

==============================================  ==============================================
Target                                          Release 1.1
==============================================  ==============================================
Partition power, workload at TT                 at most 30 mW (60.06 mW in release 1.0)
Block power                                     reported before and after
Every other limit                               as release 1.0, both modes, every corner
Port budgets                                    the release 1.0 set, unchanged, every copy
Gated clock edges                               exactly in the enabled cycles (RTL assertion)
Frozen against the routed release 1.0 database  ports, pins, pin order, outline; no start cell
                                                moved, and only the eight macro clock buffers
                                                removed (the fill is placed again)
==============================================  ==============================================

The RTL patch adds the two gates to the window macro wrapper, with the test enable tied low. The
partition's ECO stage inserts them on the routed database with every other cell held in place,
routes the changed nets incrementally, repairs any hold miss that the moved macro clock causes,
fills and streams the GDS. The top is signed off again on the ECO partition's views and GDS, with
flat timing, the port budget check and the skew check run on the four ECO copies.

Zero frame size mend
~~~~~~~~~~~~~~~~~~~~

Release 1.1 as first built stopped both streams on a ``FRAME`` width or height of 0 until a main
reset: the partition's record order counted such a frame as one cell, where the top's splat
counters, compositor and depth unit count 4096 pixels, 64 cells. Release 1.1 now carries release
1.7's mend, ``zero_size``, last in its RTL stack after ``shift_checks`` and
``window_clock_gates``, and makes it as a second ECO on the routed partition of the clock gate ECO:

* The settings registers ``in_width`` and ``in_height`` keep the value written. Between them and
  the record order, gates give the order 0xFC1 where every bit is zero, which is 64 cells as 4096
  pixels are: the order's cell count ``ceil(W / 64)`` depends on bits 6 to 11 and on whether any of
  bits 0 to 5 is set, so bits 0 and 6 to 11 are forced high. For each of the two sizes, three AND4
  and a NAND3 form "not all zero" from the registers' complement outputs, and seven AND2 gate the
  forced bits' complements on their way to the record order; the scan path stays on the registers'
  own outputs (``flow/part/eco_zero.tcl``, ``flow/part/eco_zero_settings.tcl``).
* Every cell of the clock gate ECO keeps its place and size. The 22 gates are legalized into free
  sites beside the settings registers, only the nets that they touch are routed again, and the
  repair on extracted wires, asked for setup alone since the gates only add delay where they
  stand, adds buffers where sites are free; sign-off judges hold. The gates lengthen the paths from
  the size registers through the record order to the window's clear requests, the ECO partition's
  longest paths in that cone, which the repair takes back; the fill is placed again.
* The partition's abstract must equal release 1.0's byte for byte, so the top keeps release 1.0's
  layout; the top's GDS, timing views, sign-off run, flat timing, port budgets and hand-off take the
  mended partition.
* Equivalence: the mended netlist must equal the mended RTL, and the clock gate ECO's netlist must
  be refused against it with a difference (``make eco-zero-equiv-fails``).
* The modes bench's ``zero_width`` and ``zero_height`` runs pass on release 1.1's RTL and fail on
  it without the mend (``make eco-modes``, ``make eco-modes-fails``).

Every target of release 1.1 in the table above stands, under its unchanged limits and the release
1.0 budget set; frozen against the routed release 1.0 database still asks that no start cell move.

Release 1.2: 1200 MHz grade
---------------------------

Release 1.2 is no longer offered (Releases offered): it keeps the zero frame size fault, and
release 1.3 follows it.

Release 1.2 is a speed grade of release 1.1: the same function, latency, pins and footprint at
1200 MHz (833 ps). Both levels are built again from synthesis at 833 ps, from the frozen RTL with
release 1.1's clock gate patch, in build folders of their own. The 1.06 GHz product stays release
1.1 and is built as before. Every other limit of the 1.06 GHz design holds for the grade, with the
stream and register port delays unchanged in absolute time.

Paths at 833 ps
~~~~~~~~~~~~~~~

We timed release 1.1's routed databases at 833 ps (the grade's constraints on the layouts of
part-eco-2 and top-eco-2, wires extracted from the layouts, propagated clocks, SS with 5% OCV and
30 ps of uncertainty). The worst path of each failing endpoint was put into a class by its start and
end registers (``scripts/path_classes.py``):

==============================  ==========  ==========  ==========  ====================================
Class                           Partition   Top         Flat        Worst path and what it is short of
==============================  ==========  ==========  ==========  ====================================
Blur                            -75.5, 83               -75.5, 332  ``capture_weight`` to ``product_low``:
                                                                    26 stages, 15 of them a ripple of
                                                                    full adders from synthesis at 943 ps
Merge loop                      -63.1, 39               -63.1, 156  ``contribution_hit`` to
                                                                    ``merge_word``: 24 stages, and the
                                                                    merge registers' gated branch clocked
                                                                    47.5 ps ahead of the launch
Read-modify-write, other        -46.6, 16               -46.6, 64   ingress fraction to
                                                                    ``contribution_value``, 17 stages
Normalization divider           -39.5, 60               -39.5, 240  ``divisor`` to ``remainder``,
                                                                    24 stages
Partition egress                -43.7, 1                            ``cell_ready`` to ``request``: the
                                                                    budget leaves 303 ps, the path needs
                                                                    347
Window clear and schedule       -9.5, 2                 -9.5, 8     ingress width to ``clear_pending``
Slicer divider                              -70.6, 314  -70.6, 314  ``divisor`` to ``remainder``,
                                                                    21 stages, 828 ps of data
Slicer blend                                -70.3, 150  -70.3, 157  ``blend_y`` to ``blend_z``, 25 stages
Compositor                                  -52.6, 8    -52.6, 8    ``scale`` to ``product``, 21 stages
Input streams                               -37.9, 11   -48.6, 20   ``s_splat_tvalid`` to ``y_count``:
                                                                    470 ps outside, 8 stages, capture
                                                                    clocked 58 ps ahead of the mean
Output stream                               -8.2, 14    -18.9, 16   ``m_rgb_tready`` to ``m_rgb_tdata``
Bank read to register                       -5.8, 3     -5.8, 3     bank to ``corner_step``, 12 stages
==============================  ==========  ==========  ==========  ====================================

Each cell gives the worst slack in ps and the number of failing endpoints. The partition has 201
failing endpoints, the top 500 and flat timing 1,318. No path fails in the other classes at 833 ps:

* window macro read to register and register to macro (the macros' 240 ps derated access included),
* the spine stations and the pixel broadcast, whose worst copy (``u_part_sw``) keeps 130.5 ps
  through its pixel ports,
* scan (5.5 ns of setup slack in shift mode), the register port (4 ns budgets on a 10 ns clock) and
  the resets.

Hold does not depend on the period. It is +11.7 ps at FF in the partition, +9.6 ps at the top and
+9.7 ps flat. The port budget check at 833 ps fails once, at the record outputs of ``u_part_nw``,
whose top side takes 512 ps against the 500 ps budget, in both modes at SS.

Means
~~~~~

Most failing paths are long arithmetic that synthesis built for 943 ps. Their cells are already
fast: of the worst paths' data cells, the blur has 13 in SLVT and 12 in LVT, the normalization
divider 22 and 1, the merge loop 21 and 2, and the slicer divider 5 and 15. Vt swaps in repair
therefore have little left on these paths, and they close only when synthesis builds them again for
833 ps. By its own layout estimate synthesis at 833 ps meets the period with 1 ps to spare in the
partition (7,835 cells, 21.1% LVT, 8.0% SLVT) and 2 ps at the top (21,717 cells against 21,105),
for 0.4% and 0.6% more cell area. The estimate takes the clock as ideal. Synthesis and repair may
use SLVT up to the 25% limit at each level.

For each class:

* Blur, normalization divider, slicer divider and blend, compositor, read-modify-write: synthesis at
  833 ps, Vt and sizing in repair. Barring the full adder cells gave 14% more partition cells and
  17% more top cells for 2 ps of estimate, so they stay in the library.
* Merge loop: synthesis at 833 ps as above. In release 1.1 the gated branch of the merge registers
  is clocked 47.5 ps ahead of the contribution registers, because the tree builder balances gated
  branches only coarsely, and that is three quarters of the miss. The skew check over the whole
  domain cannot see a local skew of this size, so the merge loop's class and its skew are judged
  on the routed partition's path report.
* Register to window macro: the grade hangs the gates where release 1.0 hung the macros' clock
  buffers, so the macros are clocked 15 to 22 ps earlier than in release 1.1, which takes setup from
  the paths into the macros (125.9 ps in release 1.0 at 943 ps, about 16 ps at 833 ps). Hold
  padding at the macro inputs also costs setup there. This is the class to watch at the macros, and
  it is reported with the macros' own setup and hold checks derated by 10% as well.
* Partition egress: the port budget of ``cell_ready`` (below). Of the 347 ps that the path needs,
  317 ps are delay cells that hold repair put in for the -60 ps minimum budget.
* Input and output streams: synthesis at 833 ps. The streams' 470, 420 and 380 ps outside stay, and
  the registers behind the stream ports are clocked by the top's tree as before.
* Bank read: synthesis at 833 ps. The banks stay where they are.

No class calls for a moved macro or station, useful skew or an RTL change. If a path report shows
that the implementation cannot close a path, an RTL change for speed goes into a patch of its own,
applied to a copy, with the report that calls for it.

Budgets
~~~~~~~

The grade has one budget set for all four copies, derived from the flat timing of release 1.1 at
833 ps. Each budget covers the worst copy's top side with a margin at least as large as the spread
between the copies, and leaves the partition's side what its paths need with margin, in 10 ps
steps. Times count from each copy's mean clock arrival, as in the 1.06 GHz set.

===================  ==========  ==========  ================  =================================
Ports                1.06 GHz    Grade       Top side, worst   Partition side at 833 ps
                                             copy (spread)
===================  ==========  ==========  ================  =================================
``pix_*``            500 in      500 in      439 ps (41)       303 ps, pins go to flops
``cell_ready``       500 in      300 in      173 ps (45)       503 ps for a 347 ps path
``cell_*`` outputs   500 out     560 out     512 ps (48)       243 ps for 217 to 231 ps
spine inputs         450 in      450 in      291 ps (28)       353 ps
spine outputs        500 out     500 out     154 ps (42)       303 ps
===================  ==========  ==========  ================  =================================

On release 1.1's layouts the record outputs cannot meet the rule on both sides: the worst top side
(512 ps) and the worst partition side (231 ps) leave 60 ps to share, and the spreads need 63 ps.
The budget of 560 ps counts on the grade's top, synthesized at 833 ps, taking less for the record
select, and the grade's layouts are checked against the rule port by port.

The minimum budgets stay as in the 1.06 GHz set (-10 ps on ``pix_*``, -60 ps on ``cell_ready``,
0 on the record outputs and -30 ps on the spine inputs), except on the spine outputs. There the
top's need to hold ``scan_out`` and ``win_*`` varies by 23 and 18 ps between the copies, more than
the 8 to 9 ps of margin that -20 ps left in the grade's first build, so the grade holds them until
40 ps after the mean arrival. The partition pays for it with delay cells on outputs that keep more
than 300 ps of setup. The pixel broadcast reaches the far pair (``u_part_sw`` and
``u_part_se``) within one cycle and within its 500 ps budget, so the pipeline keeps its cycle count
and the ten-cycle bound from pixel to cell update holds as in release 1.1. The scan ports at the top
keep 40% of the main clock period outside, 333 ps in functional mode.

Clock gates from synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~

The window macros' 16 clock gates come from the patched RTL through synthesis (ICGx1 in the
netlist). The clock tree stage takes their clock inputs off the clock net before the tree is built,
sizes them to ICGx5 LVT, places each macro's pair side by side under its pair channel, and hangs
them on the register tree two levels above the nearest leaf, where release 1.0 hung the macros'
clock buffers. The tree is then evened out and repaired as in release 1.1's flow, before routing.
Release 1.1 instead put the gates on the routed database beside two tree nets, which raised the
skew across the main domain from 45.9 to 57.2 ps and took 259 delay cells of hold repair.

Notch pins
~~~~~~~~~~

The grade's route cuts a pocket at the outer end of each of the 92 notch pins in the notch
obstruction of M4 and M5, 0.072 um deep and 0.072 um to each side, before detailed routing. This
removes the 184 router markers at the pins at their cause (router markers record, Removing the
markers). The other layers keep the notch, and the placement blockage stays. Each pocket lets the
partition's router use up to 0.168 x 0.072 um of M4 or M5 outside the partition's outline, so the
marker shape check must find no shape in the notch on any layer of the grade's GDS, and the
abstract that the top reads must keep the release's pins and obstructions.

What stays
~~~~~~~~~~

* The top's outline and pins, the partition's outline and notch, the floorplan rules (Floorplan),
  the macros' places and the power grids. The pin placer follows the netlist, so the grade's top
  floorplan puts every signal pin back where release 1.1's top has it, and a check compares the
  grade's final top with release 1.1's pins.
* The RTL and its cycle counts, the testbench, the one-cycle merge and the ten-cycle bound.
* The flow's stages, their settings and margins, except the two changes above: the partition's
  clock tree stage hangs the synthesized gates on the tree, and its route stage cuts the pockets.
  Violations left after routing are fixed by the scripted ECO stages on the routed databases.
* Scan: ``scan_en`` is static in functional mode and needs about 1.0 ns of setup (integration
  notes, Resets and modes). A shift leaves every register and the window macros' contents
  arbitrary, so functional operation after a shift starts with a reset of the minimum length.

Figures to reach
~~~~~~~~~~~~~~~~

=========================================  ===================================================
Target                                     Release 1.2
=========================================  ===================================================
Setup at SS, 5% OCV, 30 ps uncertainty     at least 0 at 833 ps, each level and flat, both modes
Hold at FF, 8 ps uncertainty               at least 0, each level and flat, both modes
Port budgets                               the grade's set, every port of every copy, SS, TT
                                           and FF
Skew, main domain through the hierarchy    at most 100 ps
SLVT                                       at most 25% at each level
Static IR drop                             1.0% partition, 2.0% top
Routing layers                             M1 to M5 partition, M1 to M7 top
Throughput, latency                        990 a kcycle on both streams, 10 cycles, merge in one
Die area                                   13,057 um2 partition, 57,485 um2 top (the grade's
                                           goals, release 1.1's outlines)
Partition starting utilization             52%, release 1.1's open item, unchanged by the grade
Die area of the 1.06 GHz goals             8,800 and 40,000 um2, release 1.1's open items
Channels between partitions                at most 12 um
Partition power, workload at 1200 MHz      at most 20 mW, on the macro model
=========================================  ===================================================

The timing through the window macros and the banks rests on typical-only models with a 10%
derate, so every margin at a macro pin is an estimate. If 833 ps is missed after three different,
well-founded attempts, the grade stays open with its best figure, and the period is not changed.

Release 1.3: ECO-ready base
---------------------------

Release 1.3 is no longer offered (Releases offered): it keeps the zero frame size fault, and
release 1.4 follows it.

Release 1.3 is the 1200 MHz grade rebuilt as a base for tape-out: the same function, latency,
pins, footprint, clocks and limits at 833 ps, with spare cells at both levels, a revision field
that a metal change can flip, and release 1.2's three fragile margins fixed at their cause. The
next job on this base is a late change made in metal only, so the spares are designed for that
use. Releases 1.0, 1.1 and 1.2 stay buildable as they are, from their own build folders. The base
is built in ``build/b13`` and signed off under its own configurations, which include the grade's
locked limits unchanged.

Spare cells
~~~~~~~~~~~

Each cluster holds the same 16 cells, all LVT, for the speed that a late change needs on paths
built for 833 ps; LVT adds nothing to the SLVT share:

==================  ======  ===========================================================
Cell                Count   Use in a late change
==================  ======  ===========================================================
NAND2x1, NOR2x1     2 + 2   any two-input function, with the inverters
INVx1, INVx4        2 + 1   inversion, a mux select, a stronger drive
BUFx2, BUFx4        1 + 1   a repeater on a new wire, a delay cell for hold
AOI21x1, OAI21x1    1 + 1   an enable or a set/clear term in front of a flop
XOR2x1              1       a compare bit, a parity term
AO22x1              1       a two-input mux with one INVx1 (the kit has no mux cell)
SDFHx1              1       a new register bit (the kit's only scan flop at this drive)
TIEHIx1, TIELOx1    1 + 1   the cluster's tie nets; a new constant for a metal change
==================  ======  ===========================================================

Clusters stand beside the logic that a late change can touch, at the centres of that logic's
registers (k-means over the register places after placement, since synthesis flattens the gates
and only the registers keep their module's name):

====================================================  ========  ======================
Logic                                                 Clusters  Registers (grade)
====================================================  ========  ======================
Partition: merge and read-modify-write (both slices)  4         568
Partition: blur                                       3         424
Partition: normalization divider                      1         165
Partition: spine-facing ingress, egress, schedule,    2         214
credits
Top: slicer and its divider                           9         1,805
Top: settings and frame queue                         5         978
Top: output stage and depth window                    4         803
Top: compositor and bank array                        4         283
Top: register file and its bridge                     2         414
Top: register port (``reg_clk``)                      2         73
Top: stations, splat input, decode, resets            3         229
====================================================  ========  ======================

That gives 10 clusters (160 cells) in the partition, 1.7% of its 9,441 placed cells in release
1.2, and 29 clusters (464 cells) at the top, 1.8% of 25,862. The register port has two clusters,
so that a new synchronized signal in the register domain finds two flops. Clustered so on release 1.2's final
layouts, the longest Manhattan distance from a placed register to its nearest cluster centre is
25.6 um in the partition and 33.9 um at the top; the base must keep it within 30 um and 40 um,
measured from the clusters' cells as placed. The k-means starts are evenly spaced along x + y,
so a build repeats.

Reach is not free at 833 ps. A NAND2x1 spare put into the merge loop's worst path (+44.8 ps in
release 1.2) leaves about +21 ps with the spare beside the path, +13 ps at 7 um and +1 ps at 12 um
in RVT (design review, B1), and LVT takes a few ps off the gate. A one-gate change on the worst
paths of the tight classes (merge loop, blur, normalization, read-modify-write, register to window
macro, slicer and its divider) is therefore in reach only within about 10 um of a cluster. Changes
farther out go on paths with more slack, or need the change to be made in synthesis.

The cells of a cluster take the sites nearest its centre, never under an M5 supply strap (5.4 um
apart at both levels) or its via stacks, so every spare pin keeps access on M2 to M5, and a metal
change can use any layer of its level (M1 to M5 in the partition, M1 to M7 at the top). Free sites
are taken first. Where the logic is full (the pocket and the north spine at the top are 86 to
88% full), a spare takes sites that movable cells hold, and the legalizer moves those aside.

How spares are built
~~~~~~~~~~~~~~~~~~~~

* A scripted stage after placement creates the clusters on the placed database, legalizes the
  cells around them and hands the result to the clock tree: every input of a spare gate and flop
  on the cluster's tie net (low; the TIEHI drives no spare and stands as a constant for a change),
  outputs open. Every spare is named ``spare_`` with its cluster, and the revision field's
  opposite ties ``rev_alt_``.
* Spare gates, ties and tie nets are marked dont_touch, so no later repair, resize, buffer
  removal or tie repair touches them; their places are fixed. Spare flops cannot be dont_touch,
  since the tree builder must connect their clock pins; they are fixed in place, and nothing in
  the flow removes a register. The spare map check proves at the end that every spare is still
  there, tied and open.
* Spare flops hang on the clock tree of their domain: ``clk``, or ``reg_clk`` in the register
  port's cluster. The tree builder balances them with the registers around them, so a metal
  change that uses one connects only its D and QN; no clock wire is added, and its clock arrives
  within the domain's skew. Their D, SE and SI are tied low.
* Spare flops stay off the scan chains: the chains keep release 1.2's lengths and order, and a
  spare's output stays open. A new register built from a spare is therefore not scanned. To
  scan it, a metal change cuts the nearest chain between two registers, takes SI from the
  earlier register's QN and SE from the nearest ``scan_en`` branch, and the chain's order
  (and the patterns) change with it. After a shift an unscanned spare holds whatever its D logic
  gave it; functional operation after a shift starts with both resets (``rst_n`` and
  ``reg_rst_n``), as for every register, so a spare flop whose state matters gets a synchronous
  reset term in its D logic from the cluster's AOI21 or NOR2.
* Spare flops hang on the ungated tree. A new bit beside gated registers (the top's settings,
  the partition's merge registers) gets neither their gated clock nor their enable, so the change
  builds the hold path from the AO22 and an inverter, and its hold at FF is judged on the
  change's own layout.
* One TIELO drives the 28 inputs of its cluster. Taking a spare into use cuts its inputs off the
  tie net, and the change routes the rest of the tie net again, in metal.
* A spare map is written from the final database at each level: type, name, master, place and
  orientation, tie net and clock net of every spare, and the revision field's cells. The
  project's own check reads the final DEF on its own and compares it with the map.

Revision field
~~~~~~~~~~~~~~

The low byte of ``ID`` (0x01) comes from a wrapper, ``dfu_revision``, whose eight bits are each
driven by a tie cell of the kit instantiated in the RTL and kept by synthesis (dont_touch). The
register file reads ``{ID_VALUE[31:8], revision}``, so ``ID`` still reads 0x44465501 and the
function is unchanged. The base's layout stage adds beside each bit's tie cell the opposite tie,
its output open, so that a metal change flips a bit by moving one short M1 or M2 connection and
its via from one tie to the other; software tells a metal-only release apart by the byte. This is
an RTL change: a patch on a copy of release 1.1's patched RTL (``eco/``), with the locked
testbench run on it unchanged. Simulation takes two behavioural models of the tie cells from
``models/``, used only by the project's own simulations.

Partition ports
~~~~~~~~~~~~~~~

The partition gets no spare ports. The base keeps release 1.1's partition abstract byte for byte
(pins, obstructions, notch pockets), on which the top's routing, the grade's budget set and the
hand-off rest. A spare port would add pins on the crowded spine edge (0.288 um pitch), move the
pin places that the top's routing and the budget set were derived on, and need a budget of its
own. Out of reach in metal only at one level is then any change that needs a new
signal between the top and a partition (a new spine or notch wire, a new status bit raised inside
a partition and read at the top): it takes a metal change of both levels, a new abstract and both
levels signed off again. Changes inside one level, including new logic on existing port signals,
stay in reach.

Fragile margins
~~~~~~~~~~~~~~~

Each of release 1.2's three margins is fixed where it comes from.

*Stream inputs, flat setup.* The stream input delays count from the domain's mean clock arrival.
In flat timing that mean lies among the partitions' registers, which are 55% of the domain's 9,994
registers, and the top's clock tree stage balanced its register tree only so that the latest
partition registers came within 25 ps after the top's middle arrival, with delay stages of 22 to
37 ps. In the kept top-1200-3 the flat reference pin (``u_part_se/u_normalize.remainder[44]``)
is clocked at 393 ps at SS and the stream capture registers at about 319 ps; the stage count and
the coarse stages move that gap between builds, which is the spread from +1.2 to +27.0 ps. The
base's tree stage aims at equal means instead: the top's register tree is delayed until the mean
arrival of the top's registers equals that of the partitions' registers (pin arrival plus the
middle of the view's internal latency), within 5 ps, choosing each delay stage from four buffer
strengths so that the last one lands inside the window. This moves the top's side of every
partition port by about 20 ps (design review, B2): the partitions' inputs lose that much setup at
the top and their outputs that much hold, which the top's hold repair pads. The port budget check
decides. If it fails, the fallback is a later branch of its own for the stream capture registers
alone. Flat timing then counts the stream inputs
from a mean that the top's own registers share. Figure: flat setup at every stream input, at least
15 ps; with it the capture clock against the flat reference pin.

*Top hold at the input ports.* The minimum input delay of the streams is 0 from the mean, and the
reference pin's early clock and the capture register's late clock share only the trunk, so OCV
takes about 19 ps at FF from a path of two cells. The flow repairs hold to 10 ps on its own
estimate and reported +9.2 ps at that port, where sign-off found +1.5 ps, so 7.7 ps lie between
the flow's parasitics and reference pin and sign-off's. The base's layout stages read a flow-only constraint file
(``constraints/dfu_top_1200_flow.sdc``) that asks 15 ps more hold at the inputs whose paths run
straight to their registers (the stream data, ``m_rgb_tready`` and the register port); sign-off
reads the grade's functional constraints unchanged. The stream controls (``tvalid``, ``tuser``,
``tlast``) get 8 ps instead: their long paths share endpoints with short ones, so padding there
costs setup that the flat stream inputs lack (15 ps there cost a 44.7 ps buffer on
``row_count[2]`` in a trial build), and the grade kept 12.5 ps or more of hold there. Figure: the top's
own hold at every input port at FF at least 10 ps.

*Top SLVT share.* Synthesis gives the top 16.1% SLVT, and the tree and route stages' resizing adds
6 to 9 points, depending on the paths that a build happens to have (release 1.2: 22.6% and 24.7%).
The base's top ends its ECO stage on the routed database with a scripted Vt recovery: SLVT cells
with the most setup slack at SS go to LVT of the same size and footprint (no wire moves), one at a
time and only where the cell's worst path keeps at least 60 ps, room for a spare, until the share
is at most 21%. The port budgets are checked after it, in flat timing.
Whatever the repair did, the share then ends at least 4 points under the limit, twice the spread
seen between builds. Figure: SLVT share at the top at most 21% in every build.

What stays
~~~~~~~~~~

* The outline and notch, the pins and their places (``flow/top/pin_places.tcl``), the macros'
  places, the power grids and the floorplan rules of the statement of work.
* The grade's budget set. Its one rebudget is spent; if the base's flat timing calls for another,
  it is listed as a second rebudget with the reason.
* The grade's flow: the synthesized window gates on the partition's tree, the notch pockets, LVT
  repair buffers at the top, the fixed top pins and the ECO stages on the routed databases.
* The function, the cycle counts and the locked testbench, which runs on the base's patched RTL.

Figures to reach
~~~~~~~~~~~~~~~~

=========================================  ===================================================
Target                                     Release 1.3
=========================================  ===================================================
Every target of release 1.2                as in its table, at 833 ps, each level and flat
Spares                                     10 clusters (160 cells) in the partition, 29 (464)
                                           at the top, the mix above, every pin clear of the
                                           straps; reach at most 30 um and 40 um
Spares and timing                          no setup or hold miss brought in by them
Stream inputs, flat setup                  at least 15 ps at every stream input
Top hold at the input ports                at least 10 ps at FF, the top alone
Top SLVT share                             at most 21% (limit 25%)
Revision field                             ``ID`` reads 0x44465501; each bit a tie cell with its
                                           opposite beside it
=========================================  ===================================================

The timing through the window macros and the banks rests on typical-only models with a 10%
derate, so every margin at a macro pin is an estimate. A target missed after three different,
well-founded attempts stays open with its best figure and what limits it; no limit is changed.

Release 1.4: output back-pressure flag in metal
-----------------------------------------------

Release 1.4 is no longer offered (Releases offered): it keeps the zero frame size fault, and
release 1.5 follows it.

Release 1.4 is a late functional change on release 1.3's base, made at the top in metal only: the
base layers (the cells, up to the contacts) are taken as made, and software asks for one more sticky flag.
The change uses spare cells and the revision field's tie cells of release 1.3's routed top; every
cell of that top keeps its master, place and orientation, and the partition is release 1.3's,
unchanged. The release is built in ``build/b14`` from the base that ``build/b13`` holds, and signed
off under its own top configuration, which includes the grade's locked limits unchanged.

The change
~~~~~~~~~~

* ``STATUS`` bit 6, output back-pressure: set by a rising edge of ``clk`` at which
  ``m_rgb_tvalid`` is high and ``m_rgb_tready`` low (the sink held a beat back). The register sets
  at the next edge, so a read reads 1 from one cycle after the stall edge, within the two allowed.
  Write 1 to clear, as the other bits; a set and a clear in the same cycle leave it set; the main
  reset clears it as it clears bits 5:0, through the reset synchronizer: the flag is 0 from the
  third ``clk`` edge after ``rst_n`` falls (the fourth if the first stage resolves late). A stall
  at the two edges before that may set it briefly, and a ``STATUS`` read acknowledged in those
  cycles may read 1, as the interface specification allows for any register read then.
* ``ID`` reads 0x44465502: the revision byte goes from 0x01 to 0x02 in the revision field's tie
  cells.
* Nothing else changes: no other register, bit, latency, throughput, port, clock or mode. The
  interface specification's register map and ``STATUS`` bits say so, with the release.

A stall shows within the output stage without the port: at an edge where ``m_rgb_tvalid`` is high
and ``m_rgb_tready`` low the output register does not load, so after the edge ``m_rgb_tvalid`` is
still high and ``moved`` (the transfer register) is low. Conversely ``m_rgb_tvalid`` high with
``moved`` low after an edge means the edge did not load the output register (a load with a head
sets ``moved``, a load without one clears ``m_rgb_tvalid``). So ``stall = m_rgb_tvalid & !moved``,
read from two flip-flop outputs, is high exactly in the cycle after each stall edge, and the flag
register takes ``flag <= rst_n & (stall | (flag & !clear))``, where ``clear`` is a write of 1 to
bit 6 of ``STATUS``. The RTL builds it so (``eco/backpressure_flag.patch``), in the register
file, with ``stall`` from the output stage.

How the flag is predicted. The frame model (``model/dfu_model.py``) knows frames, not cycles, so
it gives ``STATUS`` bits 5:0 as before. Bit 6 depends on the sink's timing, which only the bench
knows: the changed bench (``eco/backpressure_tb.patch``) watches the output port at every edge and
predicts the flag by the specification's rule (set by an edge with ``tvalid`` high and ``tready``
low, cleared by a write of 1 unless set in the same cycle, cleared by the main reset), and every
``STATUS`` read compares bits 5:0 with the model and bit 6 with that prediction. The bench sees
the ports only, and the ``clk`` edge at which a read samples or a clear acts depends on the phase
of the two clocks, so where a stall, a clear or the reset falls within the few cycles of an
access's own crossing, either value is accepted for that read, and the bench counts such reads;
outside them the comparison is exact.

Feasibility on the base
~~~~~~~~~~~~~~~~~~~~~~~

Read from release 1.3's final top netlist and spare map by ``scripts/eco_nets.py`` (``make
b14-nets``), which finds nets by their logic function over register states (random patterns
through the Liberty functions of the cells); places are cell origins in um. The output stage
stands at the south end of the spine (y about 36 to 42), the register file and its bridge at the
north (y about 160 to 190).

======================  ===============================================  =====================  ==========
Signal                  Net, driver                                      Place                  Layers now
======================  ===============================================  =====================  ==========
``m_rgb_tvalid``        ``net3459``, INVx1 ``_24633_`` (the port         123.4, 37.3            M2-M3
                        buffer's input, the flop's QN inverted)
``!moved``              ``_04517_``, QN of ``u_back.u_rgb.moved``        115.9, 39.2            M2-M7
``status_write``        ``_06592_``, AND2x2 ``_25857_``                  120.8, 168.5           M2-M4
``access_wdata[6]``     ``_06553_``, INVx1 ``_25818_``                   115.2, 182.8           M2-M5
``!rst_n`` (main)       ``net2630``, BUFx2 ``rebuffer2630`` (15 pins)    121.1, 170.4           M2-M5
``!access_valid``       ``net1454``, BUFx3 ``rebuffer1454``              119.3, 182.5           M2-M6
``!sel_status``         ``_06098_``, INVx1 ``_25388_``                   121.1, 165.2           M2-M4
old D of                ``_06449_``, AO32x1 ``_25715_`` (the enable mux  121.9, 180.4           M2-M3
``read_hold[6]``        of the register at 122.5, 183.6)
======================  ===============================================  =====================  ==========

The main reset's inverted copies ``net2629``, ``net2631`` and ``_05854_`` stand nearer the register
file, but carry 34 to 47 pins and reach M6 or M7; ``net2630`` has 15 pins. ``_04517_`` is the only
net with ``!moved`` at the output stage (``net3907``, an inverted copy, stands 59 um north at 116.5,
98.0).

Where the flag flop stands. The flop goes beside the register bridge's read hold, in cluster c23
(centre 119.8, 185.4, on ``clknet_leaf_143``, the leaf of ``access_valid`` and ``read_hold``). Only
``stall`` then crosses the die, once, south to north. With the flop beside the output stage, the
clear (from the register bridge) would cross south and the flag north again for the read, two
crossings and a read path of about 290 um. Cluster c22, beside the ``STATUS`` registers, would
save 23 um of the crossing, but its tie net reaches its cells on M4, so taking five of them into
use cuts M4 wire; c23's cells are all reached on M3 or below (the masks, below). ``stall`` is
formed at the output stage (cluster c14, centre 119.1, 42.5, the leaf of ``m_rgb_tvalid``) as
``nstall = NAND2(m_rgb_tvalid, !moved)``, and the cluster's BUFx4 drives the 146 um crossing. No
buffer between is needed: the estimate below gives 433 ps of setup slack, with about 65 to 90 ps
of slew at the far end, and the BUFx4 of cluster c04 (120.7, 102.3), 0.6 um from the crossing,
is the spare if the routed wire says otherwise. No single M3 track is free along the whole spine,
so the crossing jogs on M2; the only congestion in the spine is over the register file.

Gates, all spares (LVT), with their distance to what they join (Manhattan, cell origins):

===========================  =============================================  ==========================
Spare (cluster)              Function                                       Joins (distance)
===========================  =============================================  ==========================
``spare_c14_nand2_0`` (c14)  ``nstall = !(m_rgb_tvalid & !moved)``          ``_24633_`` 10.9 um,
                                                                            ``moved`` 4.5 um
``spare_c14_buf4_0`` (c14)   drives ``nstall`` north                        NAND2 3.5 um
``spare_c23_nand2_0`` (c23)  ``nclear = !(status_write & wdata[6])``        ``_25857_`` 19.4 um,
                                                                            ``_25818_`` 4.9 um
``spare_c23_flop_0`` (c23)   the flag register; QN = ``!flag``              on ``clknet_leaf_143``
``spare_c23_inv1_0`` (c23)   ``flag = !QN``                                 flop 2.0 um
``spare_c23_nand2_1`` (c23)  ``nkeep = !(flag & nclear)``                   INV 1.7 um
``spare_c23_aoi21_0`` (c23)  D = ``!((nstall & nkeep) | !rst_n)``           ``rebuffer2630`` 17.4 um,
                                                                            crossing 145.8 um
``spare_c23_nor2_1`` (c23)   ``rsel = !(!access_valid | !sel_status)``      ``rebuffer1454`` 3.5 um,
                                                                            ``_25388_`` 22.6 um
``spare_c23_ao22_0`` (c23)   ``read_hold[6]``'s D' = ``(rsel & flag) | D``  AO32 7.0 um,
                             (B1 and B2 both on the old D)                  ``read_hold[6]`` 4.3 um
===========================  =============================================  ==========================

So D = ``rst_n & (stall | (flag & !clear))``, the RTL's next state, and the flop stores the flag
in the RTL's polarity (D is the next flag, QN its complement), as synthesis maps the RTL register.
The set is ``stall``; the clear is ``clear = status_write & access_wdata[6]``, so a set and a
clear together leave the flag set; the reset term wins over both. The read path puts
``access_valid & sel_status & flag`` into the read-hold register's D after its enable mux: with
``access_valid`` high the register takes ``read_data[6] | (sel_status & flag)``, and with it low
the term is 0 and the register holds, as before. ``read_data[6]`` has read 0 at the ``STATUS``
address so far, and ``sel_status`` is low at every other address, so no other register's bit 6
changes.

New and changed nets, their least length (half perimeter of the pins now) and the slack expected
before routing (``make b14-estimate``: the change applied in memory to the base's final database,
every net estimated from placement with M3's resistance and capacitance, the flow's functional
constraints, OCV 5%, uncertainty 30 ps setup and 8 ps hold; worst path through the net):

======================  ======  ======================================  ============  ==========
Net                     Length  Worst path through it                   Setup at SS   Hold at FF
======================  ======  ======================================  ============  ==========
``eco_bp_nset_c14``      3.5    ``moved`` to the flag flop              +433.3        +126.7
``eco_bp_nset``         145.8   the crossing, same path                 +433.3        +126.7
``eco_bp_nclear``        6.0    write data to the flag flop             +270.4        +58.7
``eco_bp_flag_n``        2.0    flag flop to itself and to read hold    +648.7        +38.1
``eco_bp_flag``          4.2    same                                    +648.7        +38.1
``eco_bp_nkeep``         3.3    flag flop to itself                     +270.4        +39.3
``eco_bp_next``          3.2    flag flop to itself                     +270.4        +39.3
``eco_bp_rsel``          3.6    address to ``read_hold[6]``             +344.3        +100.9
``eco_bp_hold_d``        4.3    address to ``read_hold[6]``             +121.4        +38.1
``_04517_``             52.9    existing ``moved`` paths                +125.2        +51.8
``net3459``             10.9    ``m_rgb_tvalid`` to its port            +163.8        +67.4
``_06592_``             19.4    existing ``STATUS`` write paths         +238.7        +97.9
``_06553_``             26.8    existing write data paths               +516.1        +53.1
``net2630``             18.6    main reset paths                        +206.5        +96.9
``net1454``             26.4    existing read-hold enable paths         +190.9        +71.4
``_06098_``             22.6    existing address decode paths           +213.2        +113.6
``_06449_``              7.0    address to ``read_hold[6]``             +121.4        +65.1
======================  ======  ======================================  ============  ==========

The flag loop's hold (+39 ps) is its own QN through three gates back to its own D, so it holds
with no skew in it, and the read hold's own loop through the AO32 and the AO22 keeps +38 ps; the
crossing's hold is its length. The estimate times every net of the top on placement, not only the
changed ones, so the figures set expectations; the routed change is judged on the flow's
extraction and then on sign-off's.

The spare flop
~~~~~~~~~~~~~~

* Clock: ``spare_c23_flop_0`` already hangs on ``clknet_leaf_143``, an ungated leaf of the main
  tree that also clocks ``u_reg_bridge.access_valid`` and ``read_hold``; the pending and committed
  settings of the register file are on gated clocks (``u_frame_gate``, ``u_slice_gate``,
  ``u_commit_gate``). The flop takes no gated clock and no enable; its hold comes from its own
  loop and the inputs' paths above, judged on the changed layout at FF. No clock wire changes.
* Reset: no scan flop of the kit has a reset, so the reset is logic: the AOI21's B input takes the
  main reset's inverted copy, and D is 0 at every edge with the reset low, as for the other
  ``STATUS`` bits.
* Scan: the flop stays off the chains, with SE and SI on the cluster's TIELO, so the chains and
  their order stay. Untested by scan are the flop, the six gates of its D cone (the NAND2 and the
  BUFx4 at the output stage, the two NAND2, the INV and the AOI21 beside the flop), the NOR2 of the
  read select, the AO22's flag side and its B pins (made redundant by joining both to the old D),
  and the new branches of the seven tapped nets: about 70 stuck-at faults, each seen only as a
  wrong bit 6. The
  pattern set's expected responses change too: ``read_hold[6]`` is on a chain and, in a capture
  cycle with the ``STATUS`` address selected, now takes the flag, which no pattern controls, so
  that bit's capture must be masked or the patterns generated again. Putting the flop on a chain
  would cut a chain between two registers and change the pattern set; this change does not. In
  shift mode the flop keeps capturing its D, so after a shift it holds what its logic gave it;
  functional operation starts with the main reset, which clears it.
* Start-up: before the reset reaches it the flop holds an unknown value, and in gate simulation
  (which starts at random or X) bit 6 reads unknown until the third ``clk`` edge after ``rst_n``
  falls, when the synchronized reset reaches the flag. The bench reads ``STATUS`` only after the
  reset.

The masks
~~~~~~~~~

Every changed pin is a cell pin on M1 (the flop's D also on M2), reached by a VIA12 on an M2 wire,
so the change needs V1 and M2. A VIA12's M1 landing (18 by 22 nm) lies within the cell's pin, and
the top has no M1 wire of its own, so the merged M1 drawing may well stay as made; sign-off counts
a via on both of its metals, and so does this plan, which lists M1. The crossing needs a long
vertical layer, and M3 is the lowest. So the flow asks every new wire to keep to M2 and M3, and
a net that loses a pin is cut in place: the via and the stub that reach the freed pin go, and every
piece of wire that then hangs from one point, and the rest of the net stays as it is. The cut at
each freed pin was worked through on the base's DEF: at clusters c14 and c23 and on the revision
and read-hold nets it ends on M3 or below (c22's tie net reaches its cells on M4, which is why the
flop is not there). The layer setting binds the router only loosely, though, and where a changed
net already has wire above M3 (``_04517_`` up to M7, ``net2630`` and ``net1454`` up to M5 and M6)
the router may join its branch to that wire, or reshape a piece of it; a trial route showed it
doing so on ``_04517_`` (a VIA45 and a VIA34 onto its M5 trunk), on ``net2630`` (M4 pieces
reshaped) and on one M4 jog of the crossing. The set is therefore **M1, V1, M2, V2, M3, V3, M4, V4
and M5**, nine layers as sign-off counts them, with the layers above M3 carrying a few tens of
shapes on three nets and everything else of the change on M3 and below; the record gives the
count on each layer. Routing the losing nets again whole, which the first form of this plan did,
also gave nine layers, with about ten times as many changed shapes above M3 (the tie nets'
trunks). V5 to
V9, M6 to M9, Pad and the base layers (cells, V0) stay as made, and ``[frozen] layers`` names each
of them.

How the flow holds every other net: the router moves neighbours and trunks to make way, and
neither wire status nor dont_touch stops it. So the change is routed in a scratch session, from a
DEF in which every net outside the change is a special net whose wire is its shapes, which the
router treats as fixed; only the changed nets are regular. Nets that gain pins only keep their
wire and gain a branch; nets that lose a pin are cut in place and gain their new branches; the new
nets are routed whole; all are asked to keep to M2 and M3. Their wiring is then spliced into the
patched DEF, whose other nets are the base's, word for word. The spliced DEF is read into a new
database, extracted and timed; sign-off's ``frozen`` check compares it with the base's DEF.

The revision byte
~~~~~~~~~~~~~~~~~

Bit 0's net (``_06078_``) moves from its TIEHI (``u_revision.g_bit[0].g_hi.u_tie``) to the TIELO
beside it (``rev_alt_0``, 0.7 um away, two rows up), and bit 1's net (``_06096_``) from its TIELO
to the TIEHI beside it (``rev_alt_1``, 0.2 um): ``ID`` reads 0x44465502. The tie cells that then drive nothing
stay, open.

The RTL and the bench
~~~~~~~~~~~~~~~~~~~~~

* ``eco/backpressure_flag.patch`` applies to a copy of the base's patched RTL (release 1.1's
  window gates and the revision field): ``dfu_rgb`` gives ``stall = m_rgb_tvalid && !moved``,
  ``dfu_back`` and ``dfu_top`` carry it to ``dfu_reg_file``, which holds the flag as ``STATUS``
  bit 6 with the rule above, and the package's ID gives the revision 0x02. Its synthesized
  netlist is the reference for equivalence and is not laid out.
* ``tb/`` stays as release 1.1 to 1.3's locked regression. ``eco/backpressure_tb.patch`` applies
  to a copy: it expects ``ID`` 0x44465502, predicts bit 6 in every case from its own view of the
  output port, and adds a case for the flag (a one-cycle stall, a long stall, a clear, a clear and
  a set together, the main reset, and a run without back-pressure that leaves it 0). It removes
  and weakens no check of the locked bench; its header says what it changes.

What stays
~~~~~~~~~~

Every cell, place and orientation of release 1.3's top, its pins, outline, clock tree and scan
chains; the partition, its database, abstract and views; the budget set; the remaining spares
(the spare map marks the used ones). The locked bench still passes on release 1.3's RTL.

Figures to reach
~~~~~~~~~~~~~~~~

=========================================  ===================================================
Target                                     Release 1.4
=========================================  ===================================================
Every target of release 1.3                as in its table, at 833 ps, each level and flat
A metal-only change                        ``frozen`` passes: 0 cells added, removed, moved and
                                           resized; the base layers and every layer outside M1
                                           to M5 and V1 to V4 unchanged (9 changed masks)
New paths                                  setup and hold at least 0 at SS and FF, each stated
Function                                   ``ID`` 0x44465502; bit 6 as specified, in RTL and in
                                           gate simulation of the final netlist; equivalence
Partition                                  SIGNOFF PASS, unchanged database
Top                                        only its true 'tool:' rows open, re-checked
=========================================  ===================================================

The timing through the window macros and the banks rests on typical-only models with a 10%
derate, so every margin at a macro pin is an estimate. A target missed after three different,
well-founded attempts stays open with its best figure and what limits it; no limit is changed.



Release 1.5: 1333 MHz grade
---------------------------

Release 1.5 is no longer offered (Releases offered): it keeps the zero frame size fault, and
release 1.6 follows it.

Release 1.5 is a speed grade of release 1.4: release 1.4's function (``STATUS`` bit 6, ``ID``
0x44465502) at 1333 MHz (750 ps), in release 1.1's footprint, with spare cells and the revision
field as in release 1.3. Both levels are built again from synthesis at 750 ps, by release 1.3's
method, in a build folder of their own (``build/b15``), from release 1.4's RTL with three more
patches for speed. The locked testbench is release 1.4's. Every other limit of the 1200 MHz grade
holds: 30 and 8 ps of uncertainty, the stream and register port delays in absolute time (470, 420
and 380 ps, 4 ns), ``reg_clk`` and shift at 10 ns, the IR, layer, cell, throughput and die-area
limits. The specification's bounds stay: a merge into the cell in flight takes one cycle, a pixel
accepted reaches its cell within 10 cycles, and both streams carry at least 990 beats a kcycle.

Paths at 750 ps
~~~~~~~~~~~~~~~

Release 1.4's signed-off layouts (release 1.3's partition and release 1.4's changed top) were timed
at 750 ps at SS with 5% OCV and 30 ps of uncertainty with propagated clocks, each level alone on
the router's extraction of its routed database and both levels flat on sign-off's parasitics, the
partition against the grade's budget set below, and each endpoint's worst path put into its class
(``make b15-paths-before``):

==============================  ==========  ==========  ==========  ====================================
Class                           Partition   Top         Flat        Worst path and what it is short of
==============================  ==========  ==========  ==========  ====================================
Blur                            -53.5, 74               -48.8, 288  ``radius`` to ``request_weight``:
                                                                    16 stages, the tap distance, its
                                                                    tap select and a 4 by 4 product
Register to window macro        -50.4, 14               -35.4, 40   ``merge_cell`` to the macro's write
                                                                    pins, 13 stages and the macro's
                                                                    derated setup
Read-modify-write, other        -47.3, 36               -42.2, 124  ingress colour to
                                                                    ``contribution_value``, 22 stages
Merge loop                      -39.5, 39               -32.0, 148  ``merge_remainder`` to
                                                                    ``merge_word``: 24 stages, the
                                                                    fraction's carry into the 16-bit add
Normalization divider           -35.7, 87               -32.0, 312  ``remainder`` to ``remainder``,
                                                                    21 stages
Window clear and schedule       -23.1, 16               -16.8, 48   ingress width to ``clear_pending``
Input streams                               -57.8, 69   -59.1, 67   ``s_splat_tuser`` to ``row_count``:
                                                                    470 ps outside, 9 stages, the
                                                                    capture clocked 66 to 69 ps ahead
                                                                    of the mean arrival
Slicer                                      -55.1, 199  -51.1, 196  ``corner_weight_x`` to ``blend_x``,
                                                                    19 stages
Slicer divider                              -46.7, 174  -39.1, 105  ``divisor`` to ``remainder``,
                                                                    17 stages
Bank read to register                       -34.1, 6    -30.6, 6    bank to ``corner_step``, 14 stages
Compositor                                  -25.6, 17   -20.2, 13   ``operand`` to ``product``,
                                                                    17 stages
Output stream                               -24.3, 6    -25.5, 7    ``m_rgb_tready`` to ``m_rgb_tuser``:
                                                                    380 ps outside, 9 stages, the
                                                                    capture 70 ps ahead of the mean
Register port                               -16.9, 1                ``access_addr`` to ``read_hold``,
                                                                    10 stages (release 1.4's flag term)
Scan ports in functional mode               -2.9, 1     -2.6, 2     ``scan_in`` with 40% of the period
                                                                    outside
==============================  ==========  ==========  ==========  ====================================

Each cell gives the worst slack in ps and the number of failing endpoints: 266 in the partition,
473 at the top and 1,356 flat. No path fails in the other classes (window macro read, the spine
stations and the pixel broadcast, the record hand-off, scan in shift mode, the register port's
4 ns budgets, the resets). Hold does not depend on the period.

Release 1.4's ports were timed flat against the grade's budget set (``make b15-ports-before``, SS
and FF): every port is within it but the record outputs, which miss by 40.5, 48.4 and 1.0 ps at
``u_part_nw``, ``u_part_ne`` and ``u_part_se`` (the arrival register below takes that path); the
table under Budgets gives the top's side.

Synthesis at 750 ps
~~~~~~~~~~~~~~~~~~~

Release 1.4's RTL, unchanged, synthesized at 750 ps (``make b15-estimate``) meets the period by
synthesis's own layout estimate with 0 ps to spare in the partition (7,870 cells) and 1 ps at the
top (23,031 cells), for 0.3% and 0.6% more cell area than release 1.3's synthesis at 833 ps. Placed by the grade's flow
(``make b15-estimate-part-place b15-estimate-top-place``), with ideal clocks and wires estimated
from placement, the partition keeps +9.2 ps and the top +22.3 ps, at 16.0% SLVT in the partition.
Endpoints below +50 ps by class (``make b15-paths-estimate``):

==============================  ===================  ============================================
Class                           Worst, endpoints     Worst path
==============================  ===================  ============================================
Merge loop                      +9.2, 39             ``contribution_value`` to ``merge_word``,
                                                     21 stages
Read-modify-write, other        +17.2, 20            ingress fraction to ``contribution_value``
Blur                            +19.2, 32            ``capture_weight`` to ``product_high``
Normalization divider           +37.0, 7             ``divisor`` to ``remainder``
Slicer                          +22.3, 139           ``blend_y`` to ``blend_z``, 24 stages
Input streams                   +24.4, 30            ``s_splat_tuser`` to ``row_count``, with an
                                                     ideal clock
Slicer divider                  +28.0, 32            ``divisor_triple`` to ``remainder``
Compositor                      +28.7, 3             ``scale`` to ``product``
Bank read to register           +32.6, 7             bank to ``corner_step``
==============================  ===================  ============================================

In release 1.3 the placed figures were no better than the signed-off ones (partition +25.8 ps
placed and +35.4 ps at sign-off; top +23.1 and +29.0 ps), because the repair on extracted wires
gave back what the tree took. So synthesis and Vt close the arithmetic classes at 750 ps (blur, normalization
divider, read-modify-write, compositor, bank read, window and schedule, the
register port, register to window macro), and repair may use SLVT up to the 25% cap. The scan
ports in functional mode (-2.9 ps) carry the hold buffers that shift mode needs and are left to
repair at both corners. Three classes need RTL:

* The input streams. With an ideal clock they keep +24.4 ps, but the layouts clock the capture
  registers 66 to 69 ps ahead of the mean arrival at which the 470 ps count at SS and only about
  7 ps ahead at FF, and nine stages of acceptance logic lie between the port and the counters, on
  endpoints that also have short paths from the same ports, whose hold buffers at FF cost setup at
  SS. Synthesis cannot win 60 ps there.
* The merge loop, which binds the block (below): +9.2 ps with an ideal clock, where the partition's
  gated merge branch has cost up to 47.5 ps of skew before (Release 1.2).
* The record hand-off: the partition's record outputs need 217 to 231 ps of their side and the
  top took up to 498 ps on release 1.4's layout at 750 ps, which leaves no budget that both sides
  meet with their spreads in 720 ps.

The output stream's worst path (``m_rgb_tready`` into the output register's enable, 9 stages) meets
with an ideal clock by more than 50 ps; its capture is clocked 70 ps early in the layouts, and
synthesis at 750 ps builds the enable's fan-out for the period. It is left to synthesis, and the
first layout judges it.

RTL changes
~~~~~~~~~~~

Three patches, applied in this order after release 1.4's (``eco/window_clock_gates.patch``,
``eco/revision_field.patch``, ``eco/backpressure_flag.patch``), each with the class it closes in
its header:

======================  ===========================================  =====================  ==============
Patch, class            Change                                       Cycles                 Area
======================  ===========================================  =====================  ==============
``stream_registers``,   each stream port straight into a port        splat beat to cell 7   56 flops, a
input streams           register (valid, data, ``tuser``,            (6 before, 10          depth queue
                        ``tlast``); the splat and depth logic on     allowed); depth beat   entry of 40,
                        that register a cycle later; ready worked    to pixel one more      the look-ahead
                        out a beat ahead; one more depth queue                              logic; about
                        entry                                                               50 um2
``record_arrival``,     the compositor takes the fetched copy's      one more a record      41 flops and a
record hand-off         record and valid into an arrival register    (about 13 a record,    clock gate,
                        before any logic, clocked in the arrival     8 records a column)    about 15 um2
                        phase only
``merge_split``,        the merge sum formed for a hit (on the       merge in one cycle,    16 more 16-bit
merge loop              merge register, with and without the         as before              adds a copy,
                        fraction's carry) and for a miss (on the                            about 60 um2
                        forwarded word or the read data) side by
                        side, the hit selecting last
======================  ===========================================  =====================  ==============

Back-pressure. No beat is held in front of the logic that decides flow control. The port register
takes a beat only when ready is high, and ready is a register that promises the beat its place:
it is worked out a beat ahead, on the counters, frame start and credits as they will be once the
port register's beat is taken (splat), and on the queue's occupancy, the frame's end and the line
window as they will be (depth), while the port's own handshake selects the case of a beat taken
on this edge or not. So every beat in the port register is taken on the next edge. What the look-
ahead cannot know yet (a frame queue pop, the depth queue's pop, rows written after this edge, a
credit given after this edge) can only hold ready low a cycle longer. The depth queue has a fourth
entry, for the beat in the port register, so the depth stream keeps a beat a clock. The ports keep
every flow control rule of the interface specification, their ready is low during and two edges
after a main reset, and ``s_splat_tready`` rises once the partitions have cleared their windows,
as before. Assertions check each promise: a grid row that a splat beat starts has a credit in every
partition, a frame that it starts finds room in the frame queue, the depth queue never overflows,
and a depth line starts only once the rows that it reads are written; a copy of the RTL with the
credits or the queue's room left out of the look-ahead fails on them (``make
b15-stream-assertions-fails``). The record hand-off keeps its request and answer (one record a
request): the partition holds the record after its one-cycle valid, so the arrival register sees the
same record on every edge of the arrival phase. No output stage is added: ``m_rgb`` and ``STATUS``
bit 6 are release 1.4's, the flag set by a ``clk`` edge at which the port holds a beat back.

Cycles. A splat beat is taken into the port register at edge 0, reaches the input register and
counters at edge 1, decode at 2, the centre station at 3, the partition's input register at 4, the
contribution register at 5, the merge register at 6 and is written at edge 7: 7 cycles at every
copy, against the 10 allowed, and no stall lies between the port and the cell. Throughput is
unchanged: both ports take a beat a clock, the compositor needs about 13 cycles a record, 104 a
column and 6,240 a grid row of 60 columns, against the 245,760 splat beats of a 4K grid row.

The merge loop
~~~~~~~~~~~~~~

The merge loop binds the block: it must close in one cycle whatever the period. In release 1.4's
RTL placed at 750 ps its worst path is, at SS with an ideal clock: the contribution register's
clock to output (73 ps), the 10-bit sum of the fraction and the remainder (an OR3, nine full-adder
carries and four other gates, 423 ps to the carry), the 16-bit add of the integer part and the carry (four AND3
stages, an inverter and an AO32, 184 ps), 31 ps of setup and 30 ps of uncertainty: it closes at
740.8 ps. In the split form the carry of the fraction only selects between two sums that are formed
at the same time. Placed, the grade's partition keeps +12.4 ps on the hit side (16 stages) and
+11.1 ps on the miss side, which starts at the window macro's derated read data (its 10% derate
is about 22 ps of that path); the routed partition keeps about +29 and +32 ps on the router's
extraction. The grade's sign-off run gives the period at which the loop closes (the runs record),
and the block's speed is bounded by it and by the slowest class above.

The stream inputs
~~~~~~~~~~~~~~~~~

470 ps outside leaves 280 ps of the period, and 250 ps after the uncertainty. Each stream port goes
through its input buffer straight into the port register: the data, ``tuser`` and ``tlast`` with no
enable, ``tvalid`` through one AND with ready into the register's valid, and ``tready`` from a
register whose input is a two-way select by the port's handshake. So each input reaches its first
register through the port buffer and one or two gates (about 60 to 90 ps at SS). With the capture
clocked 70 ps ahead of the mean at SS that leaves about 60 ps for the hold buffers that these short
paths need at FF, where the capture is only about 7 ps early; the acceptance logic behind the port
register is register to register. The depth stream (420 ps outside) is the same. The base's
margins stand as targets: flat setup at the stream inputs at least 15 ps, and the top alone keeps at
least 10 ps of hold at every input port at FF.

Budgets
~~~~~~~

The grade has one budget set for all four copies, first set from release 1.4's flat timing at
750 ps (``make b15-ports-before``), then checked once more for a rebudget on the grade's own flat
timing, which found every port within it by at least 7.0 ps and changed no budget (budget notes). Each
budget covers the worst copy's top side with a margin at least the spread between the copies, and
leaves the partition's side what its paths took at 833 ps, in 10 ps steps; times count from each
copy's mean clock arrival, as before.

===================  ===========  ===========  ================  ==================================
Ports                1200 MHz     1333 MHz     Top side, worst   Partition side at 750 ps
                                               copy (spread)
===================  ===========  ===========  ================  ==================================
``pix_*``            500 in       460 in       429 ps (21)       260 ps after uncertainty; the pins
                                                                 go to the input register
``cell_ready``       300 in       300 in       181 ps (35)       420 ps
``cell_*`` outputs   560 out      450 out      498 ps (54), the  270 ps, for 217 to 231 ps at
                                               arrival register  833 ps
                                               takes the logic
spine inputs         450 in       400 in       293 ps (80)       320 ps
spine outputs        500 out      400 out      230 ps (131)      320 ps, for 266 ps (``win_*``)
===================  ===========  ===========  ================  ==================================

The minimum budgets stay (-10, -60, 0, -30 and -40 ps). On release 1.4's top the record outputs
take 498 ps, over the 450 ps budget; the arrival register takes the record select and the datapath
gate's enable out of that path, so the grade's top side is the wire across the pocket and one
four-way multiplexer. The grade's layouts are checked port by port against the set, in both modes
and at SS, TT and FF, and the budget check is run in each orientation: the four copies are the
four orientations (``u_part_ne`` R0, ``u_part_nw`` MY, ``u_part_se`` MX, ``u_part_sw`` R180), so a
port of each copy is checked where its mirrored pins put it.

The pixel broadcast crosses the pocket in one cycle, from the centre station (edge 3) to each
copy's input register (edge 4): the far pair's top side (429 ps at ``u_part_se``) is within the
460 ps budget, so no station is added and the ten-cycle bound holds with 7.

Area and rows
~~~~~~~~~~~~~

At placement release 1.4's RTL at 750 ps needs 1,304 um2 of partition cells (1,290 at 833 ps) and
fills the top's rows to 74.8% (72.4% at 833 ps). The grade adds about 60 um2 a copy in the merge
loop (1,364 um2 placed), and about 65 um2 at the top: the port registers' 56 flops beside the
north stream ports, where the input registers are, the depth queue's fourth entry, and the arrival
register's 41 in the pocket beside the compositor, whose cells fill the pocket's rows to about 80%.
The top's rows are about 77% full at placement.

Vt, clock and power
~~~~~~~~~~~~~~~~~~~

SLVT: synthesis and placement at 750 ps use 16.0% in the partition. The top's placement and repair
keep SLVT buffers, inverters and scan flops barred (without that bar the placed top reached 25.6%),
and on the routed top a Vt step of the grade (``flow/top/vt_balance.tcl``) moves the cells of every
path under 5 ps of setup to SLVT of the same footprint, round by round, with no cell added or moved;
gives back any swap on a path under 5 ps of hold at FF; moves the stream inputs' paths under 20 ps
to SLVT but for their input and hold buffers, since sign-off's extraction read them slower than the
router's; and then moves SLVT cells with at least 60 ps to spare back to LVT until the share is
24.8%, under the limit. On the grade's first top the slicer and its divider, the longest
arithmetic at the top, had LVT inverters and launching flops, and the step took them from -34.7 ps
to about 0. Each level's share is checked on the final netlists after hold repair. The clock trees are release 1.3's: the
window gates hung on the partition's tree, the top's register tree waiting for the partitions'
mean arrival within 5 ps. Power at 750 ps scales with the clock from release 1.4's: about 16.5 mW a
copy (14.8 mW at 833 ps, goal 20 mW) and about 124 mW for the block. Release 1.4's record traced the
top's IR rise (0.86% to 1.17%) to the one-row strips between the banks and the partitions' edges,
which the grid feeds only along their rails, where the base's placement put more registers and LVT
clock buffers. The grade puts a soft placement blockage over each of the four strips (a bank row's
outer edge to the notch, about 2.5 um by 38 um), so placement keeps registers and logic out of
them and only buffers may go there, and once the tree is built any of its buffers in a strip moves
along its row into the pocket's middle. The record shows the drop map before and after. A partial
blockage with a density limit was refused by the legalizer, which counts it as a hard blockage over
the strips' tap cells; without any blockage a leaf buffer of the tree sat in a strip among 305
registers and the VDD drop read 2.41%, over the limit (runs record).

Spares and revision
~~~~~~~~~~~~~~~~~~~

Spare clusters at both levels by release 1.3's method and rules: LVT cells, inputs tied, outputs
open, no pin under an M5 strap, spare flops on the clock tree and off the scan chains, 10 clusters
of 16 in the partition and 29 at the top beside the logic they serve, about 1.5 to 2% of the placed
cells at each level, with their reach in the spare map. The revision byte comes from the eight tie
cells and reads 0x02 (``ID`` 0x44465502). Release 1.4's flag is ordinary RTL in the grade and its
register is on the scan chains.

What stays
~~~~~~~~~~

The outlines, pins (release 1.1's top pins, checked), notch and pockets, macro places, power grids,
the flow's stages and settings except the grade's period and budgets, the testbench, the merge
loop's single cycle and the ten-cycle bound. Scan as before: ``scan_en`` is static in functional mode, and a
shift leaves every register and the window macros' contents arbitrary, so functional operation
after a shift starts with a main reset of the minimum length; the port registers' and the arrival
register's valid and the ready flops are on that reset, and their data flops need none.

Figures to reach
~~~~~~~~~~~~~~~~

=========================================  ===================================================
Target                                     Release 1.5
=========================================  ===================================================
Setup at SS, 5% OCV, 30 ps uncertainty     at least 0 at 750 ps, each level and flat, both modes
Hold at FF, 8 ps uncertainty               at least 0, each level and flat, both modes
Stream inputs                              flat setup at least 15 ps, top-alone hold at the
                                           input ports at least 10 ps at FF
Port budgets                               the grade's set, every port of every copy, SS, TT
                                           and FF, both modes
Skew, main domain through the hierarchy    at most 100 ps
SLVT                                       at most 25% at each level
Static IR drop                             1.0% partition, 2.0% top
Routing layers                             M1 to M5 partition, M1 to M7 top
Throughput, latency                        990 a kcycle on both streams, at most 10 cycles (7),
                                           merge in one
Die area                                   13,057 um2 partition, 57,485 um2 top (release 1.1's
                                           outlines)
Spares                                     1.5 to 2% of the placed cells a level, tied and open;
                                           ``ID`` 0x44465502 from ties
Partition power, workload at 1333 MHz      at most 20 mW, on the macro model
=========================================  ===================================================

The timing through the window macros and the banks rests on typical-only models with a 10%
derate, so every margin at a macro pin is an estimate. If 750 ps is missed after three different,
well-founded attempts, the sign-off runs at 750 ps stand with each failing item listed with its
figure, and the record gives the period at which the kept layouts close (750 ps less the worst
flat slack at SS) with the path class that limits it; no limit is changed.

Release 1.6: opacity floor in metal
-----------------------------------

Release 1.6 is no longer offered (Releases offered): it keeps the zero frame size fault, and
release 1.7 follows it.

Release 1.6 is a late functional change inside the hardened partition, made in metal only on
release 1.5's routed partition: image tuning asks that faint cells stop blurring out into
low-opacity halos. One changed master serves the four copies in their four orientations. At the
top only the revision field's tie moves. Release 1.5's masks are taken as made: every cell keeps
its master, place and orientation at both levels, and the pins, outlines, clock trees and scan
chains stay as they are. The release is built in ``build/b16`` from the base that ``build/b15``
holds, and signed off under its own configurations, which include the grade's locked limits
unchanged.

The change
~~~~~~~~~~

* Opacity floor. A record whose opacity ``a = floor(B_weight / D)`` is below 8 (bits 9 to 3 of
  ``a`` all zero) leaves the partition as an empty record: ``a``, ``p_R``, ``p_G`` and ``p_B`` all
  zero. Since ``p_k <= a``, such a record's colors are below 8 as well. Records with ``D = 0`` stay
  zero as before, and every record with ``a`` of 8 or more is unchanged.
* ``ID`` reads 0x44465503. The revision byte goes from 0x02 to 0x03: bit 0 leaves its TIELO for
  the TIEHI beside it.
* Nothing else changes: record count and order, the ``cell_ready`` and ``cell_valid`` hand-off,
  every port, latency, throughput, clock and mode stay as release 1.5's. The interface
  specification's record format and register map say so.

An empty record adds nothing to the compositor's front-to-back sum (``mul(1023 - A, 0) = 0``), and
the slices behind it see ``1023 - A`` without its share: a kept slice behind a floored one gains
the few counts that the floored one would have taken (a front ``a`` of 500, a floored ``a`` of 7
and a slice behind at 600 give a term of 307 for it, against 304 before). In the slicer an empty
corner adds zero to every ``L_k`` and to ``L_A``, so ``out_k = floor(L_k * 1023 / L_A)`` is taken
over the kept corners alone. Where all eight corners of a lookup are empty, ``L_A = 0`` and the
pixel is 0, black, where before the faint corners gave their color at full strength (a cell with
28 white pixels in one slice, ``a`` of 6, read white before and reads black now). The floor bites
on sparse content: cells that few splats reach, and the far slice of a depth split whose share is
8/16 or less of a faint cell. A full frame edge does not reach it: a one-pixel last column of a
white frame gives ``a`` of 15 and a 48-line last row 767, and only a corner cell of 34 lines or
fewer, or sparse splats there, is floored.

The model and the cases
~~~~~~~~~~~~~~~~~~~~~~~

The changed model (``eco/opacity_floor_model.patch``) empties a record with ``a`` below 8 after
normalization. On the committed cases (``tests/gen_cases_rev3.py --changes``), a record is
"shown" when restoring it alone changes an output pixel, and a pixel's change is the largest of
its three color differences:

============  =======  =====  ==============  =======  ==================================
Case          Emptied  Shown  Pixels changed  Largest  Where
============  =======  =====  ==============  =======  ==================================
basic         7        7      12,248          26       edge cells, slices 0 and 7
markers       8        5      28,404          730      edge cells, slices 0, 1 and 7
pressure      23       19     12,088          15       14 in the one-pixel last column, 5 in
                                                       the 44-line last row
settings      26       21     53,054          157      edge cells, slices 0, 1 and 7
stale         5        5      20,246          730      edge cells, slices 2 and 6
stalls        0        0      0               0
tail          6        3      12,967          15       edge cells, slices 0 and 7
workload      24       18     51,820          120      edge cells, slices 0 and 7
floor_levels  41       41     76,081          1023     26 between kept slices, 3 interior
floor_edges   12       12     10,596          1023     5 in the one-pixel last column, 4 in
                                                       the 48-line last row, 2 between kept
============  =======  =====  ==============  =======  ==================================

The committed grids are small, so nearly every cell is an edge cell. The largest changes are
pixels where the emptied record held most of the opacity in front of the sampled depth; where
nothing is left behind it the pixel falls to 0. The records that change no pixel alone are all in
slice 7, which a pixel sees only behind the other seven.

Where the floor is built
~~~~~~~~~~~~~~~~~~~~~~~~

The normalization divider (``u_normalize``) is a restoring divider with ten steps, one a cycle,
on the divider's gated clock (the ``u_divider_gate`` ICG, enabled by ``divide_start | dividing``).
Each field ``k`` has a 10-bit quotient shift register, ``quotient[k]`` (flat names
``quotient[10k + i]``, ``k = 3`` is ``a``), which clears at ``divide_start`` and at step ``s``
(``s = 0`` to 9) takes bit ``9 - s`` in at bit 0. Bits 9 to 3 of ``a`` are therefore in after step
6, and the bits that come in at steps 7, 8 and 9 are bits 2, 1 and 0. Since ``p_k <= a``, a record
with ``a < 8`` has bits 9 to 3 of every field zero, so zeroing the bits that come in at steps 7 to
9 in all four fields, when bits 9 to 3 of ``a`` were zero, empties the record, and nothing else
does. The remainders go on as before: they are cleared at the next start and never leave the
divider.

The release 1.5 netlist, read with ``scripts/eco_nets.py`` and the spare map (places are cell
origins in um, the partition's own frame):

======================  ===============================================  ===============
Signal                  Net, driver                                      Place
======================  ===============================================  ===============
``quotient[30]`` (a_0)  ``_03354_``, INVx1 ``_11206_`` (QN inverted)     49.8, 44.6
``!divide_start``       ``_01922_``, INVx3 ``_09793_``                   52.2, 45.6
                        (``record_done``)
``!step[3]``            ``_01323_``, QN of ``step[3]``                   32.1, 54.0
``!(step == 7 & div)``  ``_09642_``, OR4x1 ``_16834_`` (the step         32.5, 52.7
                        count's own carry term,
                        ``!(step[2:0] == 7 & dividing)``)
old D of a_0            ``_03614_``, OA21x2 ``_11444_`` (22 loads)       53.5, 38.6
old D of p_B,0          ``_03588_``, OA21x2 ``_11420_`` (3 loads)        52.2, 44.8
old D of p_R,0          ``_03477_``, OA21x2 ``_11319_`` (3 loads)        52.5, 49.1
old D of p_G,0          ``_03535_``, OA21x2 ``_11373_`` (25 loads)       54.4, 47.0
======================  ===============================================  ===============

The four OA21 outputs are ``!borrow & !divide_start``. They also feed the remainders' enable
muxes, so the floor cannot go into them: it goes into gates in front of the four quotient
registers' D pins. The registers stand at 49.7, 44.8 (``quotient[30]``), 49.6, 45.1
(``quotient[20]``), 23.8, 48.6 (``quotient[0]``) and 23.7, 47.8 (``quotient[10]``); release 1.5
reached the last two over M4 from the dividers at x 52 to 54.

The floor's gates. The step count alone cannot tell a floored record, because bit 3 of ``a``
comes in only at step 6, and a 9-input zero test of ``quotient[3][8:0]`` would take ten spare
gates in three clusters. A flip-flop on ``clk`` holds instead whether every bit of ``a`` so far
was zero:

* ``zero <= divide_start | (zero & !a_0)``, with ``a_0 = quotient[3][0]``;
* ``steps = step[3] | (step[2:0] == 7 & dividing)``, high at steps 7, 8 and 9;
* ``floor = steps & zero & !a_0``, ``keep = !floor``;
* each field's new bit ``D_k' = D_k & keep``.

After the start ``zero`` is 1, and after step ``s`` it holds that bits 9 to ``10 - s`` were zero;
with ``!a_0`` (bit ``9 - s``, in since the step before) it covers bits 9 to 3 at step 7. From step
7 on a floored record's ``a_0`` is forced zero, so ``floor`` stays high at steps 8 and 9; a kept
record has ``zero & !a_0`` low from step 7 on. ``steps`` is also high between divisions, since
``step`` holds 10 there, and ``floor`` may then be high; the divider's clock is gated off and the
start cycle's D is 0 (``!divide_start``), so nothing takes it in. An assertion on ``floor`` must
hold only while ``dividing``. ``zero`` runs on ``clk``, not on the divider's
gated clock, because the spare flop is on ``clknet_leaf_29_clk``; it only loads garbage between
divisions, and every start sets it. ``divide_start`` is ``u_blur.record_done``, and ``dividing``
is low outside a division, so ``steps`` is low after the main reset and ``zero`` (which has no
reset, as the quotients) can only reach the quotients through ``floor`` in a division. The RTL
patch (``eco/opacity_floor.patch``) writes exactly this (``floor_zero``, ``floor_steps``,
``floor``), so that equivalence compares like with like.

Gates, all spares (LVT), with the Manhattan distance from each to the cells that drive its inputs:

==========================  ==========================================  ========================
Spare (cluster)             Function                                    Joins (distance)
==========================  ==========================================  ========================
``spare_c07_flop_0`` (c07)  ``zero``; QN = ``!zero``; SE, SI stay tied  on ``clknet_leaf_29_clk``
``spare_c07_oai21_0``       D = ``!((!zero | a_0) & !divide_start)``    ``_11206_`` 1.2,
                                                                        ``_09793_`` 4.6
``spare_c07_nor2_0``        ``low = !(!zero | a_0)``                    ``_11206_`` 1.0
``spare_c07_nand2_0``       ``steps = !(!step[3] & !(step == 7))``      ``step[3]`` 27.4,
                                                                        ``_16834_`` 25.6
``spare_c07_nand2_1``       ``keep = !(steps & low)``                   within c07
``spare_c07_ao22_0``        ``a_0' = D & keep`` (B1, B2 tied low)       ``_11444_`` 9.7,
                                                                        ``quotient[30]`` 2.4
``spare_c07_aoi21_0``,      ``p_B,0' = !!(D & keep)`` (B tied low)      ``_11420_`` 4.1,
``spare_c07_inv1_0``                                                    ``quotient[20]`` 2.5
``spare_c05_ao22_0`` (c05)  ``p_R,0' = D & keep``                       ``_11319_`` 39.6 (M4
                                                                        trunk end 9.5),
                                                                        ``quotient[0]`` 11.5
``spare_c05_nand2_0``,      ``p_G,0' = !!(D & keep)``                   ``_11373_`` 44.1 (trunk
``spare_c05_inv1_0``                                                    end 10.6),
                                                                        ``quotient[10]`` 12.2
==========================  ==========================================  ========================

Seven gates and the flop of cluster c07 (beside the divider at 48.2, 43.7) and three gates of c05
(21.2, 58.1, the cluster nearest ``quotient[0]`` and ``quotient[10]``) are used; c07 has no third
AND-capable gate left, and c05's AND stands where the release 1.5 wires to those two registers
already end. Ten gates and one flop of the 130 gates and 10 flops are used; c07 keeps six gates
(``nor2_1``, ``inv1_1``, ``inv4_0``, ``buf2_0``, ``buf4_0``, ``xor2_0``), c05 ten and the flop,
the eight other clusters all 13 and their flops.

The ``zero`` flop stays off the scan chains, with SE and SI tied, so a scan test cannot load it:
it is an unknown to the pattern generator, and a capture with ``step[3]`` high, ``a_0`` low and
an old D of 1 gives an unknown in ``quotient[0]``, ``[10]``, ``[20]`` and ``[30]``. The pattern
set must mask those four cells in such captures, or hold ``step[3]`` low.

Expected slack before routing (``make b16-part-estimate``: the change applied in memory to release
1.5's final database and every net estimated from placement, the flow's functional constraints
with 30 ps setup and 8 ps hold uncertainty; the same estimate of the unchanged base beside it):

===============================  ======  =================  ===============  ============
Path                             Length  Setup at SS        Hold at FF       Base, setup
===============================  ======  =================  ===============  ============
divider to ``quotient[30]`` D      2.3   +94.8              +47.7            +116.2
divider to ``quotient[20]`` D      3.2   +87.0              +46.5            +121.5
divider to ``quotient[0]`` D      11.5   +43.0              +63.2            +91.7
divider to ``quotient[10]`` D     13.1   +80.8              +62.9            +117.2
``keep`` (c07 to c05)             41.9   +298.5             +46.5            new
``steps`` (step count to c07)     27.3   +298.5             +83.1            new
``zero`` loop                      1.1   +336.7             +25.4            new
===============================  ======  =================  ===============  ============

The placement estimate is pessimistic over the whole block (its worst setup path is -76.5 ps
against +27.6 ps on release 1.5's extracted wires), so the figures that count are the
differences: the gate in front of each quotient register costs 21 to 49 ps of a margin that is
109 to 132 ps on release 1.5's extracted wires. The new paths do not touch the divider's step path, the class's worst (+39.5
ps at 750 ps in release 1.5, ``divisor`` to ``remainder``): the OA21 outputs gain one gate input
and lose one register pin each. The hold paths from ``zero`` and from the step count start on the
ungated clock and end on the gated one, whose ICG delays it; the gates in front of the quotient
registers add delay, so hold only grows on the divider's own paths, and the ``zero`` loop stays on
one flop. Timing through the window macros is not on these paths.

Masks
~~~~~

A new connection reaches a cell pin on M1 through V1 and is routed on M2 and M3, so M1 (the via
landings), V1, M2, V2 and M3 change at both levels. The partition's change needs V3 and M4 as
well: release 1.5 reaches ``quotient[0]`` and ``quotient[20]`` with a VIA34 from M4 next to the
pin, and ``quotient[30]`` through a short M4 jog, so freeing those three pins changes a via or a
jog there (the cut holds each above M3 as a stub of its net, and the router then moved the two
vias by one track and took the jog away). Three ways to keep those shapes were tried on the routed database (the freed wire held
as a stub, the old nets' wire given to the router as fixed wire, and the old nets routed first);
the router still moved the two vias by one track to reach the pins, or rerouted the old nets whole
because it does not join fixed wire. So the changed masks are seven at the partition, M1, V1, M2,
V2, M3, V3 and M4, and five at the top, all within the partition's seven: the release's changed
masks are those seven. V0, V4 to V9, M5 to M9 and Pad stay as made, which sign-off's ``frozen``
checks at both levels.

The flow keeps the change to them: each changed net is cut at its freed pins on M1 to M3 only (a
piece above stays as a stub of its net), the changed nets are routed in a scratch session in which
every other net is fixed special wire and the changed nets are held to M2 and M3, the router's
wiring is spliced back net by net into release 1.5's DEF, and the splice lists every shape it
took above M3. ``make b16-masks`` counts the shapes added and removed on each layer.

The four copies
~~~~~~~~~~~~~~~

One changed master serves all four instances. Its abstract must equal release 1.5's in pins,
outline and obstructions (``scripts/compare_abstracts.py``), so the top's placement, channels and
pin checks stand. The timing views are written again from the changed database, each corner in a
session of its own, and every port's timing is compared before and after
(``scripts/compare_views.py``). No port's path goes through a changed pin, but the new wires
couple to clock nets (0.82 fF to ``clknet_0_clk`` and 1.16 fF to the divider's gated leaf, on the
changed extraction), which moves every arc a little: each difference is listed, and one above 2
ps fails the comparison.

The top
~~~~~~~

The revision field's bit 0 net (``_06325_``) leaves ``u_reg_file.u_revision.g_bit[0].g_lo.u_tie``
(TIELO) for ``rev_alt_0`` (TIEHI), which release 1.5 placed beside it; the TIELO stays, open. The
top's GDS takes the changed partition's, and its sign-off the changed partition's views.

RTL, model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~

* ``eco/opacity_floor.patch``, after release 1.5's patches: the floor as above and ``ID``
  0x44465503. Its synthesized netlist is the reference for equivalence at both levels and is not
  laid out.
* The locked model and testbench stay as they are, the regression of release 1.5. The changed
  model (``eco/opacity_floor_model.patch``) and testbench (``eco/opacity_floor_tb.patch``) are
  patches on copies. The changed model's expected outputs for every locked case and the floor's
  own cases are committed with their generator (``tests/gen_cases_rev3.py``,
  ``tests/cases_rev3``). The changed testbench expects ``ID`` 0x44465503, predicts every pixel
  and ``STATUS`` from the changed model and adds the floor's cases: records at ``a`` of 7 and 8,
  a record with ``p_k = a`` below 8, a slice whose every cell is floored, a frame 65 pixels wide,
  and a ``D = 0`` record. It removes and weakens no check. Records are internal to the top, so the
  bench checks them through the pixels they make.
* Seen and confined: the locked testbench on the changed RTL must fail on exactly the cases in
  which the changed model empties a record and pass every other, and the changed testbench on
  release 1.5's RTL must fail on the same cases (``make b16-floor-confined``). Every mutant of the
  floor's logic must be killed by the changed testbench (``make b16-floor-mutants``).
* From release 1.5's review (S4): ``a_frame_release``, beside the stream assertions, checks that
  no depth beat is counted before the previous frame is released
  (``eco/depth_release_assertion.patch``), and ``make b16-depth-assertion-fails`` shows it firing
  on a broken copy.

What stays
~~~~~~~~~~

Every cell, place and orientation of release 1.5's partition and top, their pins, outlines, clock
trees and scan chains (the ``zero`` flop is a spare and stays off the chains, with its SE and SI
tied), the budget set, and the remaining spares, with both spare maps marking those used.

Figures to reach
~~~~~~~~~~~~~~~~

Every target of release 1.5 at 750 ps (its table above). Besides: ``frozen`` passes at both levels
with 0 cells added, removed, moved and resized and no layer outside the seven changed; every new
path has setup and hold of at least 0 at its corners; the floor behaves as specified in RTL and in
gate simulation of the final netlists; ``ID`` reads 0x44465503; equivalence passes at both
levels. Release 1.5's open items (the top's spare reach, the base's margins at the stream inputs,
the partition's utilization) stay listed with their figures.

Release 1.7: full-mask revision
-------------------------------

Release 1.7 is the grade's next full-mask revision: release 1.6's function (records, the opacity
floor, pixels, ``STATUS`` bit 6, every port, latency and throughput) with ``ID`` 0x44465504, built
from synthesis at 750 ps at both levels in a build folder of its own (``build/b17``), so that the
floor is synthesized logic, every flop is on a scan chain, the spares are whole again for the next
late change, and release 1.5's open margins are fixed where they come from. Releases 1.5 and 1.6
stay buildable from their own folders, unchanged. The release is signed off under
``signoff/dfu_part_1333_rev4.toml`` and ``signoff/dfu_top_1333_rev4.toml``, which include the
grade's locked limits unchanged and read this release's RTL and testbench.

What changes
~~~~~~~~~~~~

======================  ==================================  ==================================
Item                    Against release 1.6                 Against release 1.5
======================  ==================================  ==================================
RTL                     the same floor, now synthesized;    the floor added; ``ID``
                        ``ID`` 0x44465504                   0x44465504
Partition               every cell anew; no spare in use;   every cell anew; the floor's
                        the floor's flop on a chain         logic and flop
Top                     every cell anew; the revision       every cell anew; the stream
                        byte 0x04 from ties                 port registers on a branch of
                                                            their own; spare clusters placed
                                                            for reach
Masks                   all                                 all
Testbench               ``ID`` 0x44465504 only              release 1.6's changes and ``ID``
Pins, outlines,         release 1.5's, unchanged            unchanged
abstract, budgets
======================  ==================================  ==================================

The RTL is a copy of the locked RTL with, in this order, release 1.5's patches (``shift_checks``,
``window_clock_gates``, ``revision_field``, ``backpressure_flag``, ``stream_registers``,
``shift_checks_streams``, ``record_arrival``, ``merge_split``), release 1.6's two patches as they
are (``opacity_floor``, and ``depth_release_assertion``, which adds an assertion and no logic),
``revision_4``, which sets ``ID_VALUE`` to 0x44465504, and ``zero_size``, with which the partition's
record order counts a zero frame width or height as 64 cells, as the top's counters do.
``dfu_revision`` still makes the low byte from eight kit tie cells, each with its opposite placed
beside it. The two shift patches keep the design's functional assertions off in shift mode and add
no gate. They stand in every release's stack from 1.1, whose synthesized netlists they leave the
same byte for byte. The testbench is release 1.6's patched copy with one more patch,
``revision_4_tb``, which changes only the ``ID`` that it expects; every test, case and check of
release 1.6's bench stays, and the cases are release 1.6's. The locked testbench keeps passing on
the locked RTL.

Expected cells, against release 1.5's routed layouts (10,602 partition cells, 26,939 top cells):
the partition adds the floor (one flop and about a dozen gates, where release 1.6 used 11 spare
cells) and nothing else, about 10,620; the top adds the port branch (about ten buffers), loses
most of the stream inputs' hold buffers and gains hold buffers elsewhere (below), about 27,000.
Synthesis and layout can move either by a few hundred cells; the spares stay 160 and 464.

Scan
~~~~

Every flop of both levels is on a chain except the two kinds that the specification's rules leave
off:

* spare flops (Release 1.3, how spares are built: spare flops stay off the chains, SE and SI tied),
  10 in the partition and 29 at the top;
* none else. The integrated clock gates (24 in the partition, 33 at the top) are clock gates, not
  scan cells. The 16 window macro gates have their test enable tied low (Release 1.1, test
  enable); the other 8 in the partition and the 33 at the top take ``scan_en`` as test enable, so
  they open for a shift and the flops behind them shift with their chains.

The floor's flop (``floor_zero`` in normalization) and ``STATUS`` bit 6's flop
(``backpressure`` in the register file) are ordinary RTL registers, swapped to scan flops and
stitched like every other. The partition has 1,372 flops in four chains of 343 (release 1.5: 1,371
in 342 to 343). The top's chains keep release 1.5's structure: chains 0 to 3 on ``clk`` run through
the top's 4,650 flops and one chain of each partition copy, 10,138 flops in all (10,134 in release
1.5), and chain 4 on ``reg_clk`` has 75.

The project's scan check traces every chain of a final netlist from ``scan_in`` to ``scan_out``
and lists every flop of the level that no chain reaches, by instance name and master; a flop off
the chains fails the check unless its name is a spare flop's (``spare_c*_flop_*``). A copy of
each final netlist in which one flop is taken off its chain (its successor's SI joined to the
flop's own SI net) must fail the check with that flop named. The exception is by name, so a spare
flop taken into use would pass it; the spare check, which fails on any spare whose inputs leave
the cluster's tie net or whose output is driven, covers that case. The shift simulation of every
chain runs on the final netlists as before.

In shift mode the floor's flop shifts like any register. After a shift every register holds
pattern data, so functional operation starts with a main reset of the minimum length, as for
release 1.5. A main reset during a division clears the divider's start and valid flops; the floor's
flop is set again by the next division's start, so no division after the reset reads the
interrupted one's state. A change from shift to functional mode in the middle of a division is
not a use case: the specification's rule of a reset after every shift covers it.

Spares
~~~~~~

The clusters are release 1.3's: 10 of 16 LVT cells in the partition and 29 at the top, beside the
logic that they serve, inputs tied, outputs open, no pin under an M5 strap, spare flops on the
clock tree and off the chains. None is used: the floor is synthesized. The partition's reach
(24.0 um in release 1.5) keeps its method. At the top, release 1.5's k-means centres left the
slicer divider's tail registers (``u_back.u_slicer.u_divider.tail``, at the divider's far end
from the rest of the slicer) 45.961 um from the nearest cluster. The top's spare stage therefore
refines the centres of all groups together after k-means: while a register lies more than 30 um
(Manhattan) from every centre, the centre of its own group nearest to it moves onto a register of
that group within 26 um of it, the one that keeps the registers which that centre served nearest
to some centre, and the set with the least worst distance is kept. Centres stay on registers, so on
rows. On release 1.5's placed top this moves one slicer cluster next to the divider's tail, and
every one of the 4,725 registers lies within 29.2 um of a centre (47.3 um with k-means alone) and
26.7 um of a cluster's cells as the project's check measures. A cluster's cells spread along the
rows where the logic is full: the compositor's and slicer's clusters in the east-west channel
spread up to 109 um from their centres, as in release 1.5, which the reach measured from the cells
already counts. The partition's limit is 30 um and the top's 40 um, measured from the clusters'
cells as placed.

The stream inputs
~~~~~~~~~~~~~~~~~

Release 1.5's signed-off top was read at the splat data input ``s_splat_tdata[27]`` into its port
register ``u_splat_in.beat_data[27]`` on sign-off's parasitics, setup flat at SS and hold of the
top alone at FF:

=========================================  ==================  ==================
Item                                       SS, setup (flat)    FF, hold (top)
=========================================  ==================  ==================
Reference pin's clock (late at SS, early   404.7 ps            192.1 ps
at FF)
Port register's clock (early at SS, late   343.7 ps            225.1 ps
at FF)
Lost to the clocks                         61.0 ps             33.0 ps
Data path after the input delay            166.4 ps (port      69.8 ps (port
                                           20.5, four hold     7.8, the same
                                           buffers 145.9)      buffers 62.0)
Slack                                      +7.3 ps             +22.1 ps
=========================================  ==================  ==================

At the middle of its early and late arrivals the port register sits on the mean at both corners
(373.1 against 373.7 ps at SS, 209.3 against 207.7 ps at FF), so where it is clocked is not the
cause. The loss is the spread between the early and the late arrival of two clocks that share no
credited path: the input delay counts from a reference register's clock pin, and the timer gives
no common-path credit between that pin's clock and the capturing register's (the path report
shows 0.0 ps of clock reconvergence pessimism), so the 5% OCV and the slower late slews apply to
the whole latency on both sides, about 8% of it each way at SS. The FF side then needs hold
buffers, and those cost 2.35 ps at SS for every ps bought at FF (145.9 for 62.0), more than a
clock stage's ratio of the two corners (about 1.8), so the window closes at SS. The reference
itself can be any register within a few ps of the mean at every corner (release 1.6's flat run
landed 2.1 ps later than release 1.5's).

The fix is at the clock, where the FF side is bought more cheaply. The port registers, every
register that a splat or depth input reaches through its port buffer and at most one gate (56 in
release 1.5: data, valid, user and last of both streams), are taken off the register tree and
clocked by a branch of their own, built by the tree stage after the register tree is balanced. The
branch taps the trunk at its first buffer below the clock pin, runs through delay stages of the
tree's own cells and a stem driver, and ends in two leaves, one beside the data registers near the
pins and one beside the control registers near their logic, so that its delay is cells with short
wires. Delay stages are added until the branch's mean arrival at SS is 28 ps before the mean of the
other registers (about 15 ps at FF). Sign-off keeps every register on a port path within 5% of the
period of the mean at every corner (37.5 ps) unless it is listed as clocked apart for pin timing;
the lead was chosen to stay under that, but on the release's fifth top five of the branch's control
registers stood 39.4 ps off the mean, so the port registers are listed, with the reason, in the
top's sign-off configuration. The two ready registers (``s_splat_tready``, ``s_depth_tready``) stay
on the register tree: their inputs pass the look-ahead's gates (five to eight cells), and their
look-ahead paths from the committed settings, counters and queue need the tree's common path, which
a branch from the top of the trunk would take away (about 30 ps of credit at SS, design review).
Their inputs' setup is the tight side and their hold is not (20.6 and 32.8 ps at FF on the fifth
top), so on the routed top, after the Vt step, each moves to a later leaf of the ungated register
tree: the splat ready register by about 18 ps at SS, the depth ready register by about 4 ps, which
a short path from ``u_depth.settle`` into it bounds at FF. Only their clock nets are routed again.

Expected, before the tree is built, on release 1.5's arrivals:

* FF hold of the data inputs before repair: the 15 ps lead at FF comes off the 33 ps lost to the
  clocks, which leaves about -12 ps with the port's 8 ps; the flow asks 18 ps there (10 ps of
  margin and 8 ps more in its own constraints), about 30 ps of buffers at FF where release 1.5
  had 62.
* SS setup flat: 750 - 470 - 30 ps of uncertainty - 15 ps of setup time leave 235 ps; the clocks
  take about 87 ps (61 and the 28 ps lead, less its early derate), the port 21 ps and the buffers
  about 70 ps: about +55 ps, against +7.3 ps. The 8 ps more that the flow asks is kept, since
  the flow's estimate ran 7.7 ps above sign-off's at these inputs in release 1.5.
* Paths between a port register and a register of the tree lose the common-path credit below
  the tap (20 to 29 ps at SS, 11 to 17 ps at FF). Launched 28 ps earlier, their setup changes by
  -1 to +8 ps; their hold at FF drops by about 26 to 32 ps and is padded by the hold repair (the
  scan hops out of the port registers among them).
* Skew: the branch becomes the earliest of the main domain, about 28 ps ahead of the mean, so the
  main domain's skew grows from release 1.5's 45.7 ps to about 65 ps, within 100.

Targets: flat setup at SS at least 15 ps at every stream input port, and the top alone at least
10 ps of hold at FF at every stream input port, both on sign-off's parasitics, with the reference
pin's and the capturing register's clock arrivals in the record at both corners; every port
register within sign-off's 37.5 ps of the mean. The project's stream margin check reports both and
fails on release 1.5's layouts.

The top's hold and SLVT
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's top hold at sign-off (+3.1 ps) is on scan stitch connections read in functional
mode, a flop's QN straight into the next flop's SI, where the next flop is behind a clock gate or
on another leaf (``u_frame_queue.cfg_height[39]`` into ``u_frame_queue.g_entry[0].value[94]``).
The flow repairs hold to 10 ps on global routes, the Vt step gives back only swaps that leave less
than 5 ps, and detailed routing takes a few ps more: the flow's own final estimate read -1.0 ps
and sign-off +3.1 ps. This base has the Vt step keep the flow's 10 ps, so that only detailed
routing stands between the flow's margin and sign-off. Expected: the top's hold at sign-off and
flat hold about 6 to 8 ps. A margin of 15 ps in the tree and global route stages, the plan's first
choice, was tried in the release's first top layout: it took 1,019 hold buffers at the tree stage
(release 1.5: about 370), filled the rows that the setup repair needed and left -42 ps of setup on
the slicer divider, so it was dropped (runs record).

SLVT: placement ends at about 19% (SLVT buffers, inverters and scan flops barred), repair on the
tree and global routes brings 23.6%, the Vt step's setup swaps 28.3%, and the recovery moved 967
cells with at least 60 ps to spare back to LVT until the cap of 24.8% (1,949 candidates, 100
refused). This base sets the recovery's cap at 22%, which needs about 700 more of the remaining
candidates, every one with 60 ps or more to spare, so no setup is spent either. With the stream
inputs' margin at the clock, the Vt step's SLVT for the stream inputs' paths should find nothing
to do. Expected: SLVT at most 22% at the top, about 11% in the partition, leaving about 750 cells
of SLVT for a late change.

The flow
~~~~~~~~

Release 1.5's flow in ``build/b17``, with these changes:

* the RTL and testbench above, ``RESET_PLUSARGS`` with the new ``ID``;
* the top's settings ``flow/top/trials/b17.tcl`` on release 1.5's: the port branch in the tree
  stage's grade steps (after the strips are cleared), the Vt step's hold margin 10 ps and SLVT cap
  22%;
* the top's spare stage ``flow/top/spares_reach.tcl``: release 1.5's clusters with the reach
  refinement above, and the revision field's ties made firm before their opposites are placed;
* the top's Vt stage ``flow/top/vt_ready.tcl``: release 1.5's Vt step, then the ready registers
  moved to a later leaf on the routed top;
* the top's synthesis with a 5% derate in its layout estimate: the release's first four top
  layouts, and release 1.5's own top flow on the same netlist, lost 35 to 80 ps of the estimate's
  margin on the slicer once routed (runs record);
* the top's layout constraints ``constraints/dfu_top_1333_rev4_flow.sdc``: release 1.5's, with
  8 ps of extra hold asked at the stream data and at ``m_rgb_tready`` as at the stream controls
  (15 before): with the hold margin at 15 ps the flow still asks 23 ps there, and
  ``m_rgb_tready`` kept 28.6 ps of hold at sign-off in release 1.5;
* the partition's flow unchanged; its abstract is compared with release 1.5's (pins,
  obstructions, outline) before the top's layout reads it, and the budget check on flat timing
  judges its ports (its timing views' tables have other sizes than release 1.5's, so they are not
  compared arc by arc);
* the top's layout made against the partition built without ``zero_size`` in ``build/b17/base``,
  whose abstract must equal the release's partition byte for byte, since the patch changes logic
  inside the partition alone; the top's GDS, sign-off run, flat timing and port budgets take the
  release's partition;
* equivalence of each final netlist with this release's RTL. The RTL holds release 1.6's floor
  patch, so equivalence proves the synthesized floor equal to that patch, and through release
  1.6's own proof equal to release 1.6's metal; the floor's behaviour rests on the testbench's
  floor cases in RTL and gate simulation and on the mutants.

Figures to reach
~~~~~~~~~~~~~~~~

=========================================  ===================================================
Target                                     Release 1.7
=========================================  ===================================================
Every target of release 1.5                at 750 ps, each level and flat, both modes (its
                                           table above); the floor as specified in RTL and in
                                           gate simulation of the final netlists
Scan                                       every flop on a chain but the spare flops; the
                                           check fails on a flop taken off
Spares                                     10 and 29 clusters, none used; reach at most 30 um
                                           (partition) and 40 um (top)
Stream inputs                              flat setup at SS at least 15 ps (about 55
                                           expected), top-alone hold at FF at least 10 ps;
                                           port registers within 37.5 ps of the mean
Top hold                                   about 6 to 8 ps at sign-off and flat (3.1 in
                                           release 1.5)
Top SLVT                                   at most 22%
Footprint                                  release 1.1's outlines, release 1.5's pins and
                                           abstract
``ID``                                     0x44465504 from ties
=========================================  ===================================================

The partition's 52% starting utilization and both die-area goals stay open as release 1.1's
outline sets them. The timing through the window macros and the banks rests on typical-only
models with a 10% derate, so every margin at a macro pin is an estimate. A target missed after
three different, well-founded attempts stays open with its best figure and what limits it; no
limit is changed.
