#!/usr/bin/env python3

import argparse
import re
import sys


def read_lefs(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0:1] == ["CLASS"]:
                    classes[macro] = " ".join(words[1:])
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words == ["END", macro]:
                    macro = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    rows = [(int(x) / units, int(y) / units)
            for x, y in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M) if section else []
    return points, rows, components


def area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def inset(points, margin_x, margin_y):
    # Every corner of a rectilinear outline moves inwards along both of its
    # edges' normals.
    clockwise = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])) < 0
    moved = []
    for index, (x, y) in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % len(points)]
        shift_x = shift_y = 0.0
        for (x0, y0), (x1, y1) in ((before, (x, y)), ((x, y), after)):
            normal_x, normal_y = -(y1 - y0), x1 - x0
            if clockwise:
                normal_x, normal_y = -normal_x, -normal_y
            shift_x += (normal_x > 0) - (normal_x < 0)
            shift_y += (normal_y > 0) - (normal_y < 0)
        moved.append((x + shift_x * margin_x, y + shift_y * margin_y))
    return moved


def main():
    parser = argparse.ArgumentParser(description="Utilization of a layout over its core polygon: standard cells, taps "
                                     "and macros, without fill and decap, over the die outline less the core margin.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--min-pct", type=float, required=True, help="least utilization, in percent")
    args = parser.parse_args()

    sizes, classes = read_lefs(args.lef)
    die, rows, components = read_def(args.def_file)
    if not rows or not components:
        print(f"FAIL utilization: no rows or no components in {args.def_file}")
        return 1
    edges = zip(die, die[1:] + die[:1])
    if not all(x0 == x1 or y0 == y1 for (x0, y0), (x1, y1) in edges):
        print(f"FAIL utilization: the die outline of {args.def_file} is not rectilinear")
        return 1
    # The core margin is where the rows begin.
    margin_x = min(x for x, _ in rows) - min(x for x, _ in die)
    margin_y = min(y for _, y in rows) - min(y for _, y in die)
    core = area(inset(die, margin_x, margin_y))

    unknown = sorted({master for master in components if master not in sizes})
    if unknown:
        print(f"FAIL utilization: no LEF size for {', '.join(unknown[:5])}")
        return 1
    used = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for master in components:
        kind = classes.get(master, "")
        if kind == "CORE SPACER":
            continue
        if kind.startswith("BLOCK"):
            used["macros"] += sizes[master]
        elif kind == "CORE WELLTAP":
            used["taps"] += sizes[master]
        else:
            used["cells"] += sizes[master]
    share = 100.0 * sum(used.values()) / core
    print(f"core polygon {core:.1f} um2 (die {area(die):.1f} um2, margins {margin_x:g} and {margin_y:g} um)")
    print(f"cells {used['cells']:.1f} um2, taps {used['taps']:.1f} um2, macros {used['macros']:.1f} um2")
    ok = share >= args.min_pct
    print(f"{'PASS' if ok else 'FAIL'} utilization {share:.1f}% of the core polygon, "
          f"the specification's starting utilization is {args.min_pct:g}% ({args.def_file})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
