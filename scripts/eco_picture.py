#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

from defparse import Def

SPARE = ("FILLER", "TAPCELL")
BACKGROUND = 0x101418
DIE = 0x5a6470
MACRO_FILL, MACRO_FRAME = 0x2b4566, 0x9cc0ea
DENSITY = 0x8a919a  # colour of a fully covered pixel
GATE, GATE_RING = 0xffe030, 0xff3030
OTHER = 0x30e0e0
REMOVED = 0xff60f0
GATE_SIZE = 5  # pixels
OTHER_SIZE = 3
NUMBER = r"(-?[\d.]+)"


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+%s\s+BY\s+%s" % (NUMBER, NUMBER), match.group(2))
            if size:
                kind = re.search(r"\bCLASS\s+(\w+)", match.group(2))
                macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                          "block": bool(kind) and kind.group(1) == "BLOCK"}
    return macros


def footprint(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return db.DBox(component["x"], component["y"], component["x"] + width, component["y"] + height)


def kind_of(name, master, gate_prefix=None):
    if gate_prefix and name.startswith(gate_prefix):
        return "mend gates"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("TIE"):
        return "tie cells"
    return "other new cells"


def blend(color, share):
    channels = [((color >> shift) & 0xff) * share + ((BACKGROUND >> shift) & 0xff) * (1 - share) for shift in (16, 8, 0)]
    return 0xff000000 | (round(channels[0]) << 16) | (round(channels[1]) << 8) | round(channels[2])


def main():
    parser = argparse.ArgumentParser(description="Draws a partition after an ECO, with its new and removed cells marked.")
    parser.add_argument("def_file", help="DEF after the ECO")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--lef", action="append", required=True, help="macro and standard-cell LEFs")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--pixels", type=int, default=480, help="long side of the picture")
    parser.add_argument("--gates", help="name prefix of new cells drawn as the change's gates")
    args = parser.parse_args()

    missing = [path for path in [args.def_file, args.start] + args.lef if not os.path.isfile(path)]
    if missing:
        sys.exit("eco_picture: missing %s" % " ".join(missing))

    # NEW AND REMOVED CELLS
    design = Def(args.def_file)
    start = Def(args.start)
    macros = read_lefs(args.lef)
    new = {name: component for name, component in design.components.items()
           if name not in start.components and not component["master"].startswith(SPARE)}
    removed = {name: component for name, component in start.components.items()
               if name not in design.components and not component["master"].startswith(SPARE)}
    if not new:
        sys.exit("eco_picture: no new cells in %s" % args.def_file)
    unplaced = sorted(name for name, component in list(new.items()) + list(removed.items()) if component["x"] is None)
    if unplaced:
        sys.exit("eco_picture: not placed: %s" % " ".join(unplaced))
    masters = {component["master"] for component in design.components.values() if component["x"] is not None}
    masters |= {component["master"] for component in removed.values()}
    unknown = sorted(master for master in masters if master not in macros and not master.startswith(SPARE))
    if unknown:
        sys.exit("eco_picture: no LEF size for %s" % " ".join(unknown))

    # PICTURE FRAME
    die = db.DPolygon([db.DPoint(x, y) for x, y in design.die])
    bounds = die.bbox().enlarged(0.02 * max(die.bbox().width(), die.bbox().height()))
    pixel = max(bounds.width(), bounds.height()) / args.pixels
    columns, rows = round(bounds.width() / pixel), round(bounds.height() / pixel)
    bounds = db.DBox(bounds.left, bounds.bottom, bounds.left + columns * pixel, bounds.bottom + rows * pixel)

    # DIE AND MACROS
    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell("top")
    top.shapes(layout.layer(1, 0)).insert(die)
    blocks = top.shapes(layout.layer(2, 0))
    coverage = {}
    for name, component in design.components.items():
        master = component["master"]
        if component["x"] is None or master.startswith(SPARE):
            continue
        box = footprint(component, macros[master])
        if macros[master]["block"]:
            blocks.insert(box)
        elif name not in new:
            x0, x1 = (box.left - bounds.left) / pixel, (box.right - bounds.left) / pixel
            y0, y1 = (box.bottom - bounds.bottom) / pixel, (box.top - bounds.bottom) / pixel
            for column in range(math.floor(x0), math.ceil(x1)):
                for row in range(math.floor(y0), math.ceil(y1)):
                    area = (min(x1, column + 1) - max(x0, column)) * (min(y1, row + 1) - max(y0, row))
                    if area > 0:
                        coverage[column, row] = coverage.get((column, row), 0) + area

    view = lay.LayoutView()
    view.set_config("background-color", "#%06x" % BACKGROUND)
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, label, fill, frame, pattern in ((1, "die", BACKGROUND, DIE, 1), (2, "macros", MACRO_FILL, MACRO_FRAME, 0)):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0" % number
        node.name = label
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    # The viewer centres its pixels on multiples of the pixel size from the box corner, while
    # the cell pixels span them. Shifting the box by half a pixel lines the two up.
    picture = view.get_pixels_with_options(columns, rows, 1, 1, 0, bounds.moved(pixel / 2, pixel / 2))

    # CELL DENSITY
    for (column, row), area in coverage.items():
        if 0 <= column < columns and 0 <= row < rows:
            picture.set_pixel(column, rows - 1 - row, blend(DENSITY, min(area, 1.0) * 0.45))

    # MARKERS
    def square(box, size, color, hollow=False):
        center = box.center()
        column = math.floor((center.x - bounds.left) / pixel)
        row = rows - 1 - math.floor((center.y - bounds.bottom) / pixel)
        width = max(size, math.ceil(box.width() / pixel))
        height = max(size, math.ceil(box.height() / pixel))
        left, upper = column - (width - 1) // 2, row - (height - 1) // 2
        for x in range(left, left + width):
            for y in range(upper, upper + height):
                edge = x in (left, left + width - 1) or y in (upper, upper + height - 1)
                if (edge or not hollow) and 0 <= x < columns and 0 <= y < rows:
                    picture.set_pixel(x, y, 0xff000000 | color)

    kinds = {name: kind_of(name, component["master"], args.gates) for name, component in new.items()}
    gate_kinds = ("clock gates", "mend gates")
    for name, component in new.items():
        if kinds[name] not in gate_kinds:
            square(footprint(component, macros[component["master"]]), OTHER_SIZE, OTHER)
    for component in removed.values():
        square(footprint(component, macros[component["master"]]), GATE_SIZE, REMOVED, hollow=True)
    # The read and write gates of a window abut, so each ring is drawn over its neighbour's
    # fill. Otherwise the pair would show as one wide block.
    for name in sorted(new):
        if kinds[name] in gate_kinds:
            box = footprint(new[name], macros[new[name]["master"]])
            square(box, GATE_SIZE + 2, GATE_RING, hollow=True)
            square(box, GATE_SIZE, GATE)
    picture.write_png(args.output)

    # SUMMARY
    groups = [(kind, [new[name]["master"] for name in sorted(new) if kinds[name] == kind])
              for kind in ("clock gates", "mend gates", "tie cells", "other new cells")]
    groups.append(("removed", [component["master"] for component in removed.values()]))
    summary = ", ".join("%d %s (%s)" % (len(found), kind, " ".join("%s %d" % item for item in sorted(Counter(found).items())))
                        for kind, found in groups if found)
    print("eco_picture: %s -> %s" % (summary, args.output))


if __name__ == "__main__":
    main()
