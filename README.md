# Igualada-DFU

Igualada-DFU is the bilateral-grid defocus unit of a video ISP. It accumulates a splat stream of
RGB and depth pixels into a grid of 64 by 64 pixel cells and eight depth slices, blurs each slice
with its own radius, normalizes and composites the slices front to back, and slices the composited
grid trilinearly against a second depth stream to give an RGB output stream at one pixel a clock.
It is built in ASAP7 at 1.06 GHz as one top level (`dfu_top`) and four copies of one hardened
partition (`dfu_part`).

![Top level: the four partitions by their notched outlines (blue), the eight slice banks in the pocket (amber), and the top's cells in the spine and channels](runs/top_layout.png)

The final top level: the four partitions in their four orientations, whose notches form the pocket
at the centre, the eight slice banks there, and the top's own cells (red: compositor, slicer and
depth logic; green: stations and ports; grey: the rest).

## Status: release 1.0

Release 1.0 is the run of commit f28e394 from a clean clone (runs/release_1.rst); later commits
change only documents and records. Every figure below comes from the layouts that it builds, in the
runs named in the table (run table: runs/runs.csv; records: runs/release_1.rst, runs/rebudget.rst,
runs/outline_trials.rst). The SRAMs have typical-only models, derated by 10%, so every timing figure
through a macro is an estimate. The RTL is frozen at commit 2382ee6.

**Neither level is signed off.** The partition's sign-off run ends SIGNOFF OPEN on one item, the
die-area goal of its limits. The top's ends SIGNOFF OPEN on its own die-area goal, on the
partition's open run and on two 'tool:' rows. Every other check of function, timing, power,
routing and layout passes at both levels. `signoff run --release` fails at both levels,
since it allows nothing open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks pass, the die-area goal open | part-signoff-6 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 26 checks pass; placement and macros open on 'tool:' rows, levels on the partition's open run, the die-area goal open | top-signoff-9 |
| Release bars | nothing open | **FAIL** at both levels (partition: goals; top: placement, macros, levels, goals) | part-release-1, top-release-1 |
| Setup at SS, 943 ps | >= 0 | partition +42.0 ps, top +44.8 ps, flat +40.6 ps | part-signoff-6, top-signoff-9, flat-10 |
| Hold at FF | >= 0 | partition +9.4 ps, top +8.4 ps, flat +8.5 ps | part-signoff-6, top-signoff-9, flat-10 |
| Partition port budgets | every port of every copy, both modes, SS/TT/FF | all within the rebudgeted set, least margin 2.3 ps | flat-10, `make check-port-budgets` |
| Splat throughput | >= 990 pixels per 1000 cycles | 1000 | bench `+test=workload` |
| RGB throughput | >= 990 pixels per 1000 cycles | 997.9 | bench `+test=workload` |
| Pixel accepted to cell updated | <= 10 cycles | 6 cycles (RTL assertion) | bench, all runs |
| Merge into the cell in flight | 1 cycle | 1 cycle (RTL assertion) | bench, all runs |
| Skew across the main domain | <= 100 ps | 45.9 ps at SS, 44.5 at TT, 43.8 at FF, over all 9,994 registers on `clk` | flat-10, `make check-skew` |
| Partition die area | at most 8,800 um2 | **13,056 um2** (open) | part-signoff-6 |
| Top die area | at most 40,000 um2 | **57,485 um2** (open) | top-signoff-9 |
| Partition starting utilization | 52% | **33.9%** of the notched core (open) | part-signoff-6, `make check-utilization` |
| Channels between partitions | <= 12 um | 11.664 (spine), 10.8 (east-west) | `make check-top` |
| SLVT share | <= 25% per level | 10.5% partition, 15.3% top | `make check-slvt` on part-signoff-6, top-signoff-9 |
| Static IR drop | 1.0% partition, 2.0% top | 0.49% partition; top 1.78% VDD, 1.85% VSS, fed as the integration notes require | part-signoff-6, top-signoff-9 |
| Routing layers | M1-M5 partition, M1-M7 top | met; sign-off's routing and deck checks pass at both levels | part-signoff-6, top-signoff-9 |
| Cells | planned 48,000 partition, 34,000 top (locked) | 7,639 partition, 21,093 top (synthesis) | part-signoff-6, top-signoff-9 |
| RTL coverage | 90% lines and branches | 100% lines, 99.4% branches (top); 100% and 100% (partition); in CI | top-signoff-9, part-signoff-6 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 85% (top), 96.7% and 90% (partition) | top-signoff-9, part-signoff-6 |
| Scan shift, every chain | pattern in and out | pass at both levels, cut chain caught | `make scan-shift-part`, `make scan-shift-top` |
| Four-state reset check | no control output unknown | pass on RTL and on routed netlists | `make reset-check`, `make reset-check-netlist` |
| Hand-off SDC | stands alone | every mode of both levels reads without a warning and times as the project's SDC | `make handoff` |

Closed:

* Specification, interface specification, design review and integration notes (doc/), the
  reference model and the generated testbench cases. The testbench passes all twelve runs at both
  levels, and CI runs it with coverage.
* The whole RTL at full size: four partitions of eight window macros each and the top with eight
  slice banks.
* Both levels from the checkout through synthesis, scan, clock tree, routing, ECO and GDS, with
  their whole sign-off runs, from a clean clone (`make signoff`: 22 passed, 1 failed, the open utilization item).
* The partition's one rebudget from flat timing (runs/rebudget.rst): every port of every copy now
  lies within the one constraint set in both modes at SS, TT and FF, with extracted parasitics on
  both levels.
* Flat timing, flat skew, the SLVT share of each level, the scan shift through every chain of the
  routed netlists, the four-state reset check, and the hand-off views of both levels with
  stand-alone SDC files (`make handoff`).

Open (signoff/pending lists each with its figure and cause):

* The outline. The partition fills 33.9% of its notched core against the specification's 52%
  starting utilization, and its die (13,056 um2) and the top's (57,485 um2) miss the limits' goals
  of 8,800 and 40,000 um2. Three outlines at 52% were taken through placement of both levels
  (runs/outline_trials.rst): the pocket, which must hold the eight banks and the top's compositor,
  slicer and divider beside them, is too small at any such outline. An independent reading of the
  trials found no outline under the goals that works.
* The top's placement and macro checks compare the partitions' bounding boxes, so cells and banks
  in the notches count as overlaps (134 and 11,735). These rows start with 'tool:', and the
  project's own polygon check (`scripts/check_overlap.py`, run by `make check-top` and
  `make top-signoff`) stands in and passes on all 115,392 instances. Tried again on the final
  layout: unchanged.
* The top's levels row is open while the partition's run is open.
* The IR feed (a connection of each net every 48 um with a 16 um pad on the M7 straps) is this
  project's assumption, stated as a requirement on the SoC's grid (integration notes, Power).
* Sign-off's DRC deck runs on a sample of windows (116 of 576 at the top, 36 of 144 in the
  partition); a second draw of the top's windows passed earlier, and the rest were not checked.

Weaknesses:

* The top is closed against the partitions' timing views, not against their budgets, so it can
  spend what a partition leaves free at a port. After the rebudget the record outputs of
  `u_part_nw` keep 6 ps of setup margin to their budget and the scan outputs of `u_part_sw` 2 ps of
  hold margin, less than the spread between the copies that the rebudget aimed for.
* The partition's router leaves 187 markers, all at the notch edges' pins, which it measures against
  the die's notch as if it were metal; sign-off's routing and deck checks pass.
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
| `make ci` | everything CI runs, with a pass and fail count at the end |
| `make cases` | regenerates the testbench cases from the reference model |
| `make part-place`, `make top-place` | each level through global placement |
| `make check-floorplan`, `make check-top` | the project's own floorplan, overlap and channel checks |
| `make part-early`, `make top-early` | early sign-off of constraints and taps |
| `make part-signoff`, `make top-signoff` | each level to GDS and its whole sign-off run |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-off runs, then the project's own checks and the hand-off, with a pass and fail count (release 1.0: 22 passed and 1 failed, the open utilization item) |
| `make handoff` | the hand-off of both levels in build/handoff: GDS, LEF, netlist, Liberty and SPEF per corner, and each mode's SDC standing alone, checked in a fresh session |
| `make top-eco` | the ECO for slow edges on the top's routed database |
| `make power-sources`, `make check-sources` | writes the IR check's feed points under the bumps, and checks them against the final layout |
| `make flat-timing`, `make check-port-budgets`, `make check-skew`, `make check-slvt`, `make check-utilization` | flat timing and the project's own target checks |
| `make outline-trials`, `make top-place-groute` | the two outline trials through placement and global routing, in build/trials |
| `make top-layout-picture` | the README's picture of the final top |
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
