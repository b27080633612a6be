#!/usr/bin/env python3
"""Measures the channels between the placed partitions and checks their corners and the pocket's centre."""

import argparse
import re
import sys

# name: (east of the spine, north of the channel, DEF orientation)
PLAN = {
    "u_part_ne": (True, True, "N"),
    "u_part_nw": (False, True, "FN"),
    "u_part_se": (True, False, "FS"),
    "u_part_sw": (False, False, "S"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="abstract of the partition")
    parser.add_argument("--master", default="dfu_part")
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--centre-tolerance", type=float, default=0.5)
    args = parser.parse_args()

    lef = open(args.lef).read()
    size = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % args.master, lef, re.S)
    if not size:
        sys.exit("check_channels: no SIZE of %s in %s" % (args.master, args.lef))
    width, height = float(size.group(1)), float(size.group(2))

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text).groups()]
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    parts = {}
    pattern = r"-\s+(\S+)\s+%s\s+\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)" % args.master
    for name, x, y, orientation in re.findall(pattern, text):
        x0, y0 = int(x) / units, int(y) / units
        parts[name] = (x0, y0, x0 + width, y0 + height, orientation)

    failures = []
    if sorted(parts) != sorted(PLAN):
        failures.append("partitions placed: %s, planned: %s" % (" ".join(sorted(parts)), " ".join(sorted(PLAN))))
    for name, (east, north, orientation) in PLAN.items():
        if name not in parts:
            continue
        x0, y0, x1, y1, placed = parts[name]
        if placed != orientation:
            failures.append("%s: orientation %s, planned %s" % (name, placed, orientation))
        if ((x0 + x1) / 2 > centre_x) != east or ((y0 + y1) / 2 > centre_y) != north:
            failures.append("%s: not in its planned corner" % name)

    if not failures:
        channels = [
            ("spine, north", parts["u_part_ne"][0] - parts["u_part_nw"][2]),
            ("spine, south", parts["u_part_se"][0] - parts["u_part_sw"][2]),
            ("east-west, west", parts["u_part_nw"][1] - parts["u_part_sw"][3]),
            ("east-west, east", parts["u_part_ne"][1] - parts["u_part_se"][3]),
        ]
        for label, gap in channels:
            ok = 0 < gap <= args.max_channel + 1e-6
            print("%s channel %.3f um: %s" % (label, gap, "PASS" if ok else "FAIL"))
            if not ok:
                failures.append("%s channel %.3f um, limit %.1f" % (label, gap, args.max_channel))

        # The notches' inner corners are the partitions' corners nearest the
        # die centre, so the pocket is centred when these four are.
        corners = [
            (parts["u_part_ne"][0], parts["u_part_ne"][1]),
            (parts["u_part_nw"][2], parts["u_part_nw"][1]),
            (parts["u_part_se"][0], parts["u_part_se"][3]),
            (parts["u_part_sw"][2], parts["u_part_sw"][3]),
        ]
        pocket_x = sum(x for x, _ in corners) / 4
        pocket_y = sum(y for _, y in corners) / 4
        offset = max(abs(pocket_x - centre_x), abs(pocket_y - centre_y))
        ok = offset <= args.centre_tolerance
        print("pocket centre (%.3f %.3f), die centre (%.3f %.3f): %s"
              % (pocket_x, pocket_y, centre_x, centre_y, "PASS" if ok else "FAIL"))
        if not ok:
            failures.append("pocket centre %.3f um from the die centre" % offset)

    for failure in failures:
        print("FAIL", failure)
    print("channels: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
