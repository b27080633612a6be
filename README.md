# Igualada-DFU

Igualada-DFU is the bilateral-grid defocus unit of a video ISP. It accumulates a splat stream of
RGB and depth pixels into a grid of 64 by 64 pixel cells and eight depth slices, blurs each slice
with its own radius, normalizes and composites the slices front to back, and slices the composited
grid trilinearly against a second depth stream to give an RGB output stream at one pixel a clock.
It is built in ASAP7 at 1.06 GHz as one top level (`dfu_top`) and four copies of one hardened
partition (`dfu_part`).

![Top level routed: the four partitions (pink), the pocket with the slice banks, and the top's wiring on M6 and M7](runs/top_route.png)

The routed top level (run top-route-5): the four partitions in their four orientations, the eight
slice banks in the pocket, and the top's own wiring, mostly on M6 and M7 across the pocket and
the channels.

## Targets and results

Figures come from commit 0f03e99 and the runs named in the table (run table: runs/runs.csv, sign-off
excerpts: runs/part_signoff_1.rst and runs/top_signoff_1.rst). The SRAMs have typical-only
models, derated by 10%, so every timing figure that runs through a macro is an estimate. The top's
sign-off figures are from the layout of top-route-5; the committed top flow has since moved one
pin off a partition edge, which re-places the top, and has not been signed off again.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | part-signoff-1 |
| Top sign-off | SIGNOFF PASS | FAIL: 25 checks pass; ir, gatesim and record open | top-signoff-1 |
| Setup at SS, 943 ps | >= 0 | partition +52.8 ps, top +38.7 ps, flat +39.6 ps | part-signoff-1, top-signoff-1, flat-5 |
| Hold at FF | >= 0 | partition +9.1 ps, top +10.0 ps, flat +9.2 ps | part-signoff-1, top-signoff-1, flat-5 |
| Splat throughput | >= 990 pixels per 1000 cycles | 1000 | bench `+test=workload` |
| RGB throughput | >= 990 pixels per 1000 cycles | 997.9 | bench `+test=workload` |
| Pixel accepted to cell updated | <= 10 cycles | 6 cycles (RTL assertion) | bench, all runs |
| Merge into the cell in flight | 1 cycle | 1 cycle (RTL assertion) | bench, all runs |
| Skew across the main domain | <= 100 ps | 41 ps (top flow, flat); 72.9 ps by `make check-skew` on the earlier layouts | top-route-5, flat-5 |
| Partition starting utilization | 52% | **34.0%** (open: the pocket sets the outline) | part-route-4 |
| Channels between partitions | <= 12 um | 11.664 (spine), 10.8 (east-west) | top-route-5 |
| SLVT share | <= 25% per level | 11.0% partition, 15.4% top | part-signoff-1, top-route-5 |
| Static IR drop | 1.0% partition, 2.0% top | 0.43% partition; **13.5%** top (open) | part-signoff-1, top-signoff-1 |
| Routing layers | M1-M5 partition, M1-M7 top | met; no router or deck markers at either level | part-signoff-1, top-signoff-1 |
| Cells | planned 48,000 partition, 34,000 top (locked) | 7,632 partition, 20,686 top (synthesis); 51,183 all levels | part-synth-2, top-signoff-1 |
| RTL coverage | 90% lines and branches | 100% lines, 99.4% branches | top-signoff-1 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 85% (top), 96.7% and 90% (partition) | top-signoff-1, part-signoff-1 |

## Status

Closed:

* Specification, interface specification and design review (doc/), the reference model and the
  generated testbench cases. The testbench passes all twelve runs at both levels.
* The whole RTL at full size: four partitions of eight window macros each and the top with eight
  slice banks. The RTL is not yet frozen.
* The partition from synthesis through scan, clock tree, routing and GDS to a whole sign-off run
  that passes (SIGNOFF PASS).
* The top through scan (five chains, four of them through the partitions), clock tree, routing and
  GDS, with flat timing across both levels passing in every mode and corner on the flows' layouts.

Open (signoff/pending lists each with its figure and cause):

* Top IR drop, 13.5% against 2.0%: the top's grid has no M5 straps over the partitions' boxes and
  feeds them from M7 at 10.8 um through M6; the grid needs a redesign.
* Top gate-level simulation: the partition's RTL assertions fire at time 0 from random and
  all-ones starts, before the reset has reached the partition, because the partition's reset input
  is a top register with no reset of its own. The netlists themselves pass at the partition level.
* The top's row in runs/signoff.csv, recorded once the rest passes.
* The partition's 52% starting utilization (specification, Partition sizes).
* The stock placement commands and sign-off's placement and macro checks compare the partitions'
  bounding boxes, so cells and banks in the notches count as overlaps there. These rows start with
  'tool:', and the project's own polygon overlap check (`scripts/check_overlap.py`, run by
  `make check-top` and `make top-signoff`) stands in.
* The scan shift simulation at both levels (`make scan-shift-part`, `make scan-shift-top`) has not
  yet been run on the stitched, routed netlists; the hand-off views and the partition's rebudget
  note from flat timing are not written; the two `cell_*` and `pix_*` budgets are overrun port by
  port though the sum holds (runs/flat_timing.rst).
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
| `make flat-timing`, `make check-skew`, `make check-slvt`, `make check-utilization` | flat timing and the project's own target checks |
| `make reset-check`, `make scan-shift-part`, `make scan-shift-top` | four-state reset check and scan shift simulations |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, verification plan, budgets |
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
