#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

from case_files import write_case
from dfu_model import FrameSetting, SliceSetting, run_model

CASES_DIR = os.path.join(HERE, "cases")
GREY_DEPTH = 370  # zq 40, halfway between slices 2 and 3

# SETTINGS

def uniform_setting(width, height, radius, taps):
    return FrameSetting(width, height, tuple(SliceSetting(radius, taps) for _ in range(8)))


def random_setting(rng, width, height):
    slices = []
    for _ in range(8):
        radius = rng.randint(0, 3)
        taps = (rng.randint(1, 15),) + tuple(rng.randint(0, 15) for _ in range(3))
        slices.append(SliceSetting(radius, taps))
    return FrameSetting(width, height, tuple(slices))

# CONTENT

def clamp(value):
    return min(max(value, 0), 1023)


def flat(width, height, value):
    return [[value] * width for _ in range(height)]


def smooth(rng, width, height, step, low, high):
    across = width // step + 2
    down = height // step + 2
    nodes = [[rng.randint(low, high) for _ in range(across)] for _ in range(down)]
    area = step * step
    plane = []
    for y in range(height):
        node_y, fy = divmod(y, step)
        top = nodes[node_y]
        bottom = nodes[node_y + 1]
        line = []
        for x in range(width):
            node_x, fx = divmod(x, step)
            upper = top[node_x] * (step - fx) + top[node_x + 1] * fx
            lower = bottom[node_x] * (step - fx) + bottom[node_x + 1] * fx
            line.append((upper * (step - fy) + lower * fy) // area)
        plane.append(line)
    return plane


def textured(rng, width, height, step, noise):
    plane = smooth(rng, width, height, step, 0, 1023)
    return [[clamp(value + rng.randint(-noise, noise)) for value in line] for line in plane]


def random_plane(rng, width, height):
    return [[rng.randrange(1024) for _ in range(width)] for _ in range(height)]


def texture_scene(rng, width, height, noise=24):
    colors = [textured(rng, width, height, 16, noise) for _ in range(3)]
    depth = smooth(rng, width, height, 32, 0, 1023)
    return depth, colors, depth

# BEATS

def splat_beats(depth, colors):
    blue, green, red = colors
    width = len(depth[0])
    beats = []
    for y, line in enumerate(depth):
        for x, value in enumerate(line):
            beats.append((int(x == 0 and y == 0), int(x == width - 1), value, blue[y][x], green[y][x], red[y][x]))
    return beats


def depth_beats(depth):
    width = len(depth[0])
    beats = []
    for y, line in enumerate(depth):
        for x, value in enumerate(line):
            beats.append((int(x == 0 and y == 0), int(x == width - 1), value))
    return beats


def set_marker(beats, index, tuser=None, tlast=None):
    beat = list(beats[index])
    if tuser is not None:
        beat[0] = tuser
    if tlast is not None:
        beat[1] = tlast
    beats[index] = tuple(beat)

# CASES

def case_basic():
    rng = random.Random(101)
    width, height = 128, 192
    settings = [uniform_setting(width, height, 1, (4, 2, 0, 0)) for _ in range(2)]
    slices = []
    for radius in (0, 1, 2, 3, 3, 2, 1, 0):
        taps = tuple(rng.randint(1, 15) for _ in range(4))
        slices.append(SliceSetting(radius, taps))
    settings.append(FrameSetting(width, height, tuple(slices)))

    grey_depth = flat(width, height, GREY_DEPTH)
    grey = [flat(width, height, 100) for _ in range(3)]

    ramp_depth = [[x * 1023 // (width - 1) for x in range(width)] for _ in range(height)]
    ramp_red = [[x * 1023 // (width - 1) for x in range(width)] for _ in range(height)]
    ramp_green = [[y * 1023 // (height - 1)] * width for y in range(height)]
    ramp_blue = [[(x + y) * 1023 // (width + height - 2) for x in range(width)] for y in range(height)]

    scene_depth, scene_colors, _ = texture_scene(rng, width, height)

    frames = [
        (grey_depth, grey, grey_depth),
        (ramp_depth, [ramp_blue, ramp_green, ramp_red], ramp_depth),
        (scene_depth, scene_colors, scene_depth),
    ]
    return settings, frames


def case_stalls():
    rng = random.Random(202)
    width, height = 192, 128
    settings = [random_setting(rng, width, height) for _ in range(2)]
    frames = []
    for _ in range(2):
        colors = [random_plane(rng, width, height) for _ in range(3)]
        frames.append((random_plane(rng, width, height), colors, random_plane(rng, width, height)))
    return settings, frames


def case_workload():
    rng = random.Random(303)
    width, height = 128, 256
    setting = uniform_setting(width, height, 2, (6, 4, 1, 0))
    return [setting] * 3, [texture_scene(rng, width, height) for _ in range(3)]


def case_settings():
    rng = random.Random(404)
    sizes = ((128, 192), (192, 64), (64, 320), (256, 128))
    settings = [random_setting(rng, width, height) for width, height in sizes]
    frames = [texture_scene(rng, width, height) for width, height in sizes]
    return settings, frames


def case_tail():
    rng = random.Random(505)
    width, height = 128, 256
    return [uniform_setting(width, height, 1, (8, 3, 0, 0))], [texture_scene(rng, width, height)]


def case_stale():
    rng = random.Random(606)
    width, height = 64, 640
    slices = tuple(SliceSetting(0, (t0, rng.randint(0, 15), rng.randint(0, 15), rng.randint(0, 15)))
                   for t0 in (3, 5, 7, 9, 11, 13, 15, 1))
    settings = [FrameSetting(width, height, slices)]

    # depths 147 (slice 1 alone), 165 (slices 1 and 2), 933 (slices 6 and 7) and 1015 (mostly slice 7)
    near = (147, 165)
    far = (933, 1015)
    mid = smooth(rng, width, height, 16, 300, 870)  # zq 32 to 95, slices 2 to 6 only
    depth = []
    for y in range(height):
        row = y >> 6
        if row in (0, 8):
            line = []
            for x in range(width):
                if ((x >> 3) + (y >> 3)) & 1:
                    line.append(near[(x + y) & 1])
                else:
                    line.append(far[(x >> 1) & 1])
            depth.append(line)
        else:
            depth.append(mid[y])

    colors = [textured(rng, width, height, 16, 24) for _ in range(3)]

    # darker blue in row 8, so row 0's sums would stand out there
    for y in range(64 * 8, 64 * 9):
        colors[0][y] = [value // 4 for value in colors[0][y]]
    return settings, [(depth, colors, random_plane(rng, width, height))]


def case_markers():
    rng = random.Random(707)
    width, height = 128, 128
    settings = [random_setting(rng, width, height) for _ in range(3)]
    scenes = [texture_scene(rng, width, height) for _ in range(3)]
    splat_frames = [splat_beats(depth, colors) for depth, colors, _ in scenes]
    depth_frames = [depth_beats(depth) for _, _, depth in scenes]

    def at(x, y):
        return y * width + x

    # splat faults
    set_marker(splat_frames[0], at(17, 40), tuser=1)
    set_marker(splat_frames[1], at(60, 3), tlast=1)
    set_marker(splat_frames[2], at(width - 1, 77), tlast=0)
    junk = [(0, 0, rng.randrange(1024), rng.randrange(1024), rng.randrange(1024), rng.randrange(1024))
            for _ in range(2)]
    splat_frames[1] = junk + splat_frames[1]

    # depth faults
    set_marker(depth_frames[0], at(5, 100), tlast=1)
    set_marker(depth_frames[1], at(64, 64), tuser=1)
    set_marker(depth_frames[1], at(width - 1, 20), tlast=0)
    junk = [(0, 0, rng.randrange(1024)) for _ in range(3)]
    depth_frames[2] = junk + depth_frames[2]

    splat = [beat for frame in splat_frames for beat in frame]
    depth = [beat for frame in depth_frames for beat in frame]
    return settings, splat, depth


def case_pressure():
    rng = random.Random(808)
    # The sizes set the run's timing. Frame 0's last four slots are cleared together while frame 1
    # is still splatting row 11, and frame 2 starts at row 12 and has five rows.
    sizes = ((65, 512), (80, 256), (65, 300))
    settings = []
    frames = []
    for width, height in sizes:
        slices = [SliceSetting(3, tuple(rng.randint(1, 15) for _ in range(4))) for _ in range(2)]
        for _ in range(6):
            taps = (rng.randint(1, 15),) + tuple(rng.randint(0, 15) for _ in range(3))
            slices.append(SliceSetting(rng.randint(0, 3), taps))
        settings.append(FrameSetting(width, height, tuple(slices)))

    # depths 10 to 140 touch slices 0 and 1 with every pixel
    for width, height in sizes[:2]:
        depth = smooth(rng, width, height, 16, 10, 140)
        frames.append((depth, [textured(rng, width, height, 16, 24) for _ in range(3)], depth))
    width, height = sizes[2]
    frames.append(texture_scene(rng, width, height))
    return settings, frames


# GENERATION

CASES = {
    "basic": case_basic,
    "stalls": case_stalls,
    "workload": case_workload,
    "settings": case_settings,
    "tail": case_tail,
    "stale": case_stale,
    "markers": case_markers,
    "pressure": case_pressure,
}


def build(name):
    made = CASES[name]()
    if len(made) == 2:
        settings, frames = made
        splat = [beat for depth, colors, _ in frames for beat in splat_beats(depth, colors)]
        depth = [beat for _, _, depth_map in frames for beat in depth_beats(depth_map)]
    else:
        settings, splat, depth = made

    result = run_model(settings, splat, depth)
    pixels = sum(setting.width * setting.height for setting in settings)
    if len(result.frames) != len(settings) or result.splat_partial or result.depth_partial:
        raise RuntimeError("%s: streams do not hold exactly %d whole frames" % (name, len(settings)))
    if len(result.outputs) != pixels:
        raise RuntimeError("%s: %d output beats for %d pixels" % (name, len(result.outputs), pixels))
    return settings, splat, depth, result


def summary(name, settings, splat, depth, result):
    sizes = ", ".join("%dx%d" % (setting.width, setting.height) for setting in settings)
    return "%-9s %d frames (%s)  splat %d  depth %d  expect %d  STATUS %02x" % (
        name, len(settings), sizes, len(splat), len(depth), len(result.outputs), result.status)


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the test cases from the reference model")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR, help="folder that receives the case folders")
    args = parser.parse_args(argv)

    for name in args.names or CASES:
        if name not in CASES:
            parser.error("unknown case %s" % name)
        settings, splat, depth, result = build(name)
        write_case(os.path.join(args.out, name), settings, splat, depth, result)
        print(summary(name, settings, splat, depth, result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
