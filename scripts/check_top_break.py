#!/usr/bin/env python3
"""Writes a deliberately broken copy of a placed top-level DEF for the floorplan checks to refuse."""

import argparse
import re
import sys

BANK = "fakeram_256x64"
PART = "dfu_part"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--bank-into", metavar="PART",
                        help="move the bank in this partition's notch into the far corner of its body")
    parser.add_argument("--widen-channel", type=float, metavar="UM",
                        help="move the eastern partitions east by this much")
    parser.add_argument("--pin-east", metavar="PIN", help="move this pin 40 um east along its edge")
    parser.add_argument("--lef", help="abstract of the partition, for its size")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     text).groups()]
    placement = re.compile(r"(-\s+(\S+)\s+(\S+)\s+\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))")
    places = {m.group(2): (m.group(3), int(m.group(4)), int(m.group(6))) for m in placement.finditer(text)}
    moves = {}

    if args.bank_into:
        if args.bank_into not in places:
            sys.exit("check_top_break: no instance " + args.bank_into)
        _, px, py = places[args.bank_into]
        if not args.lef:
            sys.exit("check_top_break: --bank-into needs --lef")
        size = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % PART, open(args.lef).read(), re.S)
        part_width, part_height = round(float(size.group(1)) * units), round(float(size.group(2)) * units)
        centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
        banks = [name for name, (master, x, y) in places.items()
                 if master == BANK and px <= x < px + part_width and py <= y < py + part_height]
        if not banks:
            sys.exit("check_top_break: no bank in the box of " + args.bank_into)
        # The corner of the box farthest from the die centre is always body.
        far_x = px + part_width - 20 * units if px + part_width / 2 > centre_x else px + 5 * units
        far_y = py + part_height - 45 * units if py + part_height / 2 > centre_y else py + 5 * units
        moves[sorted(banks)[0]] = (far_x, far_y)

    if args.widen_channel:
        shift = round(args.widen_channel * units)
        for name, (master, x, y) in places.items():
            if master == PART and x > (die[0] + die[2]) / 2 - 1:
                moves[name] = (x + shift, y)

    if args.pin_east:
        pin = re.compile(r"(-\s+%s\s+\+\s*NET[^;]*?\+\s*PLACED\s*\(\s*)(-?\d+)" % re.escape(args.pin_east))
        text, count = pin.subn(lambda m: "%s%d" % (m.group(1), int(m.group(2)) + 40 * units), text, count=1)
        if not count:
            sys.exit("check_top_break: no placed pin " + args.pin_east)
        print("moved pin %s 40 um east" % args.pin_east)

    if not moves and not args.pin_east:
        sys.exit("check_top_break: nothing to break")

    def move(match):
        if match.group(2) not in moves:
            return match.group(0)
        x, y = moves[match.group(2)]
        return "%s%d%s%d%s" % (match.group(1), x, match.group(5), y, match.group(7))

    open(args.output, "w").write(placement.sub(move, text))
    for name, (x, y) in sorted(moves.items()):
        print("moved %s to (%.3f %.3f)" % (name, x / units, y / units))
    return 0


if __name__ == "__main__":
    sys.exit(main())
