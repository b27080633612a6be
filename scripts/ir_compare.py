#!/usr/bin/env python3
"""Where and why the static drop of two sign-off runs differs.

    ir_compare.py --before RUN DEF --after RUN DEF [--bin 20] [--strip X0 X1 Y0 Y1 ...]

Reads each run's drop map (ir/VDD.voltage.csv, ir/VSS.voltage.csv) and
instance power (power/instances.tsv), and the layout's DEF for the cells'
places. Prints each net's worst drop and its cell, the bins whose worst drop
rose most, and, for each strip given, the power of its cells (banks left
out), its registers and its largest consumers in both runs.
"""
import argparse
import collections
import csv
import re
import sys

VOLTS = 0.7


def drops(run, net):
    out = []
    path = f"{run}/ir/{net}.voltage.csv"
    for row in csv.DictReader(open(path)):
        volts = float(row["Voltage"])
        out.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]),
                    1000 * (VOLTS - volts if net == "VDD" else volts)))
    if not out:
        sys.exit(f"ir_compare: no rows in {path}")
    return out


def power(run):
    rows = list(csv.reader(open(f"{run}/power/instances.tsv"), delimiter="\t"))
    if not rows or rows[0][-1] != "total_w":
        sys.exit(f"ir_compare: {run}/power/instances.tsv has no total_w column")
    return {row[0].replace("\\", ""): float(row[-1]) for row in rows[1:]}


def places(path):
    text = open(path).read()
    out = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)",
                             text, re.M):
        out[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", nargs=2, required=True, metavar=("RUN", "DEF"))
    parser.add_argument("--after", nargs=2, required=True, metavar=("RUN", "DEF"))
    parser.add_argument("--bin", type=float, default=20.0)
    parser.add_argument("--strip", nargs=4, type=float, action="append", default=[], metavar=("X0", "X1", "Y0", "Y1"))
    args = parser.parse_args()
    runs = {"before": args.before, "after": args.after}
    for net in ("VDD", "VSS"):
        maps = {}
        for label, (run, _) in runs.items():
            maps[label] = drops(run, net)
            worst = max(maps[label], key=lambda row: row[3])
            print(f"{net} {label}: worst {worst[3]:.2f} mV at {worst[0]} ({worst[1]:.1f}, {worst[2]:.1f})")
        bins = {}
        for label, rows in maps.items():
            table = collections.defaultdict(float)
            for _, x, y, drop in rows:
                key = (int(x // args.bin), int(y // args.bin))
                table[key] = max(table[key], drop)
            bins[label] = table
        rises = sorted(((bins["after"].get(k, 0) - bins["before"].get(k, 0), k) for k in set(bins["after"]) | set(bins["before"])),
                       reverse=True)[:4]
        for rise, (bx, by) in rises:
            print(f"  bin x {bx * args.bin:.0f}-{(bx + 1) * args.bin:.0f}, y {by * args.bin:.0f}-{(by + 1) * args.bin:.0f}: "
                  f"worst {bins['before'].get((bx, by), 0):.2f} -> {bins['after'].get((bx, by), 0):.2f} mV")
    for x0, x1, y0, y1 in args.strip:
        for label, (run, def_path) in runs.items():
            watts = power(run)
            cells = [(name, master) for name, (master, x, y) in places(def_path).items()
                     if x0 <= x < x1 and y0 <= y < y1 and not master.startswith(("FILLER", "TAPCELL", "fakeram"))]
            total = sum(watts.get(name, 0.0) for name, _ in cells)
            registers = sum(1 for _, master in cells if master.startswith("SDF"))
            top = sorted(((watts.get(name, 0.0), name, master) for name, master in cells), reverse=True)[:3]
            listed = ", ".join(f"{name} {master.split('_ASAP7')[0]}{master[-2:]} {value * 1e6:.1f} uW" for value, name, master in top)
            print(f"strip x {x0:g}-{x1:g}, y {y0:g}-{y1:g} {label}: {len(cells)} cells, {registers} registers, "
                  f"{total * 1e6:.1f} uW; largest: {listed}")


if __name__ == "__main__":
    main()
