#!/usr/bin/env python3
"""Which 10 um windows sign-off's sampled DRC runs checked, against the
windows that a metal change touches.

    drc_windows.py --touched TOUCHED.txt RUN [RUN ...]

A run folder holds drc/windowN.gds, each the layout clipped to one window
(with the cells' own shapes around it); a window is named by the 10 um
square that holds most of its wire shapes. TOUCHED.txt lists the touched
squares, "x y" in units of 10 um a line (eco_layers.py --windows writes it).
Exits 1 if a touched window was checked by no run.
"""
import argparse
import collections
import glob
import sys

import klayout.db as db

WIRE_LAYERS = (15, 17, 19, 20, 21, 22)  # the flow's map: metals and vias


def checked(run):
    squares = set()
    files = glob.glob(f"{run}/drc/window*.gds")
    if not files:
        sys.exit(f"drc_windows: no window in {run}/drc")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        count = collections.Counter()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer not in WIRE_LAYERS:
                continue
            for shape in top.shapes(index).each():
                centre = shape.bbox().center()
                count[(int(centre.x * layout.dbu // 10), int(centre.y * layout.dbu // 10))] += 1
        if not count:
            sys.exit(f"drc_windows: {path} holds no wire shape")
        squares.add(count.most_common(1)[0][0])
    return squares, len(files)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--touched", required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    touched = {tuple(map(int, line.split())) for line in open(args.touched) if line.strip()}
    seen = set()
    for run in args.runs:
        squares, files = checked(run)
        print(f"{run}: {files} windows, {len(touched & squares)} of {len(touched)} touched")
        seen |= squares
    missing = sorted(touched - seen)
    print(f"drc windows: {len(touched & seen)} of {len(touched)} touched windows checked"
          + (f"; not checked: {' '.join(f'({x * 10}, {y * 10})' for x, y in missing)}" if missing else ""))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
