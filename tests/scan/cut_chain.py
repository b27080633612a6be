import argparse
import json
import re
import sys

from netlist import Parser


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with one scan link cut: the SI of a flop half way along a chain is tied low.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="the chain table written by trace_chains.py --json")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        rows = json.load(handle)
    row = next((row for row in rows if row["chain"] == args.chain), None)
    if row is None:
        print(f"FAIL no chain {args.chain} in {args.chains}")
        return 1

    # Only a flop of this netlist's own module, not one inside a partition.
    own = [name for name in row["flops"] if "/" not in name]
    if not own:
        print(f"FAIL chain {args.chain} has no flop of its own to cut")
        return 1
    victim = own[len(own) // 2]

    with open(args.netlist) as handle:
        text = handle.read()
    modules = Parser(text).modules()
    instance = next((instance for module in modules.values() for instance in module.instances
                     if instance.name == victim), None)
    if instance is None:
        print(f"FAIL no instance {victim} in {args.netlist}")
        return 1

    statement = text[instance.start:instance.end]
    cut, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI(1'b0)", statement)
    if count != 1:
        print(f"FAIL {victim} has {count} SI connections")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text[:instance.start] + cut + text[instance.end:])
    print(f"chain {args.chain} cut at {victim}, flop {row['flops'].index(victim) + 1} of {row['length']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
