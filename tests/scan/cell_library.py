import argparse
import re
import sys

BLOCK = re.compile(r"^(primitive|module)\s+(\w+)\b.*?^end\1\b", re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser(
        description="Gather the kit's cell models into one file, with a copy of every module for each threshold voltage.")
    parser.add_argument("models", nargs="+", help="the kit's Verilog models, all of one threshold voltage")
    parser.add_argument("--from-vt", default="R", help="suffix of the models given")
    parser.add_argument("--vt", nargs="+", default=["R", "L", "SL"])
    parser.add_argument("--timescale", default="1ns/10ps")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The kit repeats its primitives in several files; each is kept once.
    primitives = {}
    modules = {}
    for path in args.models:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            target = primitives if kind == "primitive" else modules
            target.setdefault(name, match.group(0))

    suffix = f"_ASAP7_75t_{args.from_vt}"
    lines = [f"`timescale {args.timescale}", ""]
    lines.extend(primitives.values())
    copies = 0
    for name, body in modules.items():
        if not name.endswith(suffix):
            print(f"cell {name} has no {suffix} suffix", file=sys.stderr)
            return 1
        stem = name[: -len(suffix)]
        for vt in args.vt:
            lines.append("`celldefine")
            lines.append(re.sub(rf"\b{re.escape(name)}\b", f"{stem}_ASAP7_75t_{vt}", body, count=1))
            lines.append("`endcelldefine")
            copies += 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(primitives)} primitives, {len(modules)} cells, {copies} models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
