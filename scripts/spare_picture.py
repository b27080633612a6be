#!/usr/bin/env python3
"""Draws a level's placed cells from its DEF, with the spare cells of its map
over them in a colour of their own. After a metal change (a map with a use
column), the used spares have a colour of their own, and --wires draws the
changed nets' wire from the DEF."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = {"die": (1, 0), "block": (6, 0), "macro": (2, 0), "cell": (3, 0), "spare": (4, 0), "revision": (5, 0),
          "used": (7, 0), "wire": (8, 0)}
STYLE = {"die": 0xFFFFFF, "block": 0xE0C040, "macro": 0x5A7D3A, "cell": 0x707070, "spare": 0xFF3030, "revision": 0x30C0FF,
         "used": 0x40FF40, "wire": 0xFFFFFF}


def n_in_def(path, name, cache={}):
    if path not in cache:
        text = open(path).read()
        cache[path] = {m.replace("\\", "") for m in re.findall(r"^\s*-\s+(\S+)", text[text.index("\nNETS "):], re.M)}
    return name in cache[path]


def net_wires(path, names):
    """Segments (x0, y0, x1, y1) in um of the named nets' regular wire."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from eco_def import net_parts, sections, split_statements
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = sections(text)["NETS"]
    segments = []
    found = set()
    for name, statement in split_statements(text[start[1]:start[2]]):
        if name.replace("\\", "") not in names:
            continue
        found.add(name.replace("\\", ""))
        wire = net_parts(statement)[2]
        for path_text in re.split(r"\bNEW\b", wire):
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\d+)?\s*\)", path_text):
                point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                if last is not None and "RECT" not in path_text:
                    segments.append((*last, *point))
                last = point
    missing = names - found
    if missing:
        raise SystemExit(f"spare_picture: nets not in the DEF: {' '.join(sorted(missing))}")
    return segments


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def components(path):
    units = 1000.0
    die = None
    inside = False
    found = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [(numbers[i] / units, numbers[i + 1] / units) for i in range(0, len(numbers), 2)]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.strip().startswith("- "):
            match = re.search(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                found.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if die is None:
        raise SystemExit(f"spare_picture: no DIEAREA in {path}")
    return die, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--resolution", type=float, default=0.25, help="um a pixel")
    parser.add_argument("--wires", help="file whose first column names the nets whose wire is drawn")
    parser.add_argument("--start", help="DEF before the change: wire that it has too is left out")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells = components(args.def_path)
    spares = set()
    revision = set()
    used = set()
    for line in open(args.map):
        if line.startswith("#") or line.startswith("kind\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        (revision if fields[0].startswith("rev_") else spares).add(fields[2].replace("\\", ""))
        if len(fields) > 9 and fields[9] == "used":
            used.add(fields[2].replace("\\", ""))
    if not spares:
        raise SystemExit(f"spare_picture: no spares in {args.map}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("LEVEL")
    index = {key: layout.layer(*value) for key, value in LAYERS.items()}
    top.shapes(index["die"]).insert(db.DPolygon([db.DPoint(x, y) for x, y in die]))
    drawn = 0
    for name, master, x, y, orient in cells:
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name in spares or name in revision:
            # Spares are drawn larger than they are, so that a cluster shows at this scale.
            grow = 2 * args.resolution
            box = db.DBox(x - grow, y - grow, x + width + grow, y + height + grow)
            layer = "used" if name in used else "revision" if name in revision else "spare"
            top.shapes(index[layer]).insert(box)
            drawn += 1
        else:
            # Hardened partitions are drawn as frames, so that the cells in their notches show.
            layer = "block" if master == "dfu_part" else "macro" if width > 5 or height > 5 else "cell"
            top.shapes(index[layer]).insert(db.DBox(x, y, x + width, y + height))
    wires = 0
    if args.wires:
        names = {line.split()[0].replace("\\", "") for line in open(args.wires) if line.strip()}
        half = args.resolution
        old = set(net_wires(args.start, names & set(n for n in names if n_in_def(args.start, n)))) if args.start else set()
        for x0, y0, x1, y1 in set(net_wires(args.def_path, names)) - old:
            top.shapes(index["wire"]).insert(db.DBox(min(x0, x1) - half, min(y0, y1) - half,
                                                     max(x0, x1) + half, max(y0, y1) + half))
            wires += 1
    if drawn != len(spares) + len(revision):
        raise SystemExit(f"spare_picture: {drawn} of {len(spares) + len(revision)} mapped cells found in the DEF")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.max_hier()
    for key in ("die", "block", "macro", "cell", "spare", "revision", "wire", "used"):
        node = lay.LayerProperties()
        node.source = f"{LAYERS[key][0]}/{LAYERS[key][1]}@1"
        node.fill_color = STYLE[key]
        node.frame_color = STYLE[key]
        node.dither_pattern = 1 if key in ("die", "block") else 0
        view.insert_layer(view.end_layers(), node)
    box = top.dbbox()
    view.zoom_box(box)
    width = int(box.width() / args.resolution)
    height = int(box.height() / args.resolution)
    view.save_image(args.output, width, height)
    print(f"spare_picture: {args.output}, {len(spares)} spares ({len(used)} used) and {len(revision)} revision cells, "
          f"{wires} wire segments, {width} x {height}")


if __name__ == "__main__":
    main()
