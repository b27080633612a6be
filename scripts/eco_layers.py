#!/usr/bin/env python3
"""Shapes that a metal change adds and removes, a layer at a time.

    eco_layers.py START.def FINAL.def --lef TECH.lef [--vias-from DEF]

Compares the regular wire of every net of two DEFs, element by element (a
segment, a via or a patch), and counts the elements added and removed on
each layer. A via counts on its cut layer and on both metal layers, as a
mask change does. Nets that only one DEF has count whole. The last line
names the layers with a change: the masks that the change needs.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict


def nets_section(text):
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    return text[start.end():end.start()]


def via_layers(texts):
    """Via name -> its layers, from LEF VIA and DEF VIAS definitions."""
    vias = {}
    for text in texts:
        for match in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+\w+)?\s*$(.*?)^\s*END\s+\1", text, re.M | re.S):
            vias[match.group(1)] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)))
        section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
        if section:
            for match in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
                layers = re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", match.group(2))
                cut = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
                if cut:
                    layers += list(cut.groups())
                vias[match.group(1)] = sorted(set(layers))
    return vias


def elements(text):
    """Net -> set of (layer or via name, normalized element text)."""
    found = defaultdict(set)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        wire = re.search(r"\+\s+(?:ROUTED|FIXED|COVER)\s+(.*)", body, re.S)
        if not wire:
            continue
        for path in re.split(r"\bNEW\b", wire.group(1)):
            tokens = re.findall(r"\([^)]*\)|[^\s()]+", path)
            if not tokens:
                continue
            layer = tokens[0]
            last = None
            points = []
            after_rect = False
            for token in tokens[1:]:
                if token.startswith("(") and after_rect:
                    after_rect = False
                    continue
                if token.startswith("("):
                    values = token.strip("()").split()
                    x = last[0] if values[0] == "*" else values[0]
                    y = last[1] if values[1] == "*" else values[1]
                    last = (x, y)
                    points.append(last)
                elif token in ("RECT",):
                    after_rect = True
                elif token in ("TAPER",):
                    continue
                else:
                    found[name].add(("via", token, last))
            if len(points) >= 2:
                for a, b in zip(points, points[1:]):
                    found[name].add(("wire", layer, tuple(sorted((a, b)))))
            rect = re.search(r"RECT\s*(\([^)]*\))", path)
            if rect:
                found[name].add(("rect", layer, points[0] if points else None, rect.group(1)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--windows", help="file for the 10 um squares that hold a changed shape, x y a line")
    args = parser.parse_args()
    start_text = open(args.start).read()
    final_text = open(args.final).read()
    vias = via_layers([open(path).read() for path in args.lef] + [start_text, final_text])
    before = elements(nets_section(start_text))
    after = elements(nets_section(final_text))
    added, removed = Counter(), Counter()
    nets = set()
    squares = set()
    unknown = set()
    for name in set(before) | set(after):
        old, new = before.get(name, set()), after.get(name, set())
        if old == new:
            continue
        nets.add(name)
        for counter, items in ((added, new - old), (removed, old - new)):
            for item in items:
                points = [item[2]] if item[0] in ("via", "rect") else list(item[2])
                for point in points:
                    if point and all(str(v).lstrip("-").isdigit() for v in point):
                        squares.add((int(point[0]) // 10000, int(point[1]) // 10000))
                if item[0] == "via":
                    layers = vias.get(item[1])
                    if not layers:
                        unknown.add(item[1])
                        continue
                    for layer in layers:
                        counter[layer] += 1
                else:
                    counter[item[1]] += 1
    if unknown:
        print(f"eco_layers: FAIL vias of unknown layers: {' '.join(sorted(unknown))}")
        return 1
    order = sorted(set(added) | set(removed), key=lambda l: (int(re.sub(r"\D", "", l) or 0), l[0] != "M"))
    print(f"{'layer':6s} {'added':>6s} {'removed':>8s}")
    for layer in order:
        print(f"{layer:6s} {added[layer]:6d} {removed[layer]:8d}")
    if args.windows:
        with open(args.windows, "w") as out:
            for x, y in sorted(squares):
                out.write(f"{x} {y}\n")
    print(f"eco_layers: {len(nets)} nets changed, in {len(squares)} squares of 10 um; "
          f"layers changed ({len(order)}): {' '.join(order)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
