#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db

METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_DATATYPE = 251
DIEAREA = (235, 0)


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of the partition's GDS with a metal stub in the notch beside a pin.")
    parser.add_argument("gds")
    parser.add_argument("--net", default="cell_data[0]", help="pin on a notch edge")
    parser.add_argument("--gap", type=float, default=0.016, help="um between the pin's end and the stub")
    parser.add_argument("--length", type=float, default=0.048, help="um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die_index = layout.find_layer(*DIEAREA)
    if die_index is None:
        sys.exit("break_marker_shapes: no die area in " + args.gds)
    die = db.Region(top.begin_shapes_rec(die_index))
    notch = db.Region(die.bbox()) - die
    if notch.is_empty():
        sys.exit("break_marker_shapes: the die has no notch")

    # PIN
    pin = None
    for name, number in METAL_LAYERS.items():
        index = layout.find_layer(number, PIN_DATATYPE)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if str(shape.property(1)) == args.net and not db.Region(shape.bbox()).interacting(notch).is_empty():
                pin = (name, number, shape.bbox())
    if pin is None:
        sys.exit(f"break_marker_shapes: no pin of {args.net} on a notch edge")
    name, number, box = pin

    # STUB
    # Drawn without a net, a short gap off the pin's end, so that it merges
    # with nothing and lies wholly in the notch.
    gap = int(round(args.gap / layout.dbu))
    length = int(round(args.length / layout.dbu))
    edge = notch.bbox()
    if box.bottom == edge.top:
        stub = db.Box(box.left, box.bottom - gap - length, box.right, box.bottom - gap)
    elif box.left == edge.right:
        stub = db.Box(box.left - gap - length, box.bottom, box.left - gap, box.top)
    else:
        sys.exit(f"break_marker_shapes: the pin of {args.net} does not end on a notch edge")
    if not (db.Region(stub) - notch).is_empty():
        sys.exit("break_marker_shapes: the stub would leave the notch")
    top.shapes(layout.layer(number, 0)).insert(stub)
    layout.write(args.output)
    print(f"drew {name} ({number}/0) {stub.to_dtype(layout.dbu)} um beside the pin of {args.net} "
          f"{box.to_dtype(layout.dbu)} into {args.output}")


if __name__ == "__main__":
    main()
