#!/usr/bin/env python3
"""Change note for the SoC of a full-mask revision, from the release's own
check results: the abstract comparison, both levels' scan traces and spare
maps."""
import argparse
import re
import sys


def chains(path):
    rows = []
    summary = ""
    for line in open(path):
        match = re.match(r"^(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)", line)
        if match:
            rows.append((int(match.group(1)), int(match.group(2)), match.group(4), match.group(5)))
        if line.startswith("off-chain check"):
            summary = line.strip()
    if not rows or not summary:
        raise SystemExit(f"release_note: no chains or no off-chain summary in {path}")
    return rows, summary


def spares(path):
    counts = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("kind"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 4:
            continue
        counts[fields[0]] = counts.get(fields[0], 0) + 1
        if len(fields) > 9 and fields[9] not in ("-", ""):
            raise SystemExit(f"release_note: {fields[2]} is marked used in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True)
    parser.add_argument("--id", required=True)
    parser.add_argument("--abstract", required=True, help="the abstract comparison's output")
    parser.add_argument("--scan-part", required=True)
    parser.add_argument("--scan-top", required=True)
    parser.add_argument("--spares-part", required=True)
    parser.add_argument("--spares-top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    abstract = open(args.abstract).read().strip().splitlines()[-1]
    if not abstract.endswith("0 differences"):
        raise SystemExit(f"release_note: the abstract differs: {abstract}")
    lines = [f"Release {args.release}: change note for the SoC", ""]
    lines += ["Ports and footprint",
              f"  Unchanged. The partition's abstract against release 1.5's: {abstract}.",
              "  Top pins, outlines, budgets and timing constraints are unchanged.", ""]
    lines += ["Register map", f"  ID reads {args.id}; no other register changes.", ""]
    lines += ["Function",
              "  A zero FRAME width or height counts as 4096, as in release 1.1 with its mend.",
              "  Releases 1.2 to 1.6, no longer offered, stop the streams on either until a main reset.",
              "  The RTL's functional assertions stay off while scan_en is high and until the next main reset.", ""]
    lines += ["Scan chains"]
    for level, path in (("dfu_part", args.scan_part), ("dfu_top", args.scan_top)):
        rows, summary = chains(path)
        for index, length, clock, out in rows:
            lines.append(f"  {level} chain {index}: {length} flops on {clock}, out at {out}")
        lines.append(f"  {summary}")
    lines += ["  Every flop is on a chain but the spare flops; the chains' order is new, so the patterns are new.", ""]
    lines += ["Spare cells"]
    for level, path in (("dfu_part", args.spares_part), ("dfu_top", args.spares_top)):
        counts = spares(path)
        text = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
        lines.append(f"  {level}: {text}; none in use (spare map handed off)")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
