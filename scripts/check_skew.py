#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path


def read_arrivals(path):
    clocks = None
    partitions = []
    arrivals = {}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "clocks":
            clocks = words[1]
        elif words[0] == "partitions":
            partitions = words[1:]
        elif words[0] == "arrival":
            arrivals[words[1]] = None if words[2] == "-" else float(words[2])
    return clocks, partitions, arrivals


def level_of(pin, partitions):
    return next((name for name in partitions if pin.startswith(name + "/")), "top")


def main():
    parser = argparse.ArgumentParser(description="Spread of the clock arrival at every register of the main clock, "
                                     "top and partitions together, from the flat timing results of each corner.")
    parser.add_argument("results", nargs="+", type=Path, help="flat timing result of one corner, MODE_CORNER.tsv")
    parser.add_argument("--limit", type=float, required=True, help="largest spread, in ps")
    args = parser.parse_args()

    failures = []
    rows = []
    for path in args.results:
        corner = path.stem
        clocks, partitions, arrivals = read_arrivals(path)
        if clocks is None or not arrivals:
            failures.append(f"{corner}: no clock arrivals in {path}")
            continue
        if clocks != "propagated":
            failures.append(f"{corner}: the clocks are {clocks}, so the layouts have no clock tree to measure")
            continue
        missing = [pin for pin, time in arrivals.items() if time is None]
        if missing:
            failures.append(f"{corner}: {len(missing)} registers without a clock arrival, such as {missing[0]}")
        timed = {pin: time for pin, time in arrivals.items() if time is not None}
        if not timed:
            continue
        earliest = min(timed, key=timed.get)
        latest = max(timed, key=timed.get)
        spread = timed[latest] - timed[earliest]
        levels = {}
        for pin, time in timed.items():
            levels.setdefault(level_of(pin, partitions), []).append(time)
        means = "  ".join(f"{name} {sum(times) / len(times):.1f}" for name, times in sorted(levels.items()))
        rows.append(f"{corner}  {len(timed)} registers  spread {spread:.1f} ps  "
                    f"earliest {timed[earliest]:.1f} ps at {earliest}  latest {timed[latest]:.1f} ps at {latest}")
        rows.append(f"{corner}  mean arrival by level (ps): {means}")
        if spread > args.limit:
            failures.append(f"{corner}: spread {spread:.1f} ps over {args.limit:g} ps, "
                            f"from {level_of(earliest, partitions)} to {level_of(latest, partitions)}")

    if rows:
        print("\n".join(rows))
    if failures:
        print("FAIL skew: " + "; ".join(failures))
        return 1
    print(f"PASS skew: at most {args.limit:g} ps at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
