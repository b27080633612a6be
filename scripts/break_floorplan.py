#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a broken copy of a placed partition's DEF for the floorplan check to refuse.")
    parser.add_argument("def_file")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    # A macro turned and moved into the notch, a spine pin moved to the outer
    # top edge, and a cell moved beside another macro
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    placed = r"^(\s*-\s+\S+\s+" + re.escape(args.macro) + r"\s+\+\s+(?:FIXED|FIRM|PLACED)\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    macros = list(re.finditer(placed, text, re.M))
    if len(macros) < 2:
        sys.exit("break_floorplan: fewer than two placed macros")
    macro = macros[0]
    mx, my = int(macros[1].group(2)), int(macros[1].group(3))
    text = text[:macro.start()] + macro.group(1) + f"( {2 * units} {2 * units} ) S" + text[macro.end():]

    top = max(int(y) for y in re.findall(r"\(\s*-?\d+\s+(-?\d+)\s*\)", re.search(r"DIEAREA[^;]*;", text).group(0)))
    pin = re.search(r"^(\s*-\s+cfg_\S+\s+\+\s+NET.*?\+\s+(?:FIXED|PLACED)\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                    text, re.M | re.S)
    if not pin:
        sys.exit("break_floorplan: no placed cfg_ pin")
    text = text[:pin.start()] + pin.group(1) + f"( {60 * units} {top - units // 10} ) S" + text[pin.end():]

    cell = re.search(r"^(\s*-\s+\S+\s+(?!" + re.escape(args.macro) + r")(?!TAPCELL)\S+\s+\+\s+PLACED\s+)"
                     r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M)
    if not cell:
        sys.exit("break_floorplan: no placed cell")
    text = text[:cell.start()] + cell.group(1) + f"( {mx - units} {my} ) {cell.group(4)}" + text[cell.end():]

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
