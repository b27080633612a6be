#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

VT_SUFFIXES = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def instances(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"count_cells: no module {top} in {path}")
    masters = Counter()
    for statement in module.group(1).split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser(description="Cell counts of a flat gate netlist: by kind, by threshold voltage and by area.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[], help="master names counted apart")
    parser.add_argument("--max-slvt", type=float, help="fail above this share of SLVT cells, in percent")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    masters = instances(args.netlist, args.top)
    macros = {m: n for m, n in masters.items() if m in args.macro}
    cells = {m: n for m, n in masters.items() if m not in args.macro}
    unknown = sorted(m for m in masters if args.lef and m not in sizes)
    if unknown:
        sys.exit(f"count_cells: no LEF size for {', '.join(unknown)}")

    total = sum(cells.values())
    if total == 0:
        sys.exit("count_cells: the netlist holds no cells")
    flops = sum(n for m, n in cells.items() if re.match(r"(DFF|SDF)", m))
    gates = sum(n for m, n in cells.items() if m.startswith("ICG"))
    ties = sum(n for m, n in cells.items() if m.startswith("TIE"))
    taps = sum(n for m, n in cells.items() if m.startswith("TAPCELL"))
    vt = Counter()
    for master, count in cells.items():
        if master.startswith("TAPCELL"):
            continue
        flavour = next((name for suffix, name in VT_SUFFIXES.items() if master.endswith(suffix)), "other")
        vt[flavour] += count
    logic = total - taps

    print(f"netlist {args.netlist}")
    print(f"cells {total}")
    print(f"cells_without_taps {logic}")
    print(f"registers {flops}")
    print(f"clock_gates {gates}")
    print(f"tie_cells {ties}")
    for name, count in sorted(macros.items()):
        print(f"macro {name} {count}")
    if sizes:
        cell_area = sum(sizes[m] * n for m, n in cells.items())
        macro_area = sum(sizes[m] * n for m, n in macros.items())
        print(f"cell_area_um2 {cell_area:.1f}")
        print(f"mean_cell_area_um2 {cell_area / total:.4f}")
        print(f"macro_area_um2 {macro_area:.1f}")
    for name in ("LVT", "RVT", "SLVT", "other"):
        print(f"vt_{name.lower()}_pct {100.0 * vt[name] / logic if logic else 0:.1f}")

    share = 100.0 * vt["SLVT"] / logic if logic else 0
    if args.max_slvt is not None and share > args.max_slvt:
        sys.exit(f"count_cells: SLVT is {share:.1f}% of the cells, over {args.max_slvt}%")


if __name__ == "__main__":
    main()
