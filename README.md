# Igualada-DFU

Igualada-DFU is the bilateral-grid defocus unit of a video ISP. It accumulates a splat stream of
RGB and depth pixels into a grid of 64 by 64 pixel cells and eight depth slices, blurs each slice
with its own radius, normalizes and composites the slices front to back, and slices the composited
grid trilinearly against a second depth stream to give an RGB output stream at one pixel a clock.
It is built in ASAP7 at 1.06 GHz as one top level (`dfu_top`) and four copies of one hardened
partition (`dfu_part`).

![Top level routed: the four partitions (pink), the pocket with the slice banks, and the top's wiring on M6 and M7](runs/top_route.png)

The routed top level (run top-route-8): the four partitions in their four orientations, the eight
slice banks in the pocket, and the top's own wiring, mostly on M6 and M7 across the pocket and
the channels. The supply grid is not drawn.

## Targets and results

Figures come from the layouts that commit 4d13410 builds (part-route-4 and top-route-8) and the
runs named in the table (run table: runs/runs.csv, sign-off excerpts: runs/signoff_2.rst, with the
earlier runs in runs/part_signoff_1.rst and runs/top_signoff_1.rst). The SRAMs have typical-only models, derated by 10%, so every timing
figure that runs through a macro is an estimate. The RTL is frozen at commit 2382ee6.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks passed in part-signoff-3, before the die-area goal was added to the limits; that goal is now open (below) | part-signoff-3 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, 28 checks pass; placement and macros open on 'tool:' rows only, so not signed off | top-signoff-6 |
| Setup at SS, 943 ps | >= 0 | partition +52.8 ps, top +51.3 ps, flat +50.4 ps | part-signoff-3, top-signoff-5, flat-7 |
| Hold at FF | >= 0 | partition +9.1 ps, top +8.6 ps, flat +8.6 ps | part-signoff-3, top-signoff-5, flat-7 |
| Splat throughput | >= 990 pixels per 1000 cycles | 1000 | bench `+test=workload` |
| RGB throughput | >= 990 pixels per 1000 cycles | 997.9 | bench `+test=workload` |
| Pixel accepted to cell updated | <= 10 cycles | 6 cycles (RTL assertion) | bench, all runs |
| Merge into the cell in flight | 1 cycle | 1 cycle (RTL assertion) | bench, all runs |
| Skew across the main domain | <= 100 ps | 54.4 ps over all 9,994 registers on `clk`, flat (`make check-skew`) | flat-7 |
| Partition die area | at most 8,800 um2 | **13,056 um2** (open) | part-route-4 |
| Top die area | at most 40,000 um2 | **57,485 um2** (open) | top-route-8 |
| Partition starting utilization | 52% | **34.0%** (open: the pocket sets the outline) | part-route-4 |
| Channels between partitions | <= 12 um | 11.664 (spine), 10.8 (east-west) | top-route-8 |
| SLVT share | <= 25% per level | 11.0% partition, 22.7% top (`make check-slvt`) | part-signoff-3, top-signoff-5 |
| Static IR drop | 1.0% partition, 2.0% top | 0.43% partition; top 1.78% VDD, 1.85% VSS, fed at the bumps | part-signoff-3, top-signoff-5 |
| Routing layers | M1-M5 partition, M1-M7 top | met; no router or deck markers at either level | part-signoff-3, top-signoff-5 |
| Cells | planned 48,000 partition, 34,000 top (locked) | 7,632 partition, 20,675 top (synthesis) | part-synth-2, top-signoff-5 |
| RTL coverage | 90% lines and branches | 100% lines, 99.4% branches (top); in CI | top-signoff-5 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 85% (top), 96.7% and 90% (partition) | top-signoff-5, part-signoff-3 |
| Scan shift, every chain | pattern in and out | pass at both levels, cut chain caught | scan_shift_1, `make scan-shift-top` |
| Four-state reset check | no control output unknown | pass on RTL and on routed netlists | `make reset-check`, `make reset-check-netlist` |

## Status

The RTL is frozen at commit 2382ee6. A later RTL change needs its reason from a report, a review or
a failing test, given in its commit.

Closed:

* Specification, interface specification, design review and integration notes (doc/), the
  reference model and the generated testbench cases. The testbench passes all twelve runs at both
  levels, with 100% of lines and 99.4% of branches covered, and CI runs coverage.
* The whole RTL at full size: four partitions of eight window macros each and the top with eight
  slice banks.
* The partition from synthesis through scan, clock tree, routing and GDS to a whole sign-off run
  that passes (SIGNOFF PASS), with its timing views written one corner a session on extracted wires.
* The top through scan (five chains, four of them through the partitions), clock tree, routing, an
  ECO for slow edges on the routed wires, and GDS; its grid is fed at the package bumps' pads and
  meets the top's 2.0% share of the IR drop (runs/top_grid_1.rst).
* Flat timing across both levels in every mode and corner, flat skew, the SLVT share of each level,
  the scan shift through every chain of the routed netlists, the four-state reset check, and the
  hand-off views of both levels (`make handoff`).

Open (signoff/pending lists each with its figure and cause):

* The partition is not signed off under the current limits: their die-area goals (at most
  8,800 um2 for the partition and 40,000 um2 for the top) are missed at the present outline
  (13,056 and 57,485 um2). Both stand in signoff/pending with their figures.

* The top is not signed off: its run ends SIGNOFF OPEN, because sign-off's placement and macro
  checks compare the partitions' bounding boxes, so cells and banks in the notches count as
  overlaps (111 and 11,140). These rows start with 'tool:', and the project's own polygon overlap
  check (`scripts/check_overlap.py`, run by `make check-top` and `make top-signoff`) stands in and
  passes on all 109,211 instances. Tried again with this round: unchanged.
* The partition's 52% starting utilization is missed (34.0%): the pocket, which holds the banks and
  the top's logic, sets the partition outline (specification, Partition sizes).
* The `cell_*` and `pix_*` partition budgets are overrun port by port, though the sum of each path
  holds in every copy (runs/flat_timing.rst); the choice between a faster pixel tree and record
  select and a move of the notch budgets is open.
* SLICES_PER_PART stays at 2: three would come nearer the planned cell count but needs the
  paired-word bank layout, an architecture change.
* The bump pitch and pad size that feed the IR check are this project's assumptions, not figures
  from a package (specification, Power).
* Sign-off's DRC deck runs on a sample of windows (116 of 576 at the top, 36 of 144 in the
  partition); a second draw of the top's windows passed too, and the rest were not checked.

## Using the repository

The test command, run by CI on every landing:

    make ci

It needs the machine's EDA tools on the path: the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD and Python 3.

| Target | What it does |
|---|---|
| `make ci` | everything CI runs, with a pass and fail count at the end |
| `make cases` | regenerates the testbench cases from the reference model |
| `make part-place`, `make top-place` | each level through global placement |
| `make check-floorplan`, `make check-top` | the project's own floorplan, overlap and channel checks |
| `make part-early`, `make top-early` | early sign-off of constraints and taps |
| `make part-signoff`, `make top-signoff` | each level to GDS and its whole sign-off run |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-off runs, then the project's own checks and the hand-off, with a pass and fail count (from a clean clone of b025929: 20 passed and 1 failed, the open utilization item, with the same layouts and figures as above) |
| `make handoff` | the hand-off of both levels in build/handoff: GDS, LEF, netlist, Liberty and SPEF per corner, and each mode's SDC |
| `make top-eco` | the ECO for slow edges on the top's routed database |
| `make power-sources`, `make check-sources` | writes the IR check's feed points under the bumps, and checks them against the final layout |
| `make flat-timing`, `make check-skew`, `make check-slvt`, `make check-utilization` | flat timing and the project's own target checks |
| `make reset-check`, `make scan-shift-part`, `make scan-shift-top` | four-state reset check and scan shift simulations |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, verification plan, budgets, integration notes |
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `part/` (partition), `top/` |
| `models/` | simulation models of the two macros |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | testbench cases generated by the reference model (`tests/gen_cases.py`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement and later stages, by level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table and records |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
