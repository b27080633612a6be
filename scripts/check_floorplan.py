#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

from defparse import Def, polygon_area, slabs

NOTCH_SHARE = 0.4
# Rows (0.27 um) and M4 tracks (0.048 um) meet at this pitch, which the
# macro row keeps to below the core top.
ROW_TRACK_GRID = 2.16


class Report:
    def __init__(self):
        self.failed = 0

    def __call__(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name} {detail}".rstrip())
        if not ok:
            self.failed += 1

    def note(self, name, detail):
        print(f"NOTE {name} {detail}")


def read_lefs(paths):
    sizes, classes, layers = {}, {}, []
    for path in paths:
        macro = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                    layers.append(layer)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, classes, layers


def footprint(component, size):
    width, height = size
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin


def box_inside(polygon, box):
    x0, y0, x1, y1 = box
    area = (x1 - x0) * (y1 - y0)
    covered = 0.0
    for sx0, sy0, sx1, sy1 in slabs(polygon):
        w = min(x1, sx1) - max(x0, sx0)
        h = min(y1, sy1) - max(y0, sy0)
        if w > 0 and h > 0:
            covered += w * h
    return covered >= area - 1e-6


def main():
    parser = argparse.ArgumentParser(description="Checks the floorplan of the partition in a placed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--macro-count", type=int, default=8)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--channel", type=float, default=5.0)
    parser.add_argument("--max-utilization", type=float, default=70.0, help="percent of the core polygon")
    parser.add_argument("--notch-pins", default="pix_*,cell_*,clk")
    parser.add_argument("--top-layer", default="M5")
    parser.add_argument("--scan-chains", type=int, default=4)
    parser.add_argument("--sync", action="append", default=["u_ingress.reset_stage"],
                        help="register of synchronizer stages; each stage but the last must be followed by the next")
    args = parser.parse_args()

    report = Report()
    sizes, classes, layers = read_lefs(args.lef)
    layout = Def(args.def_file)
    die = layout.die

    # OUTLINE
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    left, right, bottom, top = xs[0], xs[-1], ys[0], ys[-1]
    width, height = right - left, top - bottom
    corners = set(die)
    notch_x = notch_y = None
    if len(die) == 6 and (left, bottom) not in corners and (right, bottom) in corners \
            and (right, top) in corners and (left, top) in corners:
        notch_x = next(x for x, y in die if y == bottom and x != right)
        notch_y = next(y for x, y in die if x == left and y != top)
    ok = notch_x is not None and abs((notch_x - left) / width - NOTCH_SHARE) < 0.01 \
        and abs((notch_y - bottom) / height - NOTCH_SHARE) < 0.01
    report("outline", ok, f"{width:.3f} x {height:.3f} um, notch "
           f"{'none' if notch_x is None else f'{notch_x - left:.3f} x {notch_y - bottom:.3f} um at the lower left'}")
    if notch_x is None:
        return finish(report)

    margin = min(row["y"] for row in layout.rows) - bottom if layout.rows else 0.0
    core = [(x + (margin if x == left or x == notch_x else -margin), y + (margin if y == bottom or y == notch_y else -margin))
            for x, y in die]

    # CELLS AND MACROS
    unknown = sorted({c["master"] for c in layout.components.values() if c["master"] not in sizes})
    report("masters", not unknown, ", ".join(unknown[:5]))
    if unknown:
        return finish(report)
    macros = {n: c for n, c in layout.components.items() if classes.get(c["master"], "").startswith("BLOCK")}
    cells = {n: c for n, c in layout.components.items() if n not in macros}
    unplaced = [n for n, c in layout.components.items() if c["x"] is None]
    report("placed", not unplaced, f"{len(unplaced)} unplaced, e.g. {unplaced[0]}" if unplaced else f"{len(cells)} cells")

    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values())
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    core_area = polygon_area(core)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report("utilization", utilization <= args.max_utilization,
           f"{utilization:.1f}% of the core polygon ({core_area:.0f} um2): cells {cell_area:.0f} um2, "
           f"macros {macro_area:.0f} um2; die polygon {polygon_area(die):.0f} um2")

    # MACROS
    windows = {n: c for n, c in macros.items() if c["master"] == args.macro}
    report("macro_count", len(windows) == args.macro_count and len(windows) == len(macros),
           f"{len(windows)} of {args.macro}, {len(macros)} blocks in all")
    boxes = {n: footprint(c, sizes[c["master"]]) for n, c in macros.items() if c["x"] is not None}
    wrong = [f"{n} {c['orient']}" for n, c in windows.items() if c["orient"] not in ("R0", "MY")]
    report("macro_orientation", not wrong, "; ".join(wrong) if wrong else "R0 and MY only")
    outside = [n for n, b in boxes.items() if not box_inside(core, b)]
    report("macro_inside_core", not outside, ", ".join(outside))
    row = sorted(boxes.items(), key=lambda item: item[1][0])
    tops = {round(b[3], 3) for _, b in row}
    flush = len(tops) == 1 and top - margin - max(tops) < ROW_TRACK_GRID
    report("macro_row", flush, f"top edges at {sorted(tops)}, core top {top - margin:.3f}")
    pairs_ok = len(row) % 2 == 0
    channels = []
    for (left_name, left_box), (right_name, right_box) in zip(row[0::2], row[1::2]):
        gap = right_box[0] - left_box[2]
        facing = macros[left_name]["orient"] == "MY" and macros[right_name]["orient"] == "R0"
        if not facing or abs(gap - args.channel) > 0.01:
            pairs_ok = False
        channels.append((left_box[2], min(left_box[1], right_box[1]), right_box[0], top))
    report("macro_pairs", pairs_ok, f"{len(channels)} pairs, MY then R0 across {args.channel} um channels")
    crowded = [(a, b) for i, (a, ba) in enumerate(row) for b, bb in row[i + 1:] if overlaps(ba, bb)]
    report("macro_overlap", not crowded, "; ".join(f"{a} {b}" for a, b in crowded))

    # KEEP-OUTS
    halos = [grow(b, args.halo - 0.001) for b in boxes.values()]
    in_halo, in_channel, off_core = [], [], []
    for name, c in cells.items():
        if c["x"] is None:
            continue
        box = footprint(c, sizes[c["master"]])
        if any(overlaps(box, h) for h in halos):
            in_halo.append(name)
        if any(overlaps(box, ch) for ch in channels):
            in_channel.append(name)
        if not box_inside(core, box):
            off_core.append(name)
    report("keepout_halo", not in_halo, f"{len(in_halo)} cells within {args.halo} um of a macro" +
           (f", e.g. {in_halo[0]}" if in_halo else ""))
    report("keepout_channel", not in_channel, f"{len(in_channel)} cells in the pair channels")
    report("keepout_notch", not off_core, f"{len(off_core)} cells outside the core polygon" +
           (f", e.g. {off_core[0]}" if off_core else ""))

    # PINS
    notch_patterns = args.notch_pins.split(",")
    edges = {
        "spine": lambda s: abs(s[1] - left) < 1e-3 and s[2] >= notch_y,
        "notch": lambda s: (abs(s[1] - notch_x) < 1e-3 and s[4] <= notch_y) or
                           (abs(s[2] - notch_y) < 1e-3 and s[3] <= notch_x),
    }
    misplaced = []
    layer_index = {name: i for i, name in enumerate(layers)}
    top_index = layer_index.get(args.top_layer, len(layers))
    high_pins = []
    signal_pins = {n: p for n, p in layout.pins.items() if p["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        want = "notch" if any(fnmatch.fnmatchcase(name, p) for p in notch_patterns) else "spine"
        if not pin["shapes"] or not any(edges[want](shape) for shape in pin["shapes"]):
            misplaced.append(f"{name} (wants the {want} edge)")
        if any(layer_index.get(s[0], 0) > top_index for s in pin["shapes"]):
            high_pins.append(name)
    report("pin_sides", not misplaced, f"{len(signal_pins)} pins" + (f"; {len(misplaced)} off their edge: "
           + ", ".join(misplaced[:5]) if misplaced else ", on the spine and notch edges only"))

    # ROUTING LAYERS
    used = set(layout.special_layers)
    for net in layout.nets.values():
        used |= net["layers"]
    high = sorted(l for l in used if layer_index.get(l, 0) > top_index)
    report("routing_layers", not high and not high_pins,
           f"wires on {', '.join(sorted(used)) or 'no layer'}" + (f"; above {args.top_layer}: {high} {high_pins[:3]}"
                                                                   if high or high_pins else ""))

    # SCAN CHAINS
    pins_of = {}
    for net_name, net in layout.nets.items():
        for inst, pin in net["connections"]:
            pins_of[(inst, pin)] = net_name
    flops = [n for n, c in cells.items() if c["master"].startswith("SDFH")]
    plain = [n for n, c in cells.items() if c["master"].startswith("DFF")]
    report("scan_flops", not plain and flops, f"{len(flops)} scan flops, {len(plain)} plain flops")
    tracer = Tracer(layout)
    enables = {pins_of.get((f, "SE")) for f in flops}
    roots = {tracer.source(net) for net in enables}
    report("scan_enable", roots == {("scan_en", False)},
           f"SE of every scan flop from scan_en, over {len(enables)} nets" if roots == {("scan_en", False)}
           else f"SE fed from {sorted(roots, key=str)[:3]}")
    inputs = {f: tracer.source(pins_of.get((f, "SI")))[0] for f in flops}
    loops = [f for f in flops if inputs[f] == tracer.source(pins_of.get((f, "QN")))[0]]
    if len(loops) == len(flops):
        report.note("scan_chains", "not stitched yet: every SI takes its own flop's QN")
    else:
        check_chains(report, layout, flops, pins_of, tracer, args)

    return finish(report)


class Tracer:
    """Follows a net back through buffers and inverters to the net that feeds them."""

    def __init__(self, layout):
        self.layout = layout
        self.driver, self.input = {}, {}
        for name, net in layout.nets.items():
            for inst, pin in net["connections"]:
                if pin == "Y":
                    self.driver[name] = inst
                elif pin == "A":
                    self.input[inst] = name

    def source(self, net):
        inverted = False
        for _ in range(256):
            component = self.layout.components.get(self.driver.get(net))
            if not component or not component["master"].startswith(("BUF", "HB", "INV")):
                return net, inverted
            inverted ^= component["master"].startswith("INV")
            net = self.input.get(self.driver[net])
        return net, inverted


def check_chains(report, layout, flops, pins_of, tracer, args):
    by_input = {}
    for flop in flops:
        by_input.setdefault(tracer.source(pins_of.get((flop, "SI")))[0], []).append(flop)
    chains = []
    covered = set()
    problems = []
    for index in range(8):
        port = f"scan_in[{index}]"
        if port not in layout.pins:
            break
        net = layout.pins[port]["net"]
        chain = []
        while net in by_input:
            following = [f for f in by_input[net] if f not in covered]
            if len(following) != 1:
                problems.append(f"{port}: {len(following)} flops on net {net}")
                break
            flop = following[0]
            covered.add(flop)
            chain.append(flop)
            net = tracer.source(pins_of.get((flop, "QN")))[0]
        out_port = f"scan_out[{index}]"
        if out_port not in layout.pins or tracer.source(layout.pins[out_port]["net"])[0] != net:
            problems.append(f"chain {index} does not end at {out_port}")
        chains.append(chain)
    lengths = [len(chain) for chain in chains]
    left = [f for f in flops if f not in covered]
    ok = not problems and not left and len(chains) == args.scan_chains and \
        max(lengths) - min(lengths) <= max(2, max(lengths) // 10)
    report("scan_chains", ok, f"{len(chains)} chains of {lengths} flops, from scan_in to scan_out; "
           f"{len(left)} flops on no chain" + (f"; {problems[0]}" if problems else ""))

    # A synchronizer stage feeds only the next one, on the chain too.
    following = {}
    for chain in chains:
        for flop, after in zip(chain, chain[1:] + [None]):
            following[flop] = after
    for register in args.sync:
        stages = {}
        for flop in flops:
            match = re.match(re.escape(register) + r"\[(\d+)\]", flop)
            if match:
                stages[int(match.group(1))] = flop
        wrong = [f"{stages[k]} is followed by {following.get(stages[k])}" for k in sorted(stages)[:-1]
                 if following.get(stages[k]) != stages.get(k + 1)]
        report("scan_synchronizer", len(stages) > 1 and not wrong,
               f"{register}: {len(stages)} stages" + (f"; {wrong[0]}" if wrong else ", each followed by the next"))


def finish(report):
    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
