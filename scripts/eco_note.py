#!/usr/bin/env python3
"""Change note of a metal change, for the hand-off.

    eco_note.py --title TEXT --changes LIST --nets NETS.txt --layers LAYERS.txt \
        --map SPARE_MAP.tsv --timing FINAL.log -o NOTE.txt

Gathers the change list, the changed nets, the layers (masks) with their
added and removed shapes, the spares used and the changed nets' slacks from
the flow's extraction. A missing input or an unread section stops it.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in ("title", "changes", "nets", "layers", "map", "timing"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layers = open(args.layers).read()
    summary = re.search(r"layers changed \((\d+)\): (.*)", layers)
    if not summary:
        sys.exit("eco_note: no layer summary in " + args.layers)
    table = [line for line in layers.splitlines() if re.match(r"^(M|V)\d", line)]
    nets = [line.split("\t") for line in open(args.nets) if line.strip()]
    used = [line.split("\t") for line in open(args.map)
            if not line.startswith(("#", "kind")) and line.rstrip("\n").endswith("\tused")]
    paths = [line.strip() for line in open(args.timing) if line.startswith("eco path:")]
    if not paths or not used or not nets:
        sys.exit("eco_note: no path, used spare or net found")
    changes = [line.rstrip() for line in open(args.changes) if line.strip() and not line.startswith("#")]

    out = [args.title, "=" * len(args.title), ""]
    out += [f"Masks changed ({summary.group(1)}): {summary.group(2)}. Every other layer and the base layers",
            "are as made.", "", "Layer  added  removed"]
    out += ["  " + line for line in table]
    out += ["", f"Nets changed ({len(nets)}; keep = wire kept and a branch added, route = routed again):"]
    out += [f"  {name:18s} {mode:6s} {pins.strip()} pins" for name, mode, pins in nets]
    out += ["", f"Cells taken into use ({len(used)}; none added, removed, moved or resized):"]
    out += [f"  {row[2]:48s} {row[3]:24s} at {row[4]}, {row[5]}" for row in used]
    out += ["", "Pin changes (net, instance, pin; - leaves the pin open):"]
    out += ["  " + " ".join(line.split()) for line in changes]
    out += ["", "Worst setup (slow corner) and hold (fast corner) through each changed net, ps, on the",
            "flow's extraction:"]
    out += ["  " + line[len("eco path:"):].strip() for line in paths]
    open(args.output, "w").write("\n".join(out) + "\n")
    print(f"eco_note: {args.output}, {len(nets)} nets, {len(used)} cells, {summary.group(1)} layers")


if __name__ == "__main__":
    main()
