#!/usr/bin/env python3
"""The partition's changed 10 um squares as the top's squares, in each copy.

    part_windows_at_top.py TOP.def PART_WINDOWS.txt --size W H [--top-windows TOP_WINDOWS.txt] -o OUT.txt

Each square of the partition ("x y" in units of 10 um, as eco_layers.py
writes it) is placed by every dfu_part instance's origin and orientation, and
every square of the top that it overlaps is listed, with the top's own
changed squares; one "x y" a line, sorted.
"""
import argparse
import re


def place(x, y, width, height, orient):
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}[orient]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("part_windows")
    parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--top-windows")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    text = open(args.top_def).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    copies = re.findall(r"^\s*-\s+(\S+)\s+dfu_part\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M)
    if not copies:
        raise SystemExit("part_windows_at_top: no dfu_part instance in the top's DEF")
    width, height = args.size
    squares = set()
    for line in open(args.part_windows):
        if not line.strip():
            continue
        sx, sy = map(int, line.split())
        for name, ox, oy, orient in copies:
            if orient not in ("N", "S", "FN", "FS"):
                raise SystemExit(f"part_windows_at_top: {name} has orientation {orient}")
            corners = [place(cx, cy, width, height, orient)
                       for cx in (sx * 10.0, sx * 10.0 + 10) for cy in (sy * 10.0, sy * 10.0 + 10)]
            xs = [int(ox) / units + x for x, _ in corners]
            ys = [int(oy) / units + y for _, y in corners]
            for tx in range(int(min(xs) // 10), int((max(xs) - 1e-6) // 10) + 1):
                for ty in range(int(min(ys) // 10), int((max(ys) - 1e-6) // 10) + 1):
                    squares.add((tx, ty))
    if args.top_windows:
        for line in open(args.top_windows):
            if line.strip():
                squares.add(tuple(map(int, line.split())))
    with open(args.output, "w") as out:
        for x, y in sorted(squares):
            out.write(f"{x} {y}\n")
    print(f"part_windows_at_top: {len(copies)} copies, {len(squares)} squares of the top")


if __name__ == "__main__":
    main()
