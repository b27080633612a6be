#!/usr/bin/env python3
"""Two timing views of one block compared port by port.

    compare_views.py BEFORE.lib AFTER.lib [--limit PS]

For every pin, its timing arcs are matched in order (related pin, timing
type and the tables within), and the largest difference of any table entry
is reported, with the pin's capacitance. A pin or an arc that only one view
has is a fault, and so is any difference above the limit. Prints one line a
pin with a difference, then a summary.
"""
import argparse
import re
import sys


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise SystemExit("compare_views: unbalanced braces")


def pins(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M):
        end = block_end(text, match.end() - 1)
        body = text[match.end():end]
        arcs = []
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            tend = block_end(body, timing.end() - 1)
            tbody = body[timing.end():tend]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)', tbody)
            kind = re.search(r"timing_type\s*:\s*(\w+)", tbody)
            tables = []
            for table in re.finditer(r"(\w+)\s*\(\s*\w*\s*\)\s*\{\s*values\s*\((.*?)\)\s*;", tbody, re.S):
                values = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table.group(2))]
                tables.append((table.group(1), values))
            arcs.append((related.group(1) if related else "-", kind.group(1) if kind else "-", tables))
        capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.]+)", body, re.M)
        found[match.group(1)] = (float(capacitance.group(1)) if capacitance else None, arcs)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit", type=float, default=1.0, help="largest difference allowed, ps")
    args = parser.parse_args()
    a = pins(args.before)
    b = pins(args.after)
    faults = []
    worst = 0.0
    changed = 0
    for name in sorted(set(a) | set(b)):
        if name not in a or name not in b:
            faults.append(f"pin {name} only in {'the first' if name in a else 'the second'} view")
            continue
        (cap_a, arcs_a), (cap_b, arcs_b) = a[name], b[name]
        if len(arcs_a) != len(arcs_b):
            faults.append(f"pin {name}: {len(arcs_a)} arcs against {len(arcs_b)}")
            continue
        largest = 0.0
        where = ""
        for (rel_a, kind_a, tables_a), (rel_b, kind_b, tables_b) in zip(arcs_a, arcs_b):
            if (rel_a, kind_a, [t[0] for t in tables_a]) != (rel_b, kind_b, [t[0] for t in tables_b]):
                faults.append(f"pin {name}: arc {rel_a} {kind_a} against {rel_b} {kind_b}")
                continue
            for (table, values_a), (_, values_b) in zip(tables_a, tables_b):
                if len(values_a) != len(values_b):
                    faults.append(f"pin {name}: {table} has another size")
                    continue
                diff = max((abs(x - y) for x, y in zip(values_a, values_b)), default=0.0)
                if diff > largest:
                    largest, where = diff, f"{rel_a} {kind_a} {table}"
        cap_diff = abs((cap_a or 0) - (cap_b or 0))
        if largest > 0 or cap_diff > 0:
            changed += 1
            print(f"{name}: {largest:.2f} ps ({where}), capacitance {cap_diff:.4f} fF")
        if largest > args.limit:
            faults.append(f"pin {name}: {largest:.2f} ps in {where}, above {args.limit} ps")
        worst = max(worst, largest)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"views: {len(a)} pins, {changed} with a difference, largest {worst:.2f} ps; {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
