#!/usr/bin/env python3

import argparse
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

from defparse import Def

PARTITION = "dfu_part"
SPARE = ("FILLER", "TAPCELL", "DECAP")
STATIONS = ("u_splat_in", "u_decode", "u_reg_", "u_station", "u_back.u_rgb", "u_main_reset_sync", "u_frame_queue")
TRANSFORMS = {"R0": db.DTrans.R0, "R90": db.DTrans.R90, "R180": db.DTrans.R180, "R270": db.DTrans.R270,
              "MX": db.DTrans.M0, "MY": db.DTrans.M90, "MX90": db.DTrans.M45, "MY90": db.DTrans.M135}
NUMBER = r"(-?[\d.]+)"

# layer: (label, fill, frame, pattern), pattern 0 is solid and 1 is hollow
LAYERS = {
    1: ("die", 0x101418, 0x5a6470, 1),
    2: ("partitions", 0x2b4566, 0x9cc0ea, 0),
    3: ("banks", 0xe0a53a, 0xe0a53a, 0),
}
GROUPS = {"compositor": 0xff5a4a, "stations": 0x4fe07c, "other": 0x6f6a86}
BACKGROUND = "#101418"


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+%s\s+BY\s+%s" % (NUMBER, NUMBER), body)
            if not size:
                continue
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            macro = {"size": (float(size.group(1)), float(size.group(2))),
                     "block": bool(kind) and kind.group(1) == "BLOCK", "m1": []}
            obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
            if macro["block"] and obstructions:
                for layer in re.finditer(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", obstructions.group(1), re.S):
                    if layer.group(1) == "M1":
                        rects = re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?" + r"\s+".join([NUMBER] * 4), layer.group(2))
                        macro["m1"] += [tuple(map(float, rect)) for rect in rects]
            macros[match.group(1)] = macro
    return macros


def notched_outline(macro):
    width, height = macro["size"]
    rects = macro["m1"]
    notch_width = min((x0 for x0, y0, x1, y1 in rects if abs(y0) < 1e-6), default=0.0)
    notch_height = min((y0 for x0, y0, x1, y1 in rects if abs(x0) < 1e-6), default=0.0)
    if notch_width <= 0 or notch_height <= 0:
        return [(0, 0), (width, 0), (width, height), (0, height)]
    return [(notch_width, 0), (width, 0), (width, height), (0, height), (0, notch_height), (notch_width, notch_height)]


def place(points, component):
    polygon = db.DPolygon([db.DPoint(x, y) for x, y in points]).transformed(db.DTrans(TRANSFORMS[component["orient"]]))
    box = polygon.bbox()
    return polygon.moved(component["x"] - box.left, component["y"] - box.bottom)


def cell_group(name):
    name = name.replace("/", ".")
    if name.startswith("u_back.") and not name.startswith("u_back.u_rgb"):
        return "compositor"
    if name.startswith(STATIONS):
        return "stations"
    return "other"


def cover(coverage, box, group, origin, pixel):
    x0, x1 = (box.left - origin.x) / pixel, (box.right - origin.x) / pixel
    y0, y1 = (box.bottom - origin.y) / pixel, (box.top - origin.y) / pixel
    for column in range(math.floor(x0), math.ceil(x1)):
        for row in range(math.floor(y0), math.ceil(y1)):
            area = (min(x1, column + 1) - max(x0, column)) * (min(y1, row + 1) - max(y0, row))
            if area > 0:
                shares = coverage.setdefault((column, row), {})
                shares[group] = shares.get(group, 0) + area


def main():
    parser = argparse.ArgumentParser(description="Draws the top level's floorplan from its DEF as a small PNG.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="partition, bank and standard-cell LEFs")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--pixels", type=int, default=480, help="long side of the picture")
    args = parser.parse_args()

    design = Def(args.def_file)
    macros = read_lefs(args.lef)
    placed = {name: component for name, component in design.components.items() if component["x"] is not None}
    if not any(component["master"] == PARTITION for component in placed.values()):
        sys.exit("layout_picture: no placed %s in %s" % (PARTITION, args.def_file))
    unknown = sorted({component["master"] for component in placed.values()
                      if component["master"] not in macros and not component["master"].startswith(SPARE)})
    if unknown:
        sys.exit("layout_picture: no LEF size for %s" % " ".join(unknown))

    # PICTURE FRAME
    die = db.DPolygon([db.DPoint(x, y) for x, y in design.die])
    bounds = die.bbox().enlarged(0.01 * max(die.bbox().width(), die.bbox().height()))
    pixel = max(bounds.width(), bounds.height()) / args.pixels
    columns, rows = round(bounds.width() / pixel), round(bounds.height() / pixel)
    bounds = db.DBox(bounds.left, bounds.bottom, bounds.left + columns * pixel, bounds.bottom + rows * pixel)

    # SHAPES
    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell("top")
    shapes = {number: top.shapes(layout.layer(number, 0)) for number in LAYERS}
    counts = dict.fromkeys(["partitions", "banks"] + list(GROUPS), 0)
    coverage = {}

    shapes[1].insert(die)
    for name, component in placed.items():
        master = component["master"]
        if master.startswith(SPARE):
            continue
        macro = macros[master]
        width, height = macro["size"]
        box = [(0, 0), (width, 0), (width, height), (0, height)]
        if master == PARTITION:
            shapes[2].insert(place(notched_outline(macro), component))
            counts["partitions"] += 1
        elif macro["block"]:
            shapes[3].insert(place(box, component))
            counts["banks"] += 1
        else:
            group = cell_group(name)
            cover(coverage, place(box, component).bbox(), group, bounds.p1, pixel)
            counts[group] += 1

    # BLOCKS
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (label, fill, frame, pattern) in LAYERS.items():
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
    # the cell pixels below span them. Shifting the box by half a pixel lines the two up.
    picture = view.get_pixels_with_options(columns, rows, 1, 1, 0, bounds.moved(pixel / 2, pixel / 2))

    # CELLS
    # Most cells are smaller than a pixel, and the viewer would paint each of them as at least
    # a whole pixel and overstate the sparse groups. Each pixel is set here instead, in the
    # colour of the group that covers most of it, where cells cover a quarter of it or more.
    for (column, row), shares in coverage.items():
        if sum(shares.values()) >= 0.25:
            picture.set_pixel(column, rows - 1 - row, 0xff000000 | GROUPS[max(shares, key=shares.get)])
    picture.write_png(args.output)

    summary = ", ".join("%d %s" % (count, label) for label, count in counts.items())
    print("layout_picture: %s -> %s" % (summary, args.output))


if __name__ == "__main__":
    main()
