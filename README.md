# Igualada-DFU

Igualada-DFU is the bilateral-grid defocus unit of a video ISP. It accumulates a splat stream of
RGB and depth pixels into a grid of 64 by 64 pixel cells and eight depth slices, blurs each slice
with its own radius, normalizes and composites the slices front to back, and slices the composited
grid trilinearly against a second depth stream to give an RGB output stream at one pixel a clock.
It is built in ASAP7 at 1.06 GHz as one top level (`dfu_top`) and four copies of one hardened
partition (`dfu_part`).

![Top level placed: the four partitions (pink) around the pocket with the eight slice banks (green)](runs/top_place.png)

The top level after global placement (run top-place-2): the four partitions in their four
orientations, the eight slice banks in the pocket, and the top's logic in the spine, the east-west
channel and the pocket.

## Targets and results

Figures are from commit 2ab8308 and the runs named in the table (run table: runs/runs.csv). Nothing
has been routed yet, so every timing figure is from placement with ideal clocks, and the SRAM
figures rest on typical-only macro models, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, partition | 943 ps, WNS >= 0 at sign-off | WNS 0, worst slack +21.4 ps (placed) | part-place-3 |
| Main clock at SS, top | 943 ps | WNS 0, worst slack +43.5 ps (placed) | top-place-2 |
| Hold at FF | >= 0 | not measured (no clock tree yet) | |
| Splat throughput | >= 990 pixels per 1000 cycles | 1000 | bench, `+test=workload` |
| RGB throughput | >= 990 pixels per 1000 cycles | 997.9 | bench, `+test=workload` |
| Pixel accepted to cell updated | <= 10 cycles | 6 cycles (RTL assertion) | bench, all runs |
| Merge into the cell in flight | 1 cycle | 1 cycle (RTL assertion) | bench, all runs |
| Partition starting utilization | 52% | 33.7% (open: the pocket sets the outline) | part-place-3 |
| Channels between partitions | <= 12 um | 11.772 (spine), 11.880 (east-west) | top-place-2, `make check-top` |
| SLVT share | <= 25% per level | 12.0% partition, 16.2% top (placed) | part-place-3, top-place-2 |
| Skew across the main domain | <= 100 ps | not measured (no clock tree yet) | |
| Static IR drop | 1.0% partition, 2.0% top | not measured | |
| Routing layers | M1-M5 partition, M1-M7 top | set in the flow; not routed yet | |
| Cells | partition 48,000 and top 34,000 planned (locked) | 7,632 partition, 20,750 top (synthesis) | part-synth-2, top-synth-1 |
| RTL coverage | 90% lines and branches | passed at both levels | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 caught | passed at both levels, with survivors listed in the verification plan | sign-off mutants |

## Status

Closed:

* Specification, interface specification and design review (doc/), with the reference model and
  the generated testbench cases.
* The whole RTL at full size: four partitions of 8 window macros each and the top with 8 slice
  banks. The testbench passes all its runs at both levels of sign-off (lock, design, bench,
  coverage, mutants).
* Constraints for both modes at both levels, synthesis, and both levels placed on the designed
  floorplan at 943 ps, with the early sign-off (constraints and taps) passing at both levels and the
  partition's placed netlist proved equal to its RTL.

Open (signoff/pending lists the items that the sign-off command judges):

* Scan chain stitching, clock trees, routing, GDS, the hand-off views and the full sign-off runs
  of both levels; flat timing across the hierarchy.
* The partition's 52% starting utilization: the partition is about a third full, because its
  outline is set by the pocket that must hold the banks and the top's logic (specification,
  Partition sizes).
* The stock placement commands and sign-off's placement and macro checks compare the partitions'
  bounding boxes, so cells and banks in the notches count as overlaps there. The project's own
  polygon overlap check stands in (`make check-top`).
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
