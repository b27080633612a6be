#!/usr/bin/env python3

import argparse
import sys

# Findings of gatesyn ref after which an x of the reference may take any value.
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Writes the eqcheck job that proves a placed netlist against its RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", default=None)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    args = parser.parse_args()

    kinds = set()
    with open(args.findings) as findings:
        for line in findings:
            words = line.split()
            if words:
                kinds.add(words[0])
    if "stop" in kinds:
        sys.exit("eqcheck_job: the reference was not written")
    if "z" in kinds:
        sys.exit("eqcheck_job: the reference holds z, which this job does not compare")

    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if kinds & DONT_CARE_KINDS else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock or ['clk'])}",
        "constants: {scan_en: 0}",
        "ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']",
        f"hints: {quoted([args.stages])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: run.log",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
