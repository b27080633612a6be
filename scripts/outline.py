#!/usr/bin/env python3

import argparse
import math


def up(value, step):
    return math.ceil(round(value / step, 6)) * step


def nearest(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser(description="Outline of the partition from the macro row and the starting utilization.")
    parser.add_argument("--cell-area", type=float, required=True, help="um2, synthesized, without scan")
    parser.add_argument("--flops", type=int, required=True)
    parser.add_argument("--scan-extra", type=float, default=0.27 * 0.27, help="um2 a flop gains by the scan swap")
    parser.add_argument("--macro", type=float, nargs=2, default=(8.36, 33.6))
    parser.add_argument("--macros", type=int, default=8)
    parser.add_argument("--channel", type=float, default=5.0)
    parser.add_argument("--pair-gap", type=float, default=2.0)
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--notch", type=float, default=0.4)
    args = parser.parse_args()

    width_step, height_step = 0.432, 2.16
    macro_w, macro_h = args.macro
    pairs = args.macros // 2
    row = pairs * (2 * macro_w + args.channel) + (pairs - 1) * args.pair_gap
    width = up(row + 2 * args.margin, width_step)

    cells = args.cell_area + args.flops * args.scan_extra
    macros = args.macros * macro_w * macro_h
    core = (cells + macros) / args.utilization
    # core = (W - 2m)(H - 2m) - notch^2 W H, solved for H
    m = args.margin
    height = (core + (width - 2 * m) * 2 * m) / ((width - 2 * m) - args.notch ** 2 * width)
    height = up(height, height_step)
    notch_w = nearest(args.notch * width, 0.054)
    notch_h = nearest(args.notch * height, 0.27)
    real_core = (width - 2 * m) * (height - 2 * m) - notch_w * notch_h

    print(f"macro row {row:.2f} um wide, {macro_h} um tall")
    print(f"cells with scan {cells:.0f} um2, macros {macros:.0f} um2")
    print(f"core needed at {100 * args.utilization:.0f}%: {core:.0f} um2")
    print(f"die {width:.3f} x {height:.3f} um, notch {notch_w:.3f} x {notch_h:.3f} um")
    print(f"core polygon {real_core:.0f} um2, starting utilization {100 * (cells + macros) / real_core:.1f}%")


if __name__ == "__main__":
    main()
