#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

INSTANCES = ["u_part_nw", "u_part_ne", "u_part_sw", "u_part_se"]
GROUPS = ["pix_*", "cell_ready", "cell_valid cell_data*", "cfg_*", "rst_n", "part_id*", "scan_en", "win_*",
          "scan_in*", "scan_out*"]


def read_budgets(path):
    """Port patterns and their delays from the partition's budget SDC."""
    variables = {}
    budgets = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]", line)
        if match:
            variables[match.group(1)] = match.group(2).split()
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = re.fullmatch(r"set_(input|output)_delay\s+\{\*\}\$\w+\s+-(max|min)\s+(-?[\d.]+)\s+\$(\w+)", line)
            if not match or match.group(4) not in variables:
                raise ValueError(f"{path}:{number}: budget line not understood: {line}")
            direction, bound, value, name = match.groups()
            budgets.append((direction, bound, float(value), [p.replace("[*]", "*") for p in variables[name]]))
    if not budgets:
        raise ValueError(f"{path}: no port budgets")
    return budgets


def budget_of(budgets, port, direction):
    found = {}
    for budget_direction, bound, value, patterns in budgets:
        if budget_direction != direction:
            continue
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            found[bound] = value
    return found


def group_of(port):
    for group in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in group.split()):
            return group
    return None


def number(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser(description="Checks every partition port of every copy in the flat timing "
                                     "sessions against the partition's port budgets.")
    parser.add_argument("folder", type=Path, help="the flat timing sessions, MODE_CORNER.tsv")
    parser.add_argument("--budgets", required=True, help="the partition's budget SDC")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--period", action="append", required=True, help="MODE=PS")
    parser.add_argument("--setup-uncertainty", type=float, default=30.0)
    parser.add_argument("--hold-uncertainty", type=float, default=8.0)
    args = parser.parse_args()

    periods = dict((entry.split("=")[0], float(entry.split("=")[1])) for entry in args.period)
    budgets = read_budgets(args.budgets)
    failures = []
    rows = {}
    for mode in args.modes:
        if mode not in periods:
            failures.append(f"no period for {mode}")
            continue
        for corner in args.corners:
            path = args.folder / f"{mode}_{corner}.tsv"
            if not path.exists():
                failures.append(f"{mode} {corner}: no flat timing result")
                continue
            ports = [line.split("\t") for line in path.read_text().splitlines() if line.startswith("port\t")]
            if not ports:
                failures.append(f"{mode} {corner}: no partition ports in the result")
                continue
            seen = set()
            for _, instance, port, direction, _, _, late, early in ports:
                seen.add(instance)
                group = group_of(port)
                budget = budget_of(budgets, port, direction)
                if group is None or set(budget) != {"max", "min"}:
                    failures.append(f"{instance}/{port}: no budget")
                    continue
                late, early = number(late), number(early)
                if direction == "input":
                    # Arrival after the copy's mean clock arrival
                    setup = None if late is None else budget["max"] - late
                    hold = None if early is None else early - budget["min"]
                else:
                    # The top's shares, without the clock uncertainty, which the partition's own
                    # checks against its budgets already count: of the period for setup, and the
                    # time after the mean arrival until which the top needs the output for hold.
                    share = None if late is None else periods[mode] - args.setup_uncertainty - late
                    setup = None if share is None else budget["max"] - share
                    late = share
                    early = None if early is None else early - args.hold_uncertainty
                    hold = None if early is None else -budget["min"] - early
                key = (group, mode, corner)
                entry = rows.setdefault(key, {}).setdefault(instance, [None, None, None, None])
                earliest = min if direction == "input" else max
                for index, value, pick in ((0, late, max), (1, early, earliest), (2, setup, min), (3, hold, min)):
                    if value is not None:
                        entry[index] = value if entry[index] is None else pick(entry[index], value)
                for value, side in ((setup, "setup"), (hold, "hold")):
                    if value is not None and value < 0:
                        failures.append(f"{instance}/{port} {side} {value:.1f} ps outside its budget in {mode} at {corner}")
            if sorted(seen) != sorted(INSTANCES):
                failures.append(f"{mode} {corner}: partition copies {' '.join(sorted(seen))}")

    print("Partition ports against their budgets, from the flat timing sessions")
    print()
    print("Each cell: latest input arrival or top's share of an output, and its margin to the budget, setup | "
          "earliest input arrival or the top's hold need at an output, and its margin, hold; in ps after the "
          "copy's mean clock arrival. A blank means no timed path.")
    print()
    header = ["Ports", "Mode", "Corner"] + INSTANCES
    table = [header]
    for group in GROUPS:
        for mode in args.modes:
            for corner in args.corners:
                entries = rows.get((group, mode, corner))
                if not entries:
                    continue
                row = [group, mode, corner]
                for instance in INSTANCES:
                    late, early, setup, hold = entries.get(instance, [None] * 4)
                    text = []
                    text.append("-" if setup is None else f"{late:.0f} ({setup:+.0f})")
                    text.append("-" if hold is None else f"{early:.0f} ({hold:+.0f})")
                    row.append(" | ".join(text))
                table.append(row)
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for index, row in enumerate(table):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths))
    print()

    # WORST OVER MODES AND CORNERS
    print("Least margin to the budget over both modes and every corner, setup | hold, in ps")
    print()
    summary = [["Ports"] + INSTANCES]
    for group in GROUPS:
        row = [group]
        for instance in INSTANCES:
            entries = [rows[key][instance] for key in rows if key[0] == group and instance in rows[key]]
            setups = [entry[2] for entry in entries if entry[2] is not None]
            holds = [entry[3] for entry in entries if entry[3] is not None]
            row.append(("-" if not setups else f"{min(setups):+.0f}") + " | " + ("-" if not holds else f"{min(holds):+.0f}"))
        summary.append(row)
    widths = [max(len(row[column]) for row in summary) for column in range(len(summary[0]))]
    for index, row in enumerate(summary):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths))
    print()
    if failures:
        print(f"FAIL port budgets: {len(failures)} misses, first: " + "; ".join(failures[:5]))
        return 1
    margins = [value for entries in rows.values() for entry in entries.values() for value in entry[2:] if value is not None]
    print(f"PASS port budgets: every port of {len(INSTANCES)} copies within its budget in "
          f"{len(args.modes)} modes at {len(args.corners)} corners, least margin {min(margins):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
