#!/usr/bin/env python3

import argparse
import re
import sys


def figure(pattern, text, name):
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"run_row: no {name} in the log")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="One row of runs/runs.csv from a placement's log and cell counts.")
    parser.add_argument("--run", required=True)
    parser.add_argument("--stage", default="place")
    parser.add_argument("--log", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--floorplan-check", required=True)
    args = parser.parse_args()

    log = open(args.log).read()
    worst = figure(r"^worst slack max (-?[\d.]+)", log, "setup slack")
    hold = figure(r"^worst slack min (-?[\d.]+)", log, "hold slack")
    tns = figure(r"^tns max (-?[\d.]+)", log, "TNS")
    overflow = figure(r"GPL-1019\] Final overflow:\s*([\d.]+)", log, "overflow")
    counts = dict(line.split(None, 1) for line in open(args.counts) if " " in line)
    check = open(args.floorplan_check).read()
    utilization = figure(r"utilization ([\d.]+)%", check, "utilization")
    wns = min(worst, 0.0)
    print(f"{args.run},{args.stage},{wns:.1f},{tns:.1f},{hold:.1f},{overflow:.3f},-,"
          f"{float(counts['cell_area_um2']):.0f},{int(counts['cells'])},{utilization:.1f}")


if __name__ == "__main__":
    main()
