#!/usr/bin/env python3

import argparse
import re

from defparse import Def, slabs


def subtract(box, hole):
    """Parts of box outside hole, as up to four boxes."""
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [box]
    parts = []
    if hy0 > y0:
        parts.append((x0, y0, x1, hy0))
    if hy1 < y1:
        parts.append((x0, hy1, x1, y1))
    middle_y0, middle_y1 = max(y0, hy0), min(y1, hy1)
    if hx0 > x0:
        parts.append((x0, middle_y0, hx0, middle_y1))
    if hx1 < x1:
        parts.append((hx1, middle_y0, x1, middle_y1))
    return parts


def main():
    parser = argparse.ArgumentParser(description="Fits the obstructions of a block's LEF abstract to the block as it is used.")
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--drop-layer", action="append", default=[])
    parser.add_argument("--pin-clearance", type=float, default=0.096)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The layout tool obstructs the whole box on every layer, the notch
    # included, where the top places its own cells. Its wires also reach the
    # pins from outside and cross the block above its top layer.
    layout = Def(args.def_file)
    left = min(x for x, _ in layout.die)
    bottom = min(y for _, y in layout.die)
    die_boxes = [(x0 - left, y0 - bottom, x1 - left, y1 - bottom) for x0, y0, x1, y1 in slabs(layout.die)]

    text = open(args.lef).read()
    obs = re.search(r"\n(\s*)OBS\s*\n(.*?)\n\s*END\s*\n", text, re.S)
    if not obs:
        raise SystemExit("trim_abstract: no OBS in the abstract")

    layers = {}
    order = []
    layer = None
    for line in obs.group(2).split("\n"):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            if layer not in layers:
                layers[layer] = []
                order.append(layer)
        elif words[0] == "RECT":
            layers[layer].append(tuple(float(w) for w in words[1:5]))
        else:
            raise SystemExit(f"trim_abstract: cannot read '{line.strip()}' in OBS")

    holes = {}
    pins = re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    for pin in pins:
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        for port_layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", pin.group(2)):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                x0, y0, x1, y1 = (float(v) for v in rect)
                c = args.pin_clearance
                holes.setdefault(port_layer, []).append((x0 - c, y0 - c, x1 + c, y1 + c))

    lines = []
    for layer in order:
        if layer in args.drop_layer:
            continue
        boxes = []
        for x0, y0, x1, y1 in layers[layer]:
            for bx0, by0, bx1, by1 in die_boxes:
                clipped = (max(x0, bx0), max(y0, by0), min(x1, bx1), min(y1, by1))
                if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                    boxes.append(clipped)
        for hole in holes.get(layer, []):
            boxes = [part for box in boxes for part in subtract(box, hole)]
        if not boxes:
            continue
        lines.append(f"    LAYER {layer} ;")
        lines.extend(f"      RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;" for x0, y0, x1, y1 in boxes)

    # The top places mirrored copies (MX, MY and R180).
    if not re.search(r"^\s*SYMMETRY\b", text, re.M):
        text = re.sub(r"^(\s*)(CLASS BLOCK\s*;)", r"\1\2\n\1SYMMETRY X Y ;", text, count=1, flags=re.M)
        obs = re.search(r"\n(\s*)OBS\s*\n(.*?)\n\s*END\s*\n", text, re.S)

    new_obs = f"\n{obs.group(1)}OBS\n" + "\n".join(lines) + f"\n{obs.group(1)}END\n"
    with open(args.output, "w") as out:
        out.write(text[:obs.start()] + new_obs + text[obs.end():])
    print(f"trim_abstract: {sum(len(v) for v in layers.values())} obstructions read, "
          f"{len(lines) - sum(1 for l in lines if 'LAYER' in l)} written, {len(holes)} pin layers cut")


if __name__ == "__main__":
    main()
