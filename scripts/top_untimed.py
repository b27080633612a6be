#!/usr/bin/env python3
"""Endpoints that neither mode times, less those that wait on a partition view.

A scan input that follows a partition on its chain is timed from the
partition's scan output. While the partition's timing view gives that output
no arc, the endpoint stays untimed; it is listed as waiting and does not fail.
Every other endpoint fails.
"""
import argparse
import re
import sys


def arcless_outputs(lib_path):
    text = open(lib_path).read()
    outputs = set()
    for match in re.finditer(r'pin\s*\(\s*"?(scan_out\[\d+\])"?\s*\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if "timing" not in text[match.end():index]:
            outputs.add(match.group(1))
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("untimed", help="endpoints untimed in every mode, one a line")
    parser.add_argument("--chains", required=True, help="scan chain order from placement")
    parser.add_argument("--part-lib", required=True, help="the partition's slow timing view")
    args = parser.parse_args()

    arcless = arcless_outputs(args.part_lib)
    waiting = set()
    previous = None
    for line in open(args.chains):
        fields = line.split()
        if fields[0] != "element":
            previous = None
            continue
        kind, name, input_pin, output_pin = fields[3], fields[4], fields[5], fields[6]
        if previous and kind == "flop":
            waiting.add(f"{name.replace(chr(92), '')}/{input_pin}")
        previous = output_pin if kind == "part" and output_pin in arcless else None

    failures = 0
    for line in open(args.untimed):
        endpoint = line.strip()
        if not endpoint:
            continue
        if endpoint in waiting:
            print(f"WAIT {endpoint}: the partition view gives its scan output no arc")
        else:
            print(f"FAIL {endpoint}")
            failures += 1
    print(f"{failures} endpoints untimed in both modes")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
