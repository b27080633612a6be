#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db

# GDS layer numbers of the ASAP7 layer map, every datatype of a layer
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_DATATYPE = 251
DIEAREA = (235, 0)
NET_PROPERTY = 1

# Largest reach of the end-of-line rule on M4 and M5 (SPACING 0.024 ENDOFLINE
# 0.025 WITHIN 0.04 ENDTOEND 0.04), in um
DEFAULT_REACH = 0.040

NUMBER = r"(-?\d+(?:\.\d+)?)"
POINT = r"\(\s*" + NUMBER + r"\s*,\s*" + NUMBER + r"\s*\)"
TYPE_LINE = re.compile(r"^violation type: (\S.*?)\s*$")
SRCS_LINE = re.compile(r"^\s+srcs:((?:\s+\S+)*)\s*$")
BBOX_LINE = re.compile(r"^\s+bbox = " + POINT + r" - " + POINT + r" on Layer (\S+)\s*$")


def read_markers(path):
    markers = []
    errors = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            found = TYPE_LINE.match(line)
            if found:
                if current is not None and not current["boxes"]:
                    errors.append(f"line {current['line']}: marker without a box")
                current = {"type": found.group(1), "nets": None, "line": number, "boxes": 0}
                continue
            found = SRCS_LINE.match(line)
            if found and current is not None and current["nets"] is None:
                tokens = found.group(1).split()
                current["nets"] = [token[4:] for token in tokens if token.startswith("net:") and len(token) > 4]
                continue
            found = BBOX_LINE.match(line)
            if found and current is not None and current["nets"] is not None:
                x1, y1, x2, y2 = (float(value) for value in found.groups()[:4])
                markers.append(dict(current, box=(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)),
                                    layer=found.group(5), line=number))
                current["boxes"] += 1
                continue
            errors.append(f"line {number}: cannot read '{line.rstrip()}'")
    if current is not None and not current["boxes"]:
        errors.append(f"line {current['line']}: marker without a box")
    return markers, errors


def shape_net(shape):
    value = shape.property(NET_PROPERTY)
    return None if value is None else str(value)


def layer_shapes(layout, top, layer_number, window):
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer_number:
            continue
        found = top.begin_shapes_rec_overlapping(index, window)
        while not found.at_end():
            shape = found.shape()
            if not shape.is_text():
                region = db.Region(shape.polygon.transformed(found.trans()))
                shapes.append({"region": region, "net": shape_net(shape), "datatype": info.datatype,
                               "box": region.bbox()})
            found.next()
    return shapes


def describe(layout, box):
    box = box.to_dtype(layout.dbu)
    return f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"


def check_marker(layout, top, marker, reach, notch):
    gds_layer = METAL_LAYERS.get(marker["layer"])
    if gds_layer is None:
        return False, f"layer {marker['layer']} is not in the layer map", None
    if not marker["nets"]:
        return False, "the marker names no net", None
    own_net = marker["nets"][0]

    x1, y1, x2, y2 = (int(round(value / layout.dbu)) for value in marker["box"])
    spot = db.Box(x1, y1, x2, y2)
    spread = int(round(reach / layout.dbu))
    window = db.Region(spot.enlarged(spread, spread))
    touch = db.Region(spot.enlarged(1, 1))

    shapes = [shape for shape in layer_shapes(layout, top, gds_layer, spot.enlarged(spread + 1, spread + 1))
              if not (shape["region"] & window).is_empty()]

    # Own metal, grown from the net's shapes at the marker through unlabelled pieces that touch it
    own = {index for index, shape in enumerate(shapes)
           if shape["net"] == own_net and not shape["region"].interacting(touch).is_empty()}
    if not own:
        return False, f"no shape of {own_net} at the marker", None
    grown = True
    while grown:
        joined = db.Region()
        for index in own:
            joined += shapes[index]["region"]
        more = {index for index, shape in enumerate(shapes) if index not in own and (
            shape["net"] == own_net or (shape["net"] is None and not shape["region"].interacting(joined).is_empty()))}
        own |= more
        grown = bool(more)

    pins = [shapes[index] for index in sorted(own) if shapes[index]["datatype"] == PIN_DATATYPE]
    pin_text = describe(layout, pins[0]["box"]) if pins else "none"
    on_notch = any(not shape["region"].interacting(notch).is_empty() for shape in pins)
    foreign = [shape for index, shape in enumerate(shapes) if index not in own]
    text = f"pin {pin_text} own {len(own)} foreign {len(foreign)}"
    for shape in foreign:
        text += f" | {gds_layer}/{shape['datatype']} {describe(layout, shape['box'])} net={shape['net'] or '-'}"
    return not foreign, text, on_notch


def notch_region(layout, top):
    index = layout.find_layer(*DIEAREA)
    if index is None:
        return None
    die = db.Region(top.begin_shapes_rec(index))
    if die.is_empty():
        return None
    return db.Region(die.bbox()) - die


def notch_metal(layout, top, notch):
    found = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == DIEAREA:
            continue
        shapes = top.begin_shapes_rec_overlapping(index, notch.bbox())
        while not shapes.at_end():
            shape = shapes.shape()
            if not shape.is_text():
                if not (db.Region(shape.polygon.transformed(shapes.trans())) & notch).is_empty():
                    found[f"{info.layer}/{info.datatype}"] += 1
            shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description="Checks the GDS around each of the router's markers for metal within the rule's reach.")
    parser.add_argument("report")
    parser.add_argument("gds")
    parser.add_argument("--reach", type=float, default=DEFAULT_REACH, help="um around each marker box")
    args = parser.parse_args()

    for path in (args.report, args.gds):
        if not os.path.isfile(path):
            print(f"FAIL marker shapes: no file {path}")
            return 1

    markers, errors = read_markers(args.report)
    for error in errors:
        print(f"FAIL report {error}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    notch = notch_region(layout, top)
    if notch is None:
        print(f"FAIL marker shapes: no die area on {DIEAREA[0]}/{DIEAREA[1]} in {args.gds}")
        return 1

    # MARKERS
    failed = 0
    on_notch = 0
    for marker in markers:
        passed, text, pin_on_notch = check_marker(layout, top, marker, args.reach, notch)
        failed += not passed
        on_notch += bool(pin_on_notch)
        x1, y1, x2, y2 = marker["box"]
        print(f"{'PASS' if passed else 'FAIL'} {marker['type']} {marker['layer']} {','.join(marker['nets']) or '-'}"
              f" marker ({x1:.4f},{y1:.4f};{x2:.4f},{y2:.4f}) {text}")

    # NOTCH
    notch_box = notch.bbox().to_dtype(layout.dbu)
    in_notch = notch_metal(layout, top, notch)
    layers = ", ".join(f"{name} {count}" for name, count in sorted(in_notch.items())) or "none"
    print(f"{'FAIL' if in_notch else 'PASS'} notch ({notch_box.left:.3f},{notch_box.bottom:.3f};"
          f"{notch_box.right:.3f},{notch_box.top:.3f}) shapes inside on all {len(layout.layer_indexes()) - 1} layers: {layers}")

    # SUMMARY
    types = ", ".join(f"{count} {name}" for name, count in sorted(Counter(m["type"] for m in markers).items()))
    layers = ", ".join(f"{name} {count}" for name, count in sorted(Counter(m["layer"] for m in markers).items()))
    bad = failed + len(errors) + (1 if in_notch else 0)
    print(f"{'FAIL' if bad else 'PASS'} marker shapes: {len(markers)} markers ({types}; {layers}),"
          f" {failed} with foreign metal within {args.reach:.3f} um, {on_notch} at pins on the notch edges,"
          f" {len(errors)} unread lines, {sum(in_notch.values())} shapes in the notch")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
