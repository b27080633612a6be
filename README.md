# Igualada-DFU

Igualada-DFU is the bilateral-grid defocus unit of a video ISP. It accumulates a splat stream of
RGB and depth pixels into a grid of 64 by 64 pixel cells and eight depth slices, blurs each slice
with its own radius, normalizes and composites the slices front to back, and slices the composited
grid trilinearly against a second depth stream to give an RGB output stream at one pixel a clock.
It is built in ASAP7 at 1.06 GHz as one top level (`dfu_top`) and four copies of one hardened
partition (`dfu_part`), as a 1200 MHz speed grade of the same block in the same footprint, as
an ECO-ready base of that grade, with spare cells at both levels, as a late change of that
base made in metal only, as a 1333 MHz grade of that change, as a late change of that grade
made in metal only inside the hardened partition, and as the grade's next full-mask revision,
which builds that change from synthesis. The 1.06 GHz product and the full-mask revision are the
releases offered (below).

![Top level: the four partitions by their notched outlines (blue), the eight slice banks in the pocket (amber), and the top's cells in the spine and channels](runs/top_layout.png)

The final top level: the four partitions in their four orientations, whose notches form the pocket
at the centre, the eight slice banks there, and the top's own cells (red: compositor, slicer and
depth logic; green: stations and ports; grey: the rest).

## Status: releases 1.1 and 1.7 offered

Seven releases were made and two are offered. Release 1.1 is the 1.06 GHz product, built by `make
signoff` as below. Release 1.7 is the release for tape-out: release 1.6's function built from
synthesis at both levels at 1333 MHz as the grade's next full-mask revision, built by `make
signoff-1.7`. Both count a `FRAME` width or height of 0 as 4096 (specification, Grid geometry):
release 1.7 from synthesis, release 1.1 by a second ECO on its routed partition (below). In both
the design's functional assertions stay off in shift mode until the next main reset, a change that
adds no gate.

Releases 1.2 to 1.6 are no longer offered (specification, Releases offered): each stops both
streams on a zero width or height until a main reset, since its partition counts one cell where the
top counts 64, and each is followed by a later release of its line. Release 1.2 is release 1.1's
1200 MHz grade (`make signoff-1200`), release 1.3 the grade rebuilt as a base for tape-out (`make
signoff-1.3`), release 1.4 release 1.3 with one more `STATUS` flag, changed in metal only (`make
signoff-1.4`), release 1.5 release 1.4's function at 1333 MHz (`make signoff-1.5`), and release
1.6 release 1.5 with the opacity floor, changed in metal only at both levels (`make
signoff-1.6`). The mend leaves their targets as they were (release 1.2 now names the RTL stack it
was released with, since release 1.1's has changed), so they still build the releases as released,
though none was rebuilt for the mend; their sections and columns below stay as the record. Release 1.0 is not offered: its RTL is the locked source that the
releases patch.

### Release 1.1: zero frame size mend

Release 1.1 now counts a zero frame width or height as 4096, as release 1.7 does (specification,
Release 1.1, Zero frame size mend; record runs/release_1_1.rst). Its RTL stack is the shift-mode
checks, the window clock gates and release 1.7's zero size patch (`eco/zero_size.patch`) on a copy
of the locked RTL. The layout is a second ECO on the clock gate ECO's routed partition (`make
eco-part-zero`): 22 gates between the settings registers and the record order give the order 64
columns or rows where a size register holds 0, every earlier cell keeps its place and size, only the
nets that the gates touch are routed again, and the repair on extracted wires, asked for setup
alone, added 60 buffers where sites were free. The partition's abstract is release 1.0's byte for
byte, so the top keeps release 1.0's layout; its GDS, timing views, sign-off, flat timing, port
budgets and hand-off take the mended partition. The modes bench's `zero_width`, `zero_height` and
`shift` runs pass on release 1.1's RTL (`make eco-modes`), the size runs fail on it without the
patch (`make eco-modes-fails`, also in CI), and equivalence proves the mended netlist equal to the
mended RTL and refuses the clock gate ECO's netlist against it (`make eco-zero-equiv-fails`).

The partition's run ends SIGNOFF OPEN on its die-area goal alone, as before (29 passed; +42.0 ps
setup, +9.1 ps hold, 14.58 mW; frozen against release 1.0: 367 cells added, 8 removed, 0 moved,
0 resized); the top's ends SIGNOFF OPEN on the same four items as before (26 passed; +44.8 ps,
+8.4 ps, block power 105.95 mW). Flat timing passes with +40.6 ps of setup and +8.5 ps of hold;
every port of the four copies is within the release 1.0 budget set by at least 3.5 ps (3.6
before); skew 57.2 ps at SS; SLVT 10.6% and 15.3%; IR 0.46% and 1.04%. The figures come from
part-eco-4, top-eco-4 and flat-14: a clean clone of commit 1124e08 ran `make signoff`, 31 passed
and 1 failed (utilization, 34.2%, the open item), with DEFs c05f8535 (release 1.0's partition),
bc3a8a34 (top), 33b42405 (the clock gate ECO) and 996b4f4b (the mended partition), the working
build's. Later commits change only records and documents. The first build of the mend (ac1cfb4,
part-eco-3) let the repair also pad 167 hold endpoints across the partition with 124 delay cells;
the final build asks it for setup alone (record). CI passed from clean clones of 8407569 (33
passed, 0 failed, 27 minutes beside a release run), 13c1af0 (33 passed, 21 minutes beside a
release run) and 5af771d (33 passed, 20 minutes).

Open or weak for the mend: no earlier ECO script became unneeded, since the mend is made on the
clock gate ECO, so none was moved out of the build; the change adds cells, so it is not a
metal-only one, and the router reroutes 2,028 nets against release 1.0 (1,178 with the clock gate
ECO alone); the paths from the size registers to the window's clear requests, which the gates
lengthen by three levels, keep +48.8 ps after the repair (-42.3 ps before it); RTL coverage of
release 1.1 is 96.1% and 98.3% of lines since the shift-mode checks (100% when first released),
since the locked bench never raises `scan_en`.

### Release 1.7: full-mask revision

Release 1.7 runs release 1.6's function with `ID` 0x44465504, both levels built from synthesis at
750 ps in `build/b17` (specification, Release 1.7; record runs/release_1_7.rst): release 1.5's
patches, release 1.6's floor patch as it is, an `ID` patch and the zero size patch on a copy of the
locked RTL, and release 1.6's testbench with the `ID` it expects. A zero frame width or height
counts as 4096, as the specification now says, and the design's functional assertions stay off in
shift mode (tests in `tests/modes`, `make b17-modes`, each seen to fail without its patch by `make
b17-modes-fails`). The floor is synthesized logic, every flop is on a scan chain but the spare flops
(1,372 in the partition's four chains, 10,138 on the top's `clk` chains and 75 on `reg_clk`), the
spares of both levels are whole and unused, and the partition's abstract is release 1.5's byte for
byte. The zero size patch changes logic inside the partition alone, so the top keeps the layout made
against the partition without it (built in `build/b17/base`, whose abstract is the same byte for
byte), and the top's GDS, sign-off, flat timing and port budgets take the mended partition. At the
top the stream port registers are clocked from a branch of their own 28 ps ahead of the mean, listed
to sign-off as clocked apart for pin timing, the ready registers from a later leaf of the tree, the
spare centres are refined for reach, and the top is synthesized with a 5% derate in its layout
estimate.

The partition signs off with **SIGNOFF PASS** (29 checks, +32.7 ps setup, +9.1 ps hold); the top
ends SIGNOFF OPEN on the two 'tool:' rows only (28 passed, +8.0 ps, +2.8 ps). Flat timing passes
with +1.6 ps of setup and +2.8 ps of hold in both modes at SS, TT and FF; every port of the four
copies is within the grade's budget set by at least 14.3 ps (release 1.6: 7.0); skew 94.0 ps at SS;
SLVT 14.3% and 22.1%; IR 0.35% and 1.08%; power 15.05 and 116.94 mW. Closed by the release: the scan
chains, the spares whole, the top's spare reach (25.0 um, release 1.5: 45.961), and the stream data
inputs' flat setup (+23.7 ps splat, +44.9 ps depth, release 1.5: +7.3 and +25.0). The figures come
from part-1333-rev4-2, top-1333-rev4-3 and flat-1333-rev4-2: a clean clone of commit b2704aa ran
`make signoff-1.7`, 31 passed and 3 failed on the open items below, with partition DEF 09f900dc, the
base partition's c09b1326 and the top's b6a725c9 (the top's layout of release 1.7's first build,
rebuilt with its recorded checksum). Later commits change only the CI lanes, records, documents and
the change note's and a patch header's text. CI passed from clean clones of b2704aa (32 passed, 0
failed, 48 minutes beside the release run) 8b92325 (32 passed, 23 minutes) and 0b05be4 (32 passed,
29 minutes on an idle machine, the b15-b16 lane setting the time as before).

Open or weak for release 1.7 (signoff/pending): the two 'tool:' rows; the partition's utilization
(35.2% against 52%) and both die-area goals, set by release 1.1's outline (13,056 and 57,485 um2);
the splat data inputs' hold at FF (+5.2 ps against 10) and the ready registers' flat setup (+1.6 and
+5.5 ps against 15), which the data inputs' window and the ready registers' look-ahead paths bound
(record); the top's hold (+2.8 ps) and SLVT (22.1%) short of the plan's room; three of the revision
field's opposite ties 3.1 to 9.1 um from their ties, against 3 um; three surviving top mutants, not
analysed again; skew 94.0 ps at SS against the 100 ps limit (72.2 before the mend), since the mended
partition's tree clocks its latest register, a window clear register, 22 ps later; RTL coverage down
to 96.2% and 97.8% of lines, since the locked bench never raises `scan_en`; the shift test runs on
RTL without scan chains, so it scrambles no register. The port bounds in the interface specification
were measured with a bench that is not kept (record).

### Release 1.6: opacity floor in metal

Release 1.6 empties every record whose opacity is below 8 (`a`, `p_R`, `p_G` and `p_B` all
zero) and reads `ID` as 0x44465503 (specification, Release 1.6; record runs/release_1_6.rst). The
floor is built from spares of release 1.5's routed partition: a spare flop holds "every bit of the
opacity so far is zero", and at the divider's steps 7 to 9 gates in front of the four quotient
registers zero the bits that come in, ten gates and the flop of clusters c07 and c05. The top's
revision bit 0 moves from its TIELO to the TIEHI beside it. No cell is added, moved or resized at
either level; the change's wire is on M1 to M4 and V1 to V3 (seven masks: the router moved two
vias and took away one jog above M3 at the freed quotient pins), and V0, V4 to V9, M5 to M9 and
Pad stay as made. The changed testbench (a patch on a copy) predicts every pixel from the changed
model; the locked testbench on the changed RTL fails exactly where the floor empties a record or
reads `ID`, and the changed testbench on release 1.5's RTL fails the same tests.

The changed partition signs off with **SIGNOFF PASS** at 750 ps (+33.4 ps setup, +11.4 ps hold,
frozen: 0 cells added, removed, moved or resized, 21 nets rerouted); the changed top ends SIGNOFF
OPEN on the two 'tool:' rows only (+8.8 ps, +3.1 ps; frozen: 0 moved or resized, 1 net rerouted).
The new paths keep +65.8 ps setup and +25.5 ps hold at least. Flat timing passes with +5.2 ps of
setup and +3.2 ps of hold; every port of the four copies is within the grade's budget set by at
least 7.0 ps; skew 45.7 ps; SLVT 11.1% and 24.8%; IR 0.35% and 1.24%. The figures come from
part-1333-rev3-1, top-1333-rev3-1 and flat-1333-rev3-1, the layouts of commit ed9240b's flow. A
clean clone of commit 759ac80 ran `make signoff-1.6`: 33 passed, 2 failed (the top's spare reach
and the partition's utilization, both release 1.5's open items), with the same figures; it rebuilt
release 1.5's DEFs with their recorded checksums (partition b2865e15, top 1286e45a) and gave the
working build's changed DEFs (partition 5c129504, top 0519516a). CI passed from a clean clone of
c953364 (23 passed, 0 failed, 62 minutes beside the release run) and of 38a7c0d (23 passed, 0
failed, 55 minutes); later commits change only a patch's header text.

Open or weak for release 1.6: release 1.5's open items stand (the two 'tool:' rows; the
partition's utilization, 35.4%; the top's spare reach, 46.0 um against 40; the stream inputs'
base margins, now flat setup +5.2 ps against 15, on the same path with the flat run's reference
clock pin 2.1 ps later, and top-alone hold +8.5 ps against 10); seven masks change where a change
on M1 to M3 alone would take five; the floor's spare flop is off the scan chains, an unknown for
the pattern set; records are checked through the pixels they make.

### Release 1.5: 1333 MHz grade

Release 1.5 runs release 1.4's function (`STATUS` bit 6, `ID` 0x44465502) at 750 ps in release
1.1's footprint, with spares and the revision field as in release 1.3 (specification, Release 1.5;
record runs/release_1_5.rst). Both levels are built from synthesis at 750 ps in `build/b15` from
release 1.4's RTL with three patches for speed: the stream ports go straight into port registers,
with ready worked out a beat ahead (splat beat to cell 7 cycles, 10 allowed); the compositor takes
the partitions' records into an arrival register; and the merge sum is formed for a hit and a miss
side by side, still in one cycle. The locked bench passes unchanged, 1,000 and 997.9 beats a
kcycle. On the routed top a Vt step moves the long paths' cells to SLVT of the same footprint and
recovers the share to 24.8%, and the strips beside the banks take buffers only.

The grade's partition signs off with **SIGNOFF PASS** at 750 ps (+33.7 ps setup, +11.4 ps hold);
its top ends SIGNOFF OPEN on the two 'tool:' rows only, re-checked on its layout (+8.8 ps, +3.1 ps).
Flat timing passes with +7.3 ps of setup and +3.2 ps of hold in both modes at SS, TT and FF; every
port of the four copies is within the grade's budget set by at least 7.0 ps; skew 45.7 ps; SLVT
11.1% and 24.8%; IR 0.35% and 1.24%; spares 1.5% and 1.7%, tied and open. The figures come from
part-1333-1, top-1333-9 and flat-1333-1, the layouts that commit c078503's flow builds. A clean
clone of commit bfb4fe6 ran `make signoff-1.5`: 25 passed, 2 failed (the top's spare reach, 46.0 um
against 40, and the partition's utilization), with the same DEFs (partition b2865e15, top 1286e45a)
and figures; a clean clone of 0e61794 rebuilt release 1.3's and release 1.4's DEFs with their
recorded checksums (439ada59, 0744bc56, 605e2a4e). CI passed from a clean clone of 91909ec (20
passed, 0 failed).

Open or weak for release 1.5: the two 'tool:' rows; the partition's 52% starting utilization
(35.4%); the top's spare reach (one register 46.0 um from a cluster, 40 asked); the base's margins at the stream inputs are not reached (flat setup +7.3 ps against
15 ps, top-alone hold at FF +8.5 ps against 10 ps), set by where the capture clock falls against
the mean arrival at SS and at FF; the top's hold (+3.1 ps) and SLVT share (24.8%) leave little for
a late change. Stream slices with skid buffers, a ten-stage divider and two-product blends were
tried at the top and left out (runs record).

### Release 1.4: output back-pressure flag in metal

Release 1.4 adds `STATUS` bit 6, set by a `clk` edge at which the sink holds a beat back
(`m_rgb_tvalid` high, `m_rgb_tready` low), write 1 to clear, and reads `ID` as 0x44465502
(specification, Release 1.4; record runs/release_1_4.rst). The change is made on release 1.3's
routed top by a scripted stage in `build/b14`: pin changes on nine spare cells and the revision
field's ties (`eco/backpressure_flag.eco`), the changed nets cut in place and routed in a scratch
session where every other net is held as fixed wire, and the result spliced into the base's DEF.
Every cell and place of the base is kept (sign-off's `frozen` passes: 0 moved, 0 resized, the base
layers unchanged; V5 to M9 unchanged), the partition is release 1.3's, and the changed RTL
(`eco/backpressure_flag.patch`) is synthesized only as the reference for equivalence. The changed
top ends **SIGNOFF OPEN** with 28 checks passed, open only on the two 'tool:' rows, re-checked on
its layout; equivalence with the changed RTL, the changed bench (`eco/backpressure_tb.patch`) on
RTL and final netlist, coverage and mutants pass. Every new path meets (the crossing +373.0 ps
setup and +168.3 ps hold, the read hold +66.1 and +43.6 ps, on the flow's extraction); flat timing
passes with +23.9 ps and +8.2 ps, every port within the budget set by 10.4 ps. The figures come
from top-rev2-3 and flat-rev2-2 of commit 44d79f3. A clean clone of commit 8653c71 ran
`make signoff-1.4`: 20 passed, 0 failed, the partition SIGNOFF PASS and the changed top SIGNOFF
OPEN on the 'tool:' rows only, with the same figures; it rebuilt release 1.3's DEFs with their
recorded checksums (partition 439ada59, top 0744bc56) and the changed top's DEF equal to the
working build's (605e2a4e). An earlier clean clone of 44d79f3 gave the same layouts and failed
only the hand-off, on the base partition's spare map, mended in 8653c71. CI passed from a clean
clone of 44d79f3 (18 passed, 0 failed, about 23 minutes).

Open or weak for release 1.4: the two 'tool:' rows; nine masks change as sign-off counts them (M1
to M5 and V1 to V4), 42 shapes above M3 where the router joined three nets' own wire, not the
five that a change on M1 to M3 alone would take; `frozen` counts the revision's two ties that go
open as removed and their opposites as added (no instance was added or removed); the flag is off
the scan chains; sign-off's DRC leaves 17 stock rule classes unjudged (every changed window was
drawn by three draws). The record also traces release 1.3's IR rise (0.86% to 1.17%) to the one-row
strips beside the banks.

### Release 1.3: ECO-ready base

Release 1.3 is the grade with spare cells designed in at both levels, a revision field that a
metal change can flip, and the grade's three fragile margins fixed at their cause (specification,
Release 1.3; record runs/release_1_3.rst). It keeps the grade's function, latency, pins,
footprint, partition abstract, clocks, locked limits and budget set; both levels are built from
synthesis at 833 ps in `build/b13`. The partition has 10 clusters of 16 LVT spares (160 cells)
and the top 29 (464 cells, two on `reg_clk`), beside the logic they serve, with tied inputs,
open outputs, no pin under an M5 strap and the spare flops on the clock tree but off the scan
chains; a spare map of each level is handed off and checked against the final DEF. The low byte
of `ID` comes from eight kit tie cells, each with its opposite beside it, and two trial metal changes, one flipping a bit and one putting a spare buffer into the merge
loop's worst path (26.9 ps of its 43.5 ps), keep every cell and place. The base's partition signs off with **SIGNOFF
PASS**; its top ends SIGNOFF OPEN on the two 'tool:' rows only, tried again on its layout and
still true. Flat timing passes with +26.1 ps of setup (+26.1 ps at the stream inputs, release 1.2
+27.0 or +1.2 by build) and +8.2 ps of hold, the top alone keeps at least +22.2 ps of hold at
every input port at FF (release 1.2 +0.9 ps), and the top's SLVT share ends at 21.0% in every
build. The figures come from part-base-2, top-base-4 and flat-base-4.

A clean clone of commit 9491c50 rebuilt the same layouts (partition 439ada59, top 0744bc56) and
figures with `make signoff-1.3`: 28 passed and 1 failed, the open utilization item
(runs/release_1_3.rst). The earlier releases' flows are unchanged by the base's commits: a clean
clone of 1717a8c rebuilt release 1.0's, release 1.1's and release 1.2's final DEFs with their
recorded checksums. What stays open for the base: its top's two 'tool:' rows, the partition's
52% starting utilization (34.7%), and, as weaknesses, no trial change with a spare flop, no spare
partition ports and four top clusters spread in full rows (below).

### Release 1.2: 1200 MHz grade

Release 1.2 is the 1200 MHz grade (833 ps): the same RTL, function, latency, pins and footprint, with both
levels built again from synthesis at 833 ps in `build/g1200` by `make signoff-1200`
(specification, Release 1.2; record runs/release_1_2.rst). The grade's partition signs off with
**SIGNOFF PASS**. Its top ends SIGNOFF OPEN on the two 'tool:' rows of release 1.1 only, still true
on the grade's layout; every other check passes. Flat timing of both levels passes at 833 ps with
+27.0 ps of setup and +8.4 ps of hold, and every port of the four copies is within the grade's one
budget set by at least 16.9 ps. The grade's figures come from runs part-1200-2, top-1200-3 and
flat-1200-3, and a clean clone of commit 3d6f821 rebuilt the same layouts and figures with
`make signoff-1200` (26 passed, 1 failed, the open utilization item; runs/release_1_2.rst).

### Release 1.1

Release 1.1 is release 1.0 with one ECO, and since then the zero frame size mend above as a second
one. The first ECO gates the 32 window macros' clock pins by the enables
that the macros sample, which cuts the partition's power under the workload from 60.06 to
14.58 mW and the block's from 287.9 to 105.9 mW (specification, Release 1.1; record
runs/eco_1.rst). The ECO is a patch to a copy of the frozen RTL (`eco/`) and a scripted stage on
the routed release 1.0 partition; the top's layout is release 1.0's. Release 1.1 was first the run of
commit 7d1ef8b from a clean clone (runs/release_1_1.rst), which builds release 1.0's databases and
the ECO on them; with the mend it is the run of commit ac1cfb4 (above), and the table gives both. Later commits add the 1200 MHz grade beside it and leave release 1.1's scripts,
constraints and build stamps as they were: a clean clone of 346bdc0 gave release 1.1's result and
DEFs again. Release 1.0 (commit f28e394,
runs/release_1.rst) is still built by the same checkout: `make signoff-1.0` and `make handoff-1.0`
run its configurations, `signoff/dfu_part.toml` and `signoff/dfu_top.toml`. The SRAMs have
typical-only models, derated by 10%, so every timing and power figure through a macro is an
estimate; the gates' saving rests on the macros' Liberty, which charges every clock edge whatever
the enables, and a real register file with its enable low would save less. The RTL is frozen at
commit 2382ee6, and the testbench at release 1.0.

**Neither level is signed off.** The ECO partition's sign-off run ends SIGNOFF OPEN on one item,
the die-area goal of its limits, which the ECO does not touch. The top's ends SIGNOFF OPEN on its
own die-area goal, on the partition's open run and on two 'tool:' rows. Every other check of
function, timing, power, routing and layout passes at both levels, and the ECO's own targets are
met.

The table gives release 1.1, the grade and the base side by side.

| Target | Limit | Release 1.1, with the zero frame size mend | Release 1.0, where it moved | Release 1.2, 1200 MHz grade (not offered) | Release 1.3, ECO-ready base (not offered) | Release 1.4, metal change (not offered) | Release 1.5, 1333 MHz grade (not offered) | Release 1.6, metal change in the partition (not offered) | Release 1.7, full-mask revision | Run |
|---|---|---|---|---| --- | --- | --- | --- | --- |---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 29 checks pass, the die-area goal open (part-eco-4; 28 in the first build) | | **SIGNOFF PASS**, 28 checks (part-1200-2) | **SIGNOFF PASS**, 28 checks (part-base-2) | release 1.3's partition, unchanged: **SIGNOFF PASS**, 28 checks (part-base-2) | **SIGNOFF PASS** at 750 ps, 28 checks (part-1333-1) | **SIGNOFF PASS** at 750 ps, 29 checks, the changed partition (part-1333-rev3-1) | **SIGNOFF PASS** at 750 ps, 28 checks (part-1333-rev4-1) | **SIGNOFF PASS** at 750 ps, 29 checks (part-1333-rev4-2, the zero size mend) |
| Lock | RTL, testbench and limits as locked | pass in CI on both ECO configurations, and in part-eco-4 and top-eco-4, whose clean clone had the lock beside it | | pass in CI on both grade configurations | pass in CI on both base configurations | pass in CI on the changed top's configuration; pass in top-rev2-3 | pass in CI on both grade configurations | pass in CI on both changed configurations | pass in CI on both release 1.7 configurations | CI |
| Zero frame width or height | counts as 4096; both streams keep running (specification, Grid geometry) | counts as 4096 (`make eco-modes`; without the mend both size runs fail, `make eco-modes-fails`) | stops both streams | stops both streams (not offered) | stops both streams (not offered) | stops both streams (not offered) | stops both streams (not offered) | stops both streams (not offered) | counts as 4096 (`make b17-modes`, `make b17-modes-fails`) | tests/modes, CI |
| Top sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 26 checks pass, lock included; placement and macros open on 'tool:' rows, levels on the partition's open run, the die-area goal open (top-eco-4) | 26 pass, lock included | **SIGNOFF OPEN**: 27 checks pass; placement and macros open on the 'tool:' rows (158 and 10,698 box overlaps); levels and die area pass (top-1200-3) | **SIGNOFF OPEN**: 27 checks pass; placement and macros open on the 'tool:' rows (139 and 10,966 box overlaps) (top-base-4) | **SIGNOFF OPEN**: 28 checks pass; placement and macros open on the 'tool:' rows (139 and 10,966 box overlaps), re-checked on the changed layout (top-rev2-3) | **SIGNOFF OPEN**: 27 checks pass; placement and macros open on the 'tool:' rows (117 and 15,748 box overlaps), re-checked on the grade's layout (top-1333-9) | **SIGNOFF OPEN**: 28 checks pass; placement and macros open on the 'tool:' rows (117 and 15,748 box overlaps), re-checked on the changed layout (top-1333-rev3-1) | **SIGNOFF OPEN**: 27 checks pass; placement and macros open on the 'tool:' rows (146 and 16,456 box overlaps), re-checked on the release's layout (top-1333-rev4-2) | **SIGNOFF OPEN**: 28 checks pass; placement and macros open on the 'tool:' rows (146 and 16,456 box overlaps), re-checked on the release's layout (top-1333-rev4-3) |
| Partition power, workload at TT | at most 30 mW (ECO) | **14.58 mW** (estimate on the macro model) | 60.06 mW | **14.78 mW** at 833 ps (goal at most 20 mW) | **14.85 mW** at 833 ps | 14.85 mW (the base partition) | **15.12 mW** at 750 ps | **15.12 mW** at 750 ps | **15.05 mW** at 750 ps | **15.05 mW** at 750 ps |
| Block power, workload at TT | reported | **105.95 mW** | 287.9 mW | **111.1 mW** at 833 ps | **111.3 mW** at 833 ps | **111.3 mW** at 833 ps | **117.4 mW** at 750 ps | **117.4 mW** at 750 ps | **116.96 mW** at 750 ps | **116.94 mW** at 750 ps |
| ECO frozen against release 1.0 | ports, pins, pin order, outline, placement | pass: 367 cells added (the clock gate ECO's 285, then the mend's 22 gates and the repair's 60 buffers), 8 clock buffers removed, 0 moved, 0 resized, 2,028 nets rerouted (1,178 in the first build) | | not applicable: built from synthesis | not applicable: built from synthesis; the trial revision flip keeps all 110,499 cells in place and changes one net (`make b13-top-trial-revision`) | against release 1.3's final top: pass; 0 moved, 0 resized, base layers 0 changes, V5 to M9 unchanged, 21 nets rerouted; 2 added and 2 removed as counted (the revision ties going open and connected) | not applicable: built from synthesis | against release 1.5's final DEFs: pass at both levels; partition 0 added, removed, moved or resized, 21 nets rerouted; top 0 moved or resized, 1 net rerouted (the revision ties count 1 added and 1 removed); V0, V4 to V9, M5 to M9 and Pad unchanged | not applicable: built from synthesis | part-eco-2 |
| Equivalence, patched RTL to ECO netlist | proved | equivalent, gates as enables, with the mend; the clock gate ECO's netlist refused against the mended RTL (`make eco-zero-equiv-fails`) | | sign-off's equivalence check passes on the grade's netlists; `make signoff-1200` runs the project's own | sign-off's equivalence check passes on the base's netlists; the project's own run proves the routed partition, spares included, equal to the patched RTL (`make b13-part-equiv`) | sign-off's equivalence check passes against the changed RTL's synthesized netlist (4,586 of 4,586 registers, the flag's spare flop paired) | sign-off's equivalence check passes on both levels; the project's own run proves the routed partition equal to the grade's RTL (`make b15-part-equiv`) | sign-off's equivalence check passes at both levels against the changed RTL's synthesized netlists, the spare flop paired with `floor_zero` | sign-off's equivalence check passes on both levels against the release's RTL; `make b17-part-equiv` proves the routed partition equal to it | part-eco-2, `make eco-part-equiv` |
| Gate assertions | each gated clock rises in exactly the enabled cycles, on the rising clock | hold in every bench run; an open gate and an inverted gate clock are caught | | same RTL as release 1.1 | same gates as release 1.1 | same gates as release 1.1 | same gates as release 1.1 | same gates as release 1.1; `a_frame_release` added and seen to fire on a broken copy | same gates as release 1.1 | `make eco-gate-assertion-fails` |
| Setup at SS, 943 ps | >= 0 | partition +42.0 ps, top +44.8 ps, flat +40.6 ps | | at 833 ps: partition +28.2 ps, top +37.1 ps, flat +27.0 ps | at 833 ps: partition +35.4 ps, top +29.0 ps, flat +26.1 ps | at 833 ps: partition +35.4 ps, top +29.6 ps, flat +23.9 ps; new paths at least +66.1 ps | at 750 ps: partition +33.7 ps, top +8.8 ps, flat +7.3 ps | at 750 ps: partition +33.4 ps, top +8.8 ps, flat +5.2 ps; new paths at least +65.8 ps | at 750 ps: partition +19.4 ps, top +8.0 ps, flat +0.6 ps | at 750 ps: partition +32.7 ps, top +8.0 ps, flat +1.6 ps |
| Hold at FF | >= 0 | partition +9.1 ps (+9.2 in the first build), top +8.4 ps, flat +8.5 ps | partition +9.4 | partition +8.4 ps, top +1.5 ps, flat +8.4 ps | partition +10.6 ps, top +8.2 ps, flat +8.2 ps | partition +10.6 ps, top +8.2 ps, flat +8.2 ps; new paths at least +43.6 ps | partition +11.4 ps, top +3.1 ps, flat +3.2 ps | partition +11.4 ps, top +3.1 ps, flat +3.2 ps; new paths at least +25.5 ps | partition +9.3 ps, top +2.8 ps, flat +2.8 ps | partition +9.1 ps, top +2.8 ps, flat +2.8 ps |
| Partition port budgets | every port of every copy, both modes, SS/TT/FF | all within the release 1.0 set, least margin 3.5 ps (3.6 in the first build) | 2.3 ps | all within the grade's set, least margin 16.9 ps | all within the grade's set, least margin 10.4 ps | all within the grade's set, least margin 10.4 ps | all within the grade's 750 ps set, least margin 7.0 ps | all within the grade's 750 ps set, least margin 7.0 ps; views compared arc by arc, largest change 1.34 ps | the grade's set, every port of the four copies, both modes, three corners, least margin 16.5 ps | the grade's set, every port of the four copies, both modes, three corners, least margin 14.3 ps |
| Splat throughput | >= 990 pixels per 1000 cycles | 1000 | | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | bench `+test=workload` |
| RGB throughput | >= 990 pixels per 1000 cycles | 997.9 | | 997.9 | 997.9 | 997.9 | 997.9 | 997.9 | 997.9 | bench `+test=workload` |
| Pixel accepted to cell updated | <= 10 cycles | 6 cycles (RTL assertion) | | 6 cycles | 6 cycles | 6 cycles | 7 cycles (the stream port register) | 7 cycles | 7 cycles, as release 1.5 | bench, all runs |
| Merge into the cell in flight | 1 cycle | 1 cycle (RTL assertion) | | 1 cycle | 1 cycle | 1 cycle | 1 cycle (split sum) | 1 cycle | 1 cycle, as release 1.5 | bench, all runs |
| Skew across the main domain | <= 100 ps | 57.2 ps at SS, 51.8 at TT, 48.9 at FF, over all 9,994 registers on `clk` | 45.9, 44.5, 43.8 | 62.2 ps at SS, 52.6 at TT, 49.1 at FF | 63.7 ps at SS, 52.3 at TT, 47.6 at FF | 63.6 ps at SS, 52.3 at TT, 47.6 at FF | 45.7 ps at SS, 44.6 at TT, 44.3 at FF | 45.7 ps at SS, 44.6 at TT, 44.3 at FF | 72.2 ps at SS, 62.3 at TT, 57.9 at FF | 94.0 ps at SS, 75.5 at TT, 66.1 at FF (spread of every register) |
| Partition die area | at most 8,800 um2 | **13,056 um2** (open) | | 13,056 um2 (grade goal at most 13,057: met; the 8,800 goal stays release 1.1's open item) | 13,056 um2 (grade goal met) | 13,056 um2 (grade goal met) | 13,056 um2 (grade goal met) | 13,056 um2 (grade goal met) | 13,056 um2 (release 1.1's outline) | part-eco-2 |
| Top die area | at most 40,000 um2 | **57,485 um2** (open) | | 57,485 um2 (grade goal at most 57,485: met; the 40,000 goal stays open) | 57,485 um2 (grade goal met) | 57,485 um2 (grade goal met) | 57,485 um2 (grade goal met) | 57,485 um2 (grade goal met) | 57,485 um2 (release 1.1's outline) | top-eco-2 |
| Partition starting utilization | 52% | **34.2%** of the notched core (open; 34.1% in the first build) | 33.9% | **34.3%** (open, as release 1.1) | **34.7%** (open, as release 1.1) | **34.7%** (open, as release 1.1) | **35.4%** (open, as release 1.1) | **35.4%** (open, as release 1.1) | **35.1%** (open) | **35.2%** (open) |
| Channels between partitions | <= 12 um | 11.664 (spine), 10.8 (east-west) | | the same floorplan, `make check-top` passes | the same floorplan, `make check-top` passes | the base's floorplan, unchanged | the base's floorplan, `make b15-check-top` passes | release 1.5's floorplan, unchanged | release 1.1's outline | `make check-top` |
| SLVT share | <= 25% per level | 10.6% partition (10.2% in the first build), 15.3% top | 10.5% partition | 10.8% partition, 22.6% top | 10.9% partition, 21.0% top (21.4% without the spares) | 10.9% partition, 21.0% top | 11.1% partition, 24.8% top | 11.1% partition, 24.8% top | 14.6% partition, 22.1% top | 14.3% partition, 22.1% top |
| Static IR drop | 1.0% partition, 2.0% top | 0.46% partition; top 1.04% at worst (0.93% VDD, 1.04% VSS in the first build), fed as the integration notes require | 0.49%; 1.78%, 1.85% | 0.39% partition; top 0.86% VDD, 0.99% VSS | 0.46% partition; top 1.17% VDD, 1.13% VSS | 0.46% partition; top 1.17% VDD, 1.13% VSS (the rise from release 1.2 traced to the strips beside the banks) | 0.35% partition; top 1.06% VDD, 1.24% VSS (the strips beside the banks hold buffers only) | 0.35% partition; top 1.06% VDD, 1.24% VSS | 0.66% partition, 1.08% top | 0.35% partition, 1.08% top |
| Routing layers | M1-M5 partition, M1-M7 top | met; sign-off's routing and deck checks pass at both levels | | met at both levels | met at both levels | met; the change on M1 to M5 (9 layers changed as counted), M6 and M7 unchanged | met at both levels | met; the change on M1 to M4 (7 masks as counted), M5 to M7 unchanged | met | part-eco-2, top-eco-2 |
| Cells | the specification's sizes after synthesis: about 7,600 a partition and 24,000 top (limits' ceilings 48,000 and 34,000) | 7,620 partition (sign-off's synthesis of the mended RTL; 9,311 placed), 21,093 top (25,151 placed) | 7,639 partition (8,952 placed) | 7,876 partition (9,441 placed), 22,009 top (25,862 placed) | 7,876 partition (9,907 placed, 160 of them spares), 21,627 top (26,117 placed, 464 spares) | as release 1.3 (26,117 placed at the top, 9 spares used); the reference synthesis 21,592 | 8,591 partition (10,602 placed, 160 spares), 23,554 top (26,939 placed, 464 spares) | release 1.5's cells and places; 10 spare gates and a spare flop used in the partition; the reference syntheses 8,443 and 23,425 | 10,212 placed in the partition, 26,616 at the top | 10,387 placed in the partition, 26,616 at the top |
| RTL coverage | 90% lines and branches | 96.1% lines, 96.2% branches (partition), 98.3% and 97.7% (top), on the mended RTL with the shift-mode checks, whose lines the locked bench never reaches; 100% of lines in the first build; in CI | 99.4% (top), 100% (partition) | 100% lines, 99.2% (partition) and 99.1% (top) branches | 100% lines, 99.2% (partition) and 99.1% (top) branches, on the RTL with the revision field | 100% lines, 99.1% branches (top), on the changed RTL with the changed bench | 100% lines, 99.2% branches (both levels), on the grade's RTL | 100% lines, 99.2% branches (both levels), on the changed RTL with the changed bench | 100% lines, 99.2% branches at both levels | partition 96.2% lines and 96.3% branches, top 97.8% and 97.6% (the shift-mode lines of the assertions' support are not reached by the locked bench) |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 85% (top), 93.3% and 90% (partition); a gate's clock inverted survives (verification plan, Release 1.1) | partition 96.7% | 93.3% and 90% (partition), 96.7% and 85% (top), survivors as release 1.1 | 93.3% and 90% (partition), 96.7% and 85% (top) | 96.7% and 85% (top); the flag's lines drawn at seed 2 and caught | 93.3% and 90% (partition), 90% and 85% (top) | 93.3% and 90% (partition), 90% and 85% (top); 18 of 19 floor mutants caught, the survivor equivalent | partition 93.3% and 90%, top 90% and 85% | top-eco-2, part-eco-2 |
| Scan shift, every chain | pattern in and out | pass at both levels on the mended netlists, cut chain caught | | pass at both levels on the grade's netlists, cut chain caught | pass at both levels on the base's netlists, cut chain caught; spare flops off the chains | pass on the changed top's netlist, cut chain caught; the flag flop off the chains | pass at both levels, cut chain caught; the flag flop on the chains | pass at both levels on the changed netlists, cut chain caught; the floor's flop off the chains | pass at both levels; every flop on a chain but the spare flops (`make b17-scan-check`, refuses a flop taken off) | `make signoff` (scan-shift-part, scan-shift-top) |
| Four-state reset check | no control output unknown | pass on the mended RTL and on the mended netlists | | pass on the RTL and the grade's netlists | pass on the RTL and the base's netlists | pass on the changed RTL and final netlist | pass on the grade's RTL and netlists | pass on the changed RTL and netlists | pass on RTL and the routed netlists | `make signoff` (reset-check, reset-check-netlist) |
| Router markers at the notch pins | none drawn where measured | 184 markers, all against the undrawn notch; no metal within their rule's spacing in the GDS | 187 | **0**: pockets in the notch obstruction at each pin; no shape in the notch | **0**; no shape in the notch | the base partition: **0** | **0**; no shape in the notch | the router's own check on the DEF read shows the 184 notch markers of release 1.5's DEF read alike and no other; no metal within their rule's spacing in the GDS (`make b16-project-check-marker-shapes`) | as release 1.5's flow | `make check-marker-shapes`, runs/router_markers.rst |
| Hand-off SDC | stands alone | every mode of both levels reads without a warning and times as the project's SDC | | both levels, both modes, 0 warnings (`make handoff-1200`) | both levels, both modes (`make handoff-1.3`), with the spare maps | the top's database, GDS, spare map and change note, the partition's constraint set (`make handoff-1.4`) | both levels, both modes, 0 warnings (`make handoff-1.5`) | the changed partition's views, GDS, LEF, database and constraint set, the changed top's database and GDS, both spare maps and change notes (`make handoff-1.6`) | `make b17-modes`, `make b17-modes-fails`, `make eco-shift-mode`, `make b13-shift-mode` to `make b16-shift-mode` | the shift mode and zero size tests on release 1.7's RTL, with the unmended RTL failing them, and the shift test on every earlier release's RTL |
| `make handoff-1.7` | `make handoff` |
| Spare cells | about 1.5 to 2% of the placed cells, beside the logic (specification, Release 1.3) | | | | 10 clusters, 160 cells, 1.6% (partition); 29 clusters, 464 cells, 1.8% (top); reach 25.9 and 28.4 um; every spare tied, open, off the straps, flops on the tree and off the chains | 9 used (2 in c14, 7 in c23), 455 left, every unused one tied and open (`make b14-check-spares`) | 10 clusters, 160 cells, 1.5% (partition, reach 24.0 um); 29 clusters, 464 cells, 1.7% (top); every spare tied and open; **top reach 46.0 um** (open, 40 asked) (`make b15-check-spares`) | 11 used in c07 and c05 (6 gates left in c07), every unused one tied and open; top reach 46.0 um (open) (`make b16-check-spares`) | 10 and 29 clusters, none used; reach 23.8 um and 25.0 um (closed); revision field FAIL, three opposite ties 3.1 to 9.1 um from their ties (3 um) | 10 and 29 clusters, none used; reach 22.0 um and 25.0 um (closed); revision field FAIL, three opposite ties 3.1 to 9.1 um from their ties (3 um) |
| Revision field | `ID`'s low byte from tie cells a metal change can flip | | | | 8 tie cells, each with its opposite within 0.84 um; `ID` reads 0x44465501 | `ID` reads 0x44465502: bit 0 on its TIELO, bit 1 on its TIEHI, the freed ties open | 8 tie cells; `ID` reads 0x44465502 | `ID` reads 0x44465503: bit 0 on its TIEHI, the freed TIELO open | `ID` 0x44465504 from ties | `make b13-check-spares`, bench |
| Flat setup at the stream inputs | at least 15 ps (base) | | | +27.0 ps (+1.2 ps in top-1200-2) | +26.1 ps | +23.9 ps | **+7.3 ps** (open: 15 ps asked) | **+5.2 ps** (open: 15 ps asked; the same path, the reference clock pin 2.1 ps later) | data +22.7 ps (splat) and +43.9 ps (depth), closed; ready registers +0.6 and +4.5 ps (open) | data +23.7 ps (splat) and +44.9 ps (depth), closed; ready registers +1.6 and +5.5 ps (open) |
| Top hold at the input ports, FF | at least 10 ps (base) | | | +0.9 ps (stream data) | at least +22.2 ps | not measured again (no input path changed) | **+8.5 ps** (open: 10 ps asked; setup +7.7 ps top alone) | not measured again (no input path changed); release 1.5's +8.5 ps stands (open) | +5.2 ps at the splat data (open), +12.2, +13.3 and +22.7 ps elsewhere | `scripts/input_port_margins.tcl` |

Figures of release 1.1 are those of the clean-clone run of 1124e08 (part-eco-4, top-eco-4 and
flat-14), with the first build's (the clean-clone run of 7d1ef8b) beside any that the mend moved;
release 1.0's are those of
part-signoff-6, top-signoff-9 and flat-10 (commit f28e394). The grade's limits hold `clk` at
833 ps and set the die-area goals at release 1.1's footprint; every other limit is the 1.06 GHz
design's. Its figures are those of part-1200-2, top-1200-3 and flat-1200-3 (commit 3d6f821, clean clone).
The base keeps the grade's limits; its figures are those of part-base-2, top-base-4 and
flat-base-4 (commit 9491c50 builds them; clean clone).

Closed:

* Specification, interface specification, design review and integration notes (doc/), the
  reference model and the generated testbench cases. The testbench passes all twelve runs at both
  levels on the released and on the patched RTL, and CI runs it with coverage and mutants on both.
* The whole RTL at full size: four partitions of eight window macros each and the top with eight
  slice banks.
* Both levels from the checkout through synthesis, scan, clock tree, routing, ECO and GDS, and
  release 1.1's clock gate ECO on the routed partition, with the whole sign-off runs of both ECO
  configurations, from a clean clone (`make signoff`: 28 passed, 1 failed, the open utilization item).
* The ECO's plan and its independent reading (design review, Release 1.1 clock gates, E1 to E7),
  equivalence of the patched RTL with the ECO's netlist, the gate assertions and their failing
  cases.
* The partition's one rebudget from flat timing (runs/rebudget.rst), which the ECO copies still
  meet.
* Flat timing, flat skew, the SLVT share of each level, the scan shift through every chain and the
  four-state reset check on the ECO's netlists, and the hand-off of the ECO databases with
  stand-alone SDC files (`make handoff`).
* The router's markers at the notch pins, explained and checked against the GDS
  (runs/router_markers.rst), and removed at their cause in the grade's flow.
* The 1200 MHz grade: its plan and its independent reading (design review, Release 1.2, G1 to
  G14), both levels from synthesis at 833 ps with the window gates from synthesis hung on the
  partition's tree, notch pockets, release 1.1's top pins kept, the grade's budget set, the
  partition's SIGNOFF PASS, the top's run open only on the 'tool:' rows, flat timing, port budgets,
  skew, SLVT, scan shift and reset checks on its layouts, and its hand-off (`make handoff-1200`),
  from a clean clone (`make signoff-1200`: 26 passed, 1 failed, the open utilization item).
* The ECO-ready base: its plan and its independent reading (design review, Release 1.3, B1 to
  B13), spare clusters at both levels with their maps and the map check with its refusal cases,
  the revision field as an RTL patch with the locked testbench passing on it, the three margins
  fixed at their cause (the top's register tree balanced on the partitions' mean, flow hold
  margin at the input ports, Vt recovery to 21% SLVT), the partition's SIGNOFF PASS, the top's run
  open only on the 'tool:' rows, flat timing, port budgets, skew, SLVT, scan shift and reset checks
  on its layouts, a trial metal change and the hand-off (`make handoff-1.3`), from a clean clone
  (`make signoff-1.3`: 28 passed, 1 failed, the open utilization item).

Open (signoff/pending lists each with its figure and cause):

* The outline. The partition fills 34.2% of its notched core (34.1% before the zero frame size
  mend) against the specification's 52%
  starting utilization, and its die (13,056 um2) and the top's (57,485 um2) miss the limits' goals
  of 8,800 and 40,000 um2, in both releases. Three outlines at 52% were taken through placement of
  both levels (runs/outline_trials.rst): the pocket, which must hold the eight banks and the top's
  compositor, slicer and divider beside them, is too small at any such outline. An independent
  reading of the trials found no outline under the goals that works.
* The top's placement and macro checks compare the partitions' bounding boxes, so cells and banks
  in the notches count as overlaps (134 and 11,735). These rows start with 'tool:', and the
  project's own polygon check (`scripts/check_overlap.py`, run by `make check-top` and
  `make top-signoff`) stands in and passes on all 115,392 instances. Tried again on the ECO's
  layouts: unchanged.
* The top's levels row is open while the partition's run is open (release 1.1). The grade's
  partition passes, so the grade's top passes its levels row.
* The grade keeps release 1.1's outline (34.3% utilization), and its top's two 'tool:' rows stay
  (158 and 10,698 overlaps on its layout). So does the base (34.7%; 139 and 10,966 overlaps).
* The base has no trial change with a spare flop, and no spare partition ports: a
  new signal between the top and a partition is not a metal-only change of one level (design
  review, B1, B10, B11). Four of the top's clusters stand in full rows and spread their cells
  13 to 36 um from their centres.
* The IR feed (a connection of each net every 48 um with a 16 um pad on the M7 straps) is this
  project's assumption, stated as a requirement on the SoC's grid (integration notes, Power).
* Sign-off's DRC deck runs on a sample of windows (116 of 576 at the top, 36 of 144 in the
  partition), and the rest were not checked.

Weaknesses:

* The gates load the two clock tree nets that fed the macros' buffers, so 246 registers of each
  partition are clocked about 14 ps later at SS. Skew grew from 45.9 to 57.2 ps flat (limit 100),
  and the hold repair that followed added 259 delay cells, most of them away from the macros.
* The top is closed against the partitions' timing views, not against their budgets, so it can
  spend what a partition leaves free at a port. With the ECO the record outputs of `u_part_nw`
  keep 4 ps of setup margin to their budget and the scan outputs of `u_part_sw` 4 ps of hold
  margin, less than the spread between the copies that the rebudget aimed for.
* The slice banks are not gated: they are read in 72.3% of cycles, and a gate would save at most
  6.3 mW (specification, Release 1.1).
* The router's markers at the notch pins stay in release 1.1's report; the grade's flow removes them
  by pockets at the pins (runs/release_1_2.rst).
* In the grade the registers behind the top's input ports are clocked 70 to 80 ps before the
  domain's mean arrival, from which the stream input delays count. The kept top keeps +27.0 ps flat
  there, but an earlier build kept +1.2 ps; no tree change was made for them. The top alone keeps
  only +1.5 ps of hold at FF at the splat data inputs (flat timing +8.4 ps). Release 1.3 fixes
  both at their cause.
* In the base the top's register tree waits 86 ps for the partitions' mean (the grade's waited
  58 ps), so the top's side of the partition ports moved: `win_*` hold margin fell from 38 to
  20 ps and `scan_out*` to 10 ps, within the budget set. The top's IR drop rose to 1.17% and
  1.13% (grade 0.86% and 0.99%), within 2%, for a reason not analysed.
* The grade top's SLVT share moves with small changes of its inputs (22.6% kept, 24.7% in an
  earlier build, against 25%); the base's Vt recovery ends it at 21.0%.
* The grade's `win_*` outputs keep at least 38 ps of hold margin to their budget, but the top's
  needs spread by 59 ps between the copies, more than the margin rule asks.
* Timing through the macros at 833 ps rests on typical-only models with a 10% derate; setup into
  the window macros keeps +23.4 ps, +18.4 ps with their own checks derated too.
* SLICES_PER_PART stays at 2: three would come nearer the planned cell count but needs the
  paired-word bank layout, an architecture change.

## Using the repository

The test command, run by CI on every landing:

    make ci

It needs the machine's EDA tools on the path: the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD and Python 3.

| Target | What it does |
|---|---|
| `make ci` | everything CI runs, in up to four lanes side by side (23 to 29 minutes), with each step's verdict and time and a pass and fail count at the end |
| `make cases` | regenerates the testbench cases from the reference model |
| `make part-place`, `make top-place` | each level through global placement |
| `make check-floorplan`, `make check-top` | the project's own floorplan, overlap and channel checks |
| `make part-early`, `make top-early` | early sign-off of constraints and taps |
| `make part-signoff`, `make top-signoff` | each level to GDS and its whole sign-off run |
| `make signoff` | release 1.1 from a clean checkout: release 1.0's databases, the clock gate ECO and the zero frame size mend on them, the modes tests and both equivalence runs, the whole sign-off runs of both ECO configurations, then the project's own checks on the ECO layouts and the hand-off, with a pass and fail count |
| `make signoff-1.0`, `make handoff-1.0` | release 1.0's sign-off runs, checks and hand-off, as released |
| `make signoff-1200` | the 1200 MHz grade from a clean checkout: both levels from synthesis in build/g1200, both whole sign-off runs, the project's own checks on its layouts and its hand-off, with a pass and fail count |
| `make handoff-1200` | the grade's hand-off in build/handoff_1200, with each level's routed DEF and the partition's constraint set |
| `make g1200-part-synth`, `make g1200-top-gds`, ... | any stage of the flow for the grade; `make g1200-part-signoff`, `make g1200-top-signoff` its sign-off runs; `make g1200-pictures` its pictures |
| `make signoff-1.3` | the ECO-ready base from a clean checkout: both levels from synthesis in build/b13, both whole sign-off runs, the project's own checks on its layouts (spare maps, trial metal change, flat timing and the rest) and its hand-off, with a pass and fail count |
| `make handoff-1.3` | the base's hand-off in build/handoff_1.3: each level's views, GDS, routed DEF and spare map, and the partition's constraint set |
| `make b13-part-synth`, `make b13-top-gds`, ... | any stage of the flow for the base; `make b13-part-signoff`, `make b13-top-signoff` its sign-off runs; `make b13-pictures` its pictures |
| `make b13-spare-maps`, `make b13-check-spares`, `make b13-check-spares-fails` | the spare maps of both levels (copied to runs/), their check against the final DEFs, and its refusal cases |
| `make b13-top-trial-revision`, `make b13-part-trial-spare` | the trial metal changes on copies of the final databases: revision bit 0 flipped at the top, a spare buffer put into the partition's merge loop, each with the base layers compared |
| `make signoff-1.4` | release 1.4 from a clean checkout: release 1.3's base built in build/b13, the metal change applied in build/b14, the base partition's and the changed top's whole sign-off runs, the project's checks on the changed top (spare check, masks, the router's rule check, DRC of every changed window, flat timing and the rest) and the hand-off, with a pass and fail count |
| `make handoff-1.4` | the changed top's database, DEF, netlist, GDS, spare map, change list and change note, with the partition's layout, spare map and constraint set, in build/handoff_1.4 |
| `make signoff-1.5` | release 1.5 from a clean checkout: both levels built from synthesis at 750 ps in build/b15, both whole sign-off runs, the project's checks (equivalence, spares, flat timing, port budgets, skew, SLVT, utilization, marker shapes, floorplan, pins, scan shift, reset checks) and the hand-off, with a pass and fail count |
| `make handoff-1.5` | both levels' databases, DEF, GDS, netlists, the partition's LEF and timing views, the grade's constraint set with the budget notes, and the spare maps, in build/handoff_1.5 |
| `make b15-paths-before`, `make b15-paths-after`, `make b15-ir-strips` | the grade's plan and record: release 1.4 and the grade at 750 ps by path class, and the strips' drop and power against release 1.4 |
| `make b14-nets`, `make b14-estimate` | the change's nets found by function in the base's netlist, and the slack expected before routing |
| `make b14-layout`, `make b14-gds`, `make b14-top-signoff` | the metal change on the base's routed top, its GDS, and the changed top's sign-off run |
| `make b14-spare-map`, `make b14-check-spares`, `make b14-check-spares-fails` | the changed top's spare map with the used cells marked, its check and refusal case |
| `make b14-masks`, `make b14-router-drc`, `make b14-drc-windows`, `make b14-overlap` | shapes changed per layer, the router's rule check, more DRC draws over the changed windows, the polygon overlap check |
| `make b14-flat-timing`, `make b14-check-port-budgets`, ... | any check of the flow on the changed top, with the base partition; `make b14-ir-cause` compares release 1.2's and 1.3's drop maps |
| `make b14-picture` | the picture of the changed top (runs/b14_top.png) |
| `make top-pin-places` | writes release 1.1's top pins (flow/top/pin_places.tcl), which the grade keeps |
| `make handoff` | the hand-off of release 1.1 in build/handoff: GDS, LEF, netlist, Liberty and SPEF per corner, and each mode's SDC standing alone, checked in a fresh session |
| `make eco-rtl`, `make eco-part`, `make eco-part-signoff`, `make eco-top-signoff` | the patched RTL copy, the partition's clock gate ECO, and the sign-off runs of the ECO configurations |
| `make eco-part-equiv`, `make eco-gate-assertion-fails` | equivalence of the patched RTL with the ECO's netlist, and the gate assertions with their failing cases |
| `make eco-part-zero`, `make eco-zero-equiv-fails`, `make eco-zero-picture` | the zero frame size mend on the clock gate ECO's routed partition, the equivalence refusal case of the netlist without it, and its picture (runs/eco_zero_part.png) |
| `make eco-modes`, `make eco-modes-fails` | the modes bench (zero width, zero height, shift) on release 1.1's RTL, and its failing cases on the RTL without each mend |
| `make check-marker-shapes` | the router's notch markers against the partition's GDS (ECO layout with the ECO's variables, as in `make signoff`) |
| `make eco-picture` | the picture of the partition after the ECO (runs/eco_part.png) |
| `make top-eco` | the ECO for slow edges on the top's routed database |
| `make power-sources`, `make check-sources` | writes the IR check's feed points under the bumps, and checks them against the final layout |
| `make flat-timing`, `make check-port-budgets`, `make check-skew`, `make check-slvt`, `make check-utilization` | flat timing and the project's own target checks |
| `make outline-trials`, `make top-place-groute` | the two outline trials through placement and global routing, in build/trials |
| `make top-layout-picture` | the README's picture of the final top |
| `make reset-check`, `make scan-shift-part`, `make scan-shift-top` | four-state reset check and scan shift simulations |
| `make signoff-1.6` | release 1.6 from a clean checkout: release 1.5's base built in build/b15, the partition's and the top's metal changes in build/b16, both whole sign-off runs, the floor's function checks, the project's own checks on the changed layouts and the hand-off, with a pass and fail count |
| `make handoff-1.6` | release 1.6's hand-off in build/handoff_1.6: the changed partition's database, GDS, abstract, timing views, spare map, change note and constraint set; the changed top's database, GDS, spare map and change note |
| `make b16-part-layout`, `make b16-top-layout`, `make b16-part-estimate`, `make b16-masks`, `make b16-views-compare`, `make b16-floor-confined`, ... | the stages and checks of release 1.6; `make b16-part-signoff`, `make b16-top-signoff` its sign-off runs; `make b16-pictures` its pictures |
| `make signoff-1.7` | release 1.7 from a clean checkout: both levels from synthesis in build/b17, both whole sign-off runs, the project's own checks (flat timing, port budgets and slacks against release 1.6, skew, SLVT, utilization, spares, scan chains, stream margins, reset and scan shift on the final netlists) and the hand-off, with a pass and fail count |
| `make handoff-1.7` | release 1.7's hand-off in build/handoff_1.7: both levels' databases, DEFs, netlists and GDS, the partition's LEF and timing views, both spare maps, the partition's constraint set and a change note for the SoC |
| `make b17-part-gds`, `make b17-top-gds`, `make b17-stream-margins`, `make b17-scan-check`, `make b17-check-spares`, `make b17-ports-compare`, ... | the stages and checks of release 1.7, each check with its `-fails` case; `make b17-part-signoff`, `make b17-top-signoff` its sign-off runs; `make b17-pictures` its pictures |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, verification plan, budgets, integration notes |
| `eco/` | patches to the RTL, applied to copies in the build folders: the clock gates of release 1.1, the shift-mode checks of every release from 1.1, the zero frame size mend of releases 1.1 and 1.7, the revision field of release 1.3, release 1.4's flag and the later releases' patches; release 1.4's bench patch, its change list (pin changes of the metal change) and its net targets |
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `part/` (partition), `top/` |
| `models/` | simulation models of the two macros |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | testbench cases generated by the reference model (`tests/gen_cases.py`) |
| `tests/modes/` | bench for shift mode and zero frame sizes, at the ports of any release's RTL |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement and later stages, by level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table and records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
