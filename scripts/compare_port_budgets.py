#!/usr/bin/env python3
"""Least setup and hold margin of each partition port group, worst copy and
corner, from two port budget reports (scripts/check_port_budgets.py), side
by side with the change."""
import argparse
import re
import sys

ROW = re.compile(r"^(\S.*?)\s{2,}(func|shift)\s+(SS|TT|FF)\s+(.*)$")
CELL = re.compile(r"(-?\d+) \(([+-]\d+)\) \| (-?\d+) \(([+-]\d+)\)")


def margins(path):
    found = {}
    for line in open(path):
        match = ROW.match(line.rstrip())
        if not match:
            continue
        ports, mode = match.group(1).strip(), match.group(2)
        for cell in CELL.finditer(match.group(4)):
            setup, hold = int(cell.group(2)), int(cell.group(4))
            key = (ports, mode)
            old = found.get(key, (setup, hold))
            found[key] = (min(old[0], setup), min(old[1], hold))
    if not found:
        raise SystemExit(f"compare_port_budgets: no port rows in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    args = parser.parse_args()
    before = margins(args.before)
    after = margins(args.after)
    print(f"{'Ports':<22} {'Mode':<6} {args.names[0] + ' setup | hold':>22} {args.names[1] + ' setup | hold':>22} {'change':>14}")
    for key in sorted(set(before) | set(after)):
        if key not in before or key not in after:
            print(f"FAIL {key[0]} {key[1]}: only in {'the first' if key in before else 'the second'} report")
            continue
        (sb, hb), (sa, ha) = before[key], after[key]
        print(f"{key[0]:<22} {key[1]:<6} {sb:>+12} | {hb:>+6} {sa:>+14} | {ha:>+6} {sa - sb:>+7} | {ha - hb:>+5}")
    least = min(min(value) for value in after.values())
    print(f"least margin: {least:+d} ps ({args.names[1]}), {min(min(value) for value in before.values()):+d} ps ({args.names[0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
