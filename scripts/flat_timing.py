#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

INSTANCES = ["u_part_nw", "u_part_ne", "u_part_sw", "u_part_se"]
GROUPS = [("pix_", "pix_"), ("cell_", "cell_"), ("cfg_", "cfg_"), ("win_", "win_"), ("rst_n", "rst_n"),
          ("part_id", "part_id"), ("scan_", "scan")]


def group_of(port):
    for prefix, name in GROUPS:
        if port.startswith(prefix):
            return name
    return "other"


def order(key):
    group, direction = key
    return [name for _, name in GROUPS].index(group) if group != "other" else len(GROUPS), direction


def number(text):
    return None if text == "-" else float(text)


def read_session(path):
    session = {"ports": [], "slack": {}}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        key = words[0]
        if key == "port":
            instance, port, direction = words[1:4]
            setup, hold, late, early = (number(word) for word in words[4:8])
            session["ports"].append((instance, port, direction, setup, hold, late, early))
        elif key == "slack":
            side, worst, total, endpoints = words[1:5]
            session["slack"][side] = (number(worst) if worst not in ("INF", "Inf") else None, float(total), int(endpoints))
        elif key in ("partitions", "clocks"):
            session[key] = words[1:]
        elif key in ("spef_warnings", "sdc_warnings", "unannotated_nets", "registers", "mean"):
            session.setdefault(key, []).append(words[1:])
    return session


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def latest(values):
    values = [value for value in values if value is not None]
    return max(values) if values else None


def show(value):
    return "no path" if value is None else f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Report of the flat timing sessions, with a PASS or FAIL line.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--data", required=True, help="what the netlists and parasitics are, for the report")
    parser.add_argument("--input", action="append", default=[], help="LEVEL=FILES, for the report")
    args = parser.parse_args()

    failures = []
    notes = []
    sessions = {}
    for mode in args.modes:
        for corner in args.corners:
            path = args.folder / f"{mode}_{corner}.tsv"
            if not path.exists():
                failures.append(f"{mode} {corner}: no result")
                continue
            session = read_session(path)
            needed = {"partitions", "clocks", "registers", "spef_warnings", "sdc_warnings", "mean"}
            if set(session["slack"]) != {"max", "min"} or not session["ports"] or not needed <= set(session):
                failures.append(f"{mode} {corner}: result incomplete")
                continue
            sessions[mode, corner] = session

    lines = ["Flat timing of dfu_top with the partition netlist in each of its four copies", "",
             f"Data: {args.data}", ""]
    lines += [f"    {entry.replace('=', ': ', 1)}" for entry in args.input]
    lines.append("")

    # SLACK BY MODE AND CORNER
    rows = []
    for (mode, corner), session in sessions.items():
        setup, hold = session["slack"]["max"], session["slack"]["min"]
        registers, macros, unclocked = (int(word) for word in session["registers"][0])
        rows.append([mode, corner, show(setup[0]), f"{setup[1]:.1f}", setup[2], show(hold[0]), f"{hold[1]:.1f}", hold[2],
                     registers, macros, unclocked])
        for side, name in (("max", "setup"), ("min", "hold")):
            slack = session["slack"][side][0]
            if slack is not None and slack < 0:
                failures.append(f"{name} {slack:.1f} ps in {mode} at {corner}")
        if unclocked:
            failures.append(f"{unclocked} registers without a clock in {mode} at {corner}")
        if sorted(session["partitions"]) != sorted(INSTANCES):
            failures.append(f"partition copies {' '.join(session['partitions'])}")
        for key, text in (("spef_warnings", "warnings while the parasitics were read"),
                          ("sdc_warnings", "warnings while the SDC was read")):
            count = int(session[key][0][0])
            if count:
                failures.append(f"{count} {text} in {mode} at {corner}")
        for counts in session.get("unannotated_nets", []):
            if int(counts[0]) or int(counts[1]):
                failures.append(f"{counts[0]} nets without parasitics and {counts[1]} partly annotated in {mode} at {corner}")
    lines += table(["Mode", "Corner", "Setup WNS", "TNS", "Failing", "Hold WNS", "TNS", "Failing", "Registers",
                    "Macros", "Unclocked"], rows)
    lines.append("")

    # PARTITION BOUNDARY
    boundary = []
    for mode in args.modes:
        found = [session for (name, corner), session in sessions.items() if name == mode]
        if not found:
            continue
        rows = []
        keys = sorted({(group_of(port[1]), port[2]) for port in found[0]["ports"]}, key=order)
        for group, direction in keys:
            row = [group, "in" if direction == "input" else "out"]
            for instance in INSTANCES:
                ports = [port for session in found for port in session["ports"]
                         if port[0] == instance and group_of(port[1]) == group and port[2] == direction]
                setup = worst(port[3] for port in ports)
                hold = worst(port[4] for port in ports)
                row.append(f"{show(setup)} / {show(hold)}")
                for slack, name in ((setup, "setup"), (hold, "hold")):
                    if slack is not None and slack < 0:
                        boundary.append((slack, f"{name} {slack:.1f} ps through {instance} {group} {row[1]} in {mode}"))
            rows.append(row)
        lines.append(f"Partition boundary in {mode} mode: worst setup / hold slack over the corners, in ps")
        lines.append("")
        lines += table(["Ports", "Dir"] + INSTANCES, rows)
        lines.append("")

    if boundary:
        failures.append(f"{len(boundary)} negative slacks at the partition boundary, worst {min(boundary)[1]}")

    # BUDGETS
    # The port's time from its copy's mean clock arrival, as the partition's
    # budgets count it: the latest input arrival, and the latest time by which
    # an output is required.
    session = sessions.get(("func", args.corners[0]))
    if session:
        rows = []
        keys = sorted({(group_of(port[1]), port[2]) for port in session["ports"]}, key=order)
        for group, direction in keys:
            row = [group, "in" if direction == "input" else "out"]
            for instance in INSTANCES:
                ports = [port for port in session["ports"]
                         if port[0] == instance and group_of(port[1]) == group and port[2] == direction]
                late = [port[5] for port in ports]
                row.append(show(latest(late) if direction == "input" else worst(late)))
            rows.append(row)
        means = {words[0]: float(words[1]) for words in session["mean"]}
        lines.append(f"Partition boundary in func mode at {args.corners[0]}: latest input arrival and earliest output "
                     "required time, in ps after the copy's mean clock arrival")
        lines.append("")
        lines += table(["Ports", "Dir"] + INSTANCES, rows)
        lines.append("")
        lines.append("Mean clock arrival: " + ", ".join(f"{name} {means.get(name, 0.0):.1f} ps" for name in INSTANCES))
        lines.append("")
        lines.append("The partition's budgets count from the same point: an input is due by its input delay, and an "
                     "output is required by the period less the setup uncertainty and its output delay.")
        lines.append("")

    for mode in args.modes:
        for corner in args.corners:
            if (mode, corner) in sessions:
                idle = sorted({port[1].split("[")[0] for port in sessions[mode, corner]["ports"]
                               if port[3] is None and port[4] is None})
                if idle:
                    notes.append(f"no timed path through {', '.join(idle)} in {mode} mode")
                break
    for note in notes:
        lines.append(f"Note: {note}.")
    if notes:
        lines.append("")

    if failures:
        lines.append("FAIL flat timing: " + "; ".join(failures))
    else:
        setups = [session["slack"]["max"][0] for session in sessions.values()]
        holds = [session["slack"]["min"][0] for session in sessions.values()]
        lines.append(f"PASS flat timing: worst setup {show(worst(setups))} ps, worst hold {show(worst(holds))} ps "
                     f"over {len(sessions)} modes and corners ({args.data})")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
