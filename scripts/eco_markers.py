#!/usr/bin/env python3
"""Router markers of a metal change's scratch session, against the notch.

    eco_markers.py ROUTE_DRC.rpt --nets NETS.txt --notch X Y

In the scratch session every unchanged net is fixed metal, and the ports on
the notch's edges meet the notch, which the router counts as an obstruction,
in end-of-line markers that no wire can mend. Such a marker is accepted; any
other, and any marker on a changed net, fails.
"""
import argparse
import re
import sys


def markers(path):
    text = open(path).read()
    for block in re.split(r"(?=violation type:)", text):
        kind = re.search(r"violation type:\s*(\S+)", block)
        if not kind:
            continue
        sources = re.search(r"srcs:(.*)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if not sources or not box:
            raise SystemExit(f"eco_markers: unreadable marker: {block.strip()[:120]}")
        nets = re.findall(r"net:(\S+)", sources.group(1))
        yield kind.group(1), nets, [float(v) for v in box.groups()[:4]], box.group(5)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("X", "Y"))
    args = parser.parse_args()
    changed = {line.split("\t")[0] for line in open(args.nets) if line.strip()}
    notch_x, notch_y = args.notch
    accepted = 0
    faults = []
    for kind, nets, (x0, y0, x1, y1), layer in markers(args.report):
        on_edge = (abs(y0 - notch_y) < 0.01 and abs(y1 - notch_y) < 0.01 and x1 <= notch_x + 0.01) or \
                  (abs(x0 - notch_x) < 0.01 and abs(x1 - notch_x) < 0.01 and y1 <= notch_y + 0.01)
        if on_edge and not set(nets) & changed:
            accepted += 1
        else:
            faults.append(f"{kind} {' '.join(nets)} ({x0}, {y0}) - ({x1}, {y1}) {layer}")
    for fault in faults:
        print(f"FAIL marker: {fault}")
    print(f"markers: {accepted} at the notch's edges on unchanged nets, {len(faults)} other")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
