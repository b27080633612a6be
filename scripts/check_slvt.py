#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def masters(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"check_slvt: no module {top} in {path}")
    found = Counter()
    for statement in module.group(1).split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in KEYWORDS:
            found[match.group(1)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of each level's netlist.")
    parser.add_argument("netlists", nargs="+", help="NETLIST:MODULE, one for each level")
    parser.add_argument("--max-slvt", type=float, required=True, help="largest share, in percent")
    args = parser.parse_args()

    failed = False
    for entry in args.netlists:
        path, top = entry.rsplit(":", 1)
        flavours = Counter()
        for master, count in masters(path, top).items():
            flavour = next((name for suffix, name in FLAVOURS.items() if master.endswith(suffix)), None)
            if flavour and not master.startswith(PHYSICAL):
                flavours[flavour] += count
        cells = sum(flavours.values())
        if not cells:
            print(f"FAIL slvt {top}: no standard cells in {path}")
            failed = True
            continue
        share = 100.0 * flavours["SLVT"] / cells
        ok = share <= args.max_slvt
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} slvt {top}: {share:.1f}% of {cells} cells "
              f"(LVT {flavours['LVT']}, RVT {flavours['RVT']}, SLVT {flavours['SLVT']}), "
              f"limit {args.max_slvt:g}%, {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
