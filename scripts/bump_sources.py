#!/usr/bin/env python3
"""Feed points of the top's supply nets under the package bumps, for sign-off's IR check."""

import argparse
import re
import sys

STRIPE = re.compile(r"add_pdn_stripe -grid core -layer (\S+) -width (\S+) -spacing (\S+) -pitch (\S+) -offset (\S+)")


def strap_centres(pdn_file, layer, die):
    """Centres of the VDD and VSS straps on the layer, as pdngen lays them from the core's left edge.

    The offset is the centre of the first strap, which is VSS, and each VDD strap stands one width
    and one spacing to its right.
    """
    for line in open(pdn_file):
        match = STRIPE.search(line)
        if match and match.group(1) == layer:
            width, spacing, pitch, offset = (float(value) for value in match.groups()[1:])
            break
    else:
        sys.exit(f"{pdn_file}: no core stripe on {layer}")
    centres = {"VDD": [], "VSS": []}
    centre = offset
    while centre + width + spacing + width / 2 <= die:
        centres["VSS"].append(round(centre, 4))
        centres["VDD"].append(round(centre + width + spacing, 4))
        centre += pitch
    return centres, width


def feed_points(centres, die, bump_pitch, origin, pad, rows):
    """Points on every strap of a net under each of its pads, a row of them at each offset along the strap."""
    points = {}
    for net, first in (("VDD", origin), ("VSS", origin + bump_pitch / 2)):
        points[net] = []
        x = first
        while x + pad / 2 <= die:
            y = first
            while y + pad / 2 <= die:
                for centre in centres[net]:
                    if abs(centre - x) <= pad / 2:
                        points[net].extend((centre, round(y + row, 4)) for row in rows)
                y += bump_pitch
            x += bump_pitch
    return points


def pin_boxes(def_file, layer):
    """M7 pin shapes of each supply net in a DEF, in microns."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    boxes = {"VDD": [], "VSS": []}
    for block in re.split(r"\n\s*- ", pins)[1:]:
        net = re.search(r"\+ NET (\S+)", block)
        if not net or net.group(1) not in boxes:
            continue
        for port in re.split(r"\+ PORT", block)[1:]:
            placed = re.search(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not placed:
                sys.exit(f"{def_file}: a port of {net.group(1)} has no placement")
            origin_x, origin_y = int(placed.group(1)), int(placed.group(2))
            if placed.group(3) != "N":
                sys.exit(f"{def_file}: a port of {net.group(1)} is placed {placed.group(3)}")
            for shape in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if shape.group(1) != layer:
                    continue
                x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
                boxes[net.group(1)].append(((origin_x + x0) / units, (origin_y + y0) / units,
                                            (origin_x + x1) / units, (origin_y + y1) / units))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdn", required=True, help="the top's grid script")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--die", type=float, required=True, help="die side in um")
    parser.add_argument("--bump-pitch", type=float, required=True, help="pitch of each net's bumps in um")
    parser.add_argument("--origin", type=float, required=True, help="first VDD bump from the die corner in um")
    parser.add_argument("--pad", type=float, required=True, help="side of a bump's landing pad in um")
    parser.add_argument("--rows", type=float, nargs="+", required=True, help="offsets of the rows of points from a pad's centre")
    parser.add_argument("--output", help="TOML file to write")
    parser.add_argument("--check", help="DEF whose supply pins must hold every point")
    args = parser.parse_args()

    centres, width = strap_centres(args.pdn, args.layer, args.die)
    points = feed_points(centres, args.die, args.bump_pitch, args.origin, args.pad, args.rows)

    if args.check:
        boxes = pin_boxes(args.check, args.layer)
        missing = 0
        for net, net_points in points.items():
            if not boxes[net]:
                print(f"{net}: no {args.layer} pin shapes in {args.check}")
                missing += 1
                continue
            for x, y in net_points:
                inside = any(x0 <= x - width / 2 + 1e-6 and x + width / 2 <= x1 + 1e-6 and y0 <= y <= y1
                             for x0, y0, x1, y1 in boxes[net])
                if not inside:
                    missing += 1
                    if missing <= 10:
                        print(f"{net}: feed point ({x}, {y}) lies on no {args.layer} pin of the net")
        total = sum(len(net_points) for net_points in points.values())
        print(f"{total} feed points, {missing} off their net's {args.layer} straps")
        return 1 if missing else 0

    lines = [
        "# Generated by scripts/bump_sources.py (make power-sources) from the M7 straps of",
        "# flow/top/pdn.tcl: a bump of each net every "
        f"{args.bump_pitch:g} um, the VSS array offset by half a pitch,",
        f"# each landing on every strap of its net under a {args.pad:g} um pad. Do not edit.",
        "[power]",
    ]
    for net, net_points in points.items():
        entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in net_points)
        lines.append(f"sources.{net} = [{entries}]")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.output}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
