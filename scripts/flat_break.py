#!/usr/bin/env python3

import argparse
import re
import sys


def skew(args):
    # Every register of the flat result gets a propagated clock arrival near
    # a common value, and those of one partition come later by the given step.
    lines = open(args.input).read().splitlines()
    out = []
    index = 0
    for line in lines:
        words = line.split("\t")
        if words[0] == "clocks":
            out.append("clocks\tpropagated")
        elif words[0] == "arrival":
            time = 300.0 + (index % 41) - 20
            if words[1].startswith(args.instance + "/"):
                time += args.late
            out.append(f"arrival\t{words[1]}\t{time:.2f}")
            index += 1
        elif words[0] == "partitions":
            out.append(line)
    if not index:
        sys.exit(f"flat_break: no registers in {args.input}")
    open(args.output, "w").write("\n".join(out) + "\n")


def slvt(args):
    # Every LVT and RVT cell becomes its SLVT twin.
    text = open(args.input).read()
    text, count = re.subn(r"\b(\w+)_ASAP7_75t_[LR]\b", r"\1_ASAP7_75t_SL", text)
    if not count:
        sys.exit(f"flat_break: no LVT or RVT cells in {args.input}")
    open(args.output, "w").write(text)


def utilization(args):
    # The window macros are left out of the components.
    text = open(args.input).read()
    text, count = re.subn(r"^\s*-\s+\S+\s+fakeregfile_128x64\b.*?;\s*$\n?", "", text, flags=re.M | re.S)
    if not count:
        sys.exit(f"flat_break: no window macros in {args.input}")
    open(args.output, "w").write(text)


def budgets(args):
    # The maximum delay of one budget is cut.
    text = open(args.input).read()
    pattern = rf"(-max\s+)(-?[\d.]+)(\s+\${args.variable}\b)"
    text, count = re.subn(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) - args.cut:g}{match.group(3)}", text)
    if not count:
        sys.exit(f"flat_break: no -max budget on ${args.variable} in {args.input}")
    open(args.output, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description="Bad inputs for the project's own target checks.")
    kinds = parser.add_subparsers(dest="kind", required=True)
    late = kinds.add_parser("skew", help="flat timing result with one partition clocked late")
    late.add_argument("input")
    late.add_argument("--instance", required=True)
    late.add_argument("--late", type=float, required=True, help="ps")
    late.set_defaults(run=skew)
    swap = kinds.add_parser("slvt", help="netlist with every cell swapped to SLVT")
    swap.add_argument("input")
    swap.set_defaults(run=slvt)
    empty = kinds.add_parser("utilization", help="layout without its window macros")
    empty.add_argument("input")
    empty.set_defaults(run=utilization)
    cut = kinds.add_parser("budgets", help="partition budget SDC with one maximum delay cut")
    cut.add_argument("input")
    cut.add_argument("--variable", required=True, help="the SDC variable that holds the ports")
    cut.add_argument("--cut", type=float, required=True, help="ps")
    cut.set_defaults(run=budgets)
    for kind in (late, swap, empty, cut):
        kind.add_argument("-o", dest="output", required=True)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
