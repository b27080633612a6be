#!/usr/bin/env python3
"""Checks a placed top level against the partitions' outlines, the union of their M1 obstructions."""

import argparse
import re
import sys

OUTLINE_LAYER = "M1"


def read_lef(path, masters):
    """Adds {name: [width, height, [outline boxes], class, [other obstructions]]} for each MACRO."""
    name = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = [0.0, 0.0, [], "", []]
        elif name is None:
            continue
        elif words[0] == "CLASS" and not in_obs:
            masters[name][3] = words[1]
        elif words[0] == "SIZE":
            masters[name][0] = float(words[1])
            masters[name][1] = float(words[3])
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "LAYER":
            layer = words[1]
        elif in_obs and words[0] == "RECT":
            masters[name][2 if layer == OUTLINE_LAYER else 4].append((layer, *(float(w) for w in words[1:5])))
        elif words[0] == "END":
            if in_obs and len(words) == 1:
                in_obs = False
            elif len(words) > 1 and words[1] == name:
                name = None
                in_obs = False


def read_def(path):
    """Returns the database units and [(name, master, x, y, orientation)]."""
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit("check_overlap: no COMPONENTS in " + path)
    placed = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        where = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not where:
            placed.append((words[1], words[2], None, None, None))
            continue
        placed.append((words[1], words[2], int(where.group(2)) / units, int(where.group(3)) / units,
                       where.group(4)))
    return units, placed


def transform(box, width, height, x, y, orientation):
    """A master box placed with its bounding box's lower left at (x, y)."""
    x0, y0, x1, y1 = box
    if orientation in ("N", "FS", "S", "FN"):
        if orientation in ("FN", "S"):
            x0, x1 = width - x1, width - x0
        if orientation in ("FS", "S"):
            y0, y1 = height - y1, height - y0
    else:
        sys.exit("check_overlap: orientation %s is not handled" % orientation)
    return (x + x0, y + y0, x + x1, y + y1)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def common_area(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def notch_faults(master, outline, others):
    """Obstructions on any layer that reach outside the block's outline."""
    faults = []
    boxes = [box[1:] for box in outline]
    for at, box in enumerate(boxes):
        if any(overlap(box, other) for other in boxes[at + 1:]):
            faults.append("%s: its %s outline boxes overlap, so the outline is not read" % (master, OUTLINE_LAYER))
            return faults
    for layer, *box in others:
        area = (box[2] - box[0]) * (box[3] - box[1])
        if area - sum(common_area(box, part) for part in boxes) > 1e-6:
            faults.append("%s: %s obstruction (%.3f %.3f) (%.3f %.3f) reaches outside its outline" % (master, layer, *box))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", default="dfu_part", help="master whose outline is a polygon")
    args = parser.parse_args()

    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    _, placed = read_def(args.def_file)

    failures = []
    if args.block in masters:
        failures += notch_faults(args.block, masters[args.block][2], masters[args.block][4])
    outlines = []
    boxes = []
    for name, master, x, y, orientation in placed:
        if master not in masters:
            failures.append("%s: master %s is in no LEF" % (name, master))
            continue
        if x is None:
            failures.append("%s: not placed" % name)
            continue
        width, height, outline, _, _ = masters[master]
        obstructions = [box[1:] for box in outline]
        bounds = transform((0, 0, width, height), width, height, x, y, orientation)
        if master == args.block:
            if not obstructions:
                failures.append("%s: %s has no %s obstructions to give its outline" % (name, master, OUTLINE_LAYER))
                continue
            shape = [transform(box, width, height, x, y, orientation) for box in obstructions]
            outlines.append((name, bounds, shape))
        boxes.append((name, master, bounds))
    if not outlines:
        failures.append("no instance of %s found" % args.block)

    in_notch = {}
    for name, master, box in boxes:
        for block, bounds, shape in outlines:
            if name == block:
                continue
            if any(overlap(box, part) for part in shape):
                failures.append("%s (%s) overlaps the outline of %s" % (name, master, block))
            elif overlap(box, bounds):
                kind = "macros" if masters[master][3] == "BLOCK" else "cells"
                in_notch.setdefault((block, kind), 0)
                in_notch[(block, kind)] += 1

    for block, bounds, shape in outlines:
        print("%s: bounding box (%.3f %.3f) (%.3f %.3f), outline of %d boxes, in its notch %d macros and %d cells"
              % (block, *bounds, len(shape), in_notch.get((block, "macros"), 0), in_notch.get((block, "cells"), 0)))
    for failure in failures[:50]:
        print("FAIL", failure)
    if len(failures) > 50:
        print("FAIL ... %d more" % (len(failures) - 50))
    print("%d instances checked against %d outlines: %s" % (len(boxes), len(outlines),
                                                             "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
