#!/usr/bin/env python3
"""Checks that the top's pins stand on their planned edge, within the spine."""

import argparse
import re
import sys

SOUTH = re.compile(r"^(m_rgb_|scan_out)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="abstract of the partition, for its width")
    args = parser.parse_args()

    size = re.search(r"MACRO\s+dfu_part\b.*?SIZE\s+([\d.]+)\s+BY", open(args.lef).read(), re.S)
    part_width = float(size.group(1))
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text).groups()]
    spine = (die[0] + part_width, die[2] - part_width)
    section = re.search(r"\nPINS\s+\d+\s*;(.*?)\nEND PINS", text, re.S).group(1)

    failures = []
    counts = {"north": 0, "south": 0}
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        name = name.group(1).replace("\\", "")
        where = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*N\b", entry)
        shape = re.search(r"\+\s*LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not where or not shape:
            failures.append("%s: not placed, or turned" % name)
            continue
        x, y = int(where.group(1)) / units, int(where.group(2)) / units
        bottom, top = y + int(shape.group(2)) / units, y + int(shape.group(4)) / units
        edge = "north" if abs(top - die[3]) < 1e-3 else "south" if abs(bottom - die[1]) < 1e-3 else "east or west"
        wanted = "south" if SOUTH.match(name) else "north"
        if edge != wanted:
            failures.append("%s: on the %s edge, planned %s" % (name, edge, wanted))
        elif not spine[0] <= x <= spine[1]:
            failures.append("%s: at x %.3f, outside the spine (%.3f %.3f)" % (name, x, *spine))
        else:
            counts[edge] += 1

    print("%d pins on the north edge and %d on the south edge, within the spine" % (counts["north"], counts["south"]))
    for failure in failures:
        print("FAIL", failure)
    print("pins: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
