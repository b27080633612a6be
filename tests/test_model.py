import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import dfu_model as model
from dfu_model import FrameSetting, SliceSetting

# HELPERS

def uniform(width, height, radius=1, taps=(4, 2, 0, 0)):
    return FrameSetting(width, height, tuple(SliceSetting(radius, taps) for _ in range(8)))


def frame_streams(width, height, splat_pixel, depth_pixel):
    splat = []
    depth = []
    for y in range(height):
        for x in range(width):
            tuser = int(x == 0 and y == 0)
            tlast = int(x == width - 1)
            splat.append((tuser, tlast) + tuple(splat_pixel(x, y)))
            depth.append((tuser, tlast, depth_pixel(x, y)))
    return splat, depth


def flat_outputs(setting, depth, color):
    splat, depths = frame_streams(setting.width, setting.height,
                                  lambda x, y: (depth,) + tuple(color), lambda x, y: depth)
    return model.run_model([setting], splat, depths)


def run_floor(values):
    return sum(values) >> model.FRACTION_BITS

# SLICE COORDINATE

def test_slice_coordinate():
    assert model.slice_coordinate(370) == (2, 8)
    assert model.slice_coordinate(365) == (2, 7)
    assert model.slice_coordinate(1023) == (6, 15)
    assert model.shares(439) == [(3, 16)]
    assert model.shares(370) == [(2, 8), (3, 8)]

# CONTRIBUTIONS

def test_full_white_cell():
    setting = uniform(64, 64)
    pixels = [(439, 1023, 1023, 1023)] * (64 * 64)
    cells = model.splat_frame(setting, pixels)
    assert cells[3][0][0] == [65472, 65472, 65472, 65472]
    assert all(cells[s][0][0] == [0, 0, 0, 0] for s in range(8) if s != 3)


def test_remainder_follows_touching_pixels():
    # column 0 touches slices 1 and 2, column 1 touches slices 2 and 3
    width, height = 128, 64
    rng = random.Random(7)
    pixels = []
    for y in range(height):
        for x in range(width):
            depth = 182 if x < 64 else 366
            pixels.append((depth, rng.randrange(1024), rng.randrange(1024), rng.randrange(1024)))
    cells = model.splat_frame(uniform(width, height), pixels)

    # slice 1 sees column 0 only, so its whole grid row is one run
    shares = [dict(model.shares(depth)) for depth, *_ in pixels]
    per_line = []
    for k in range(4):
        values = [(1023 if k == 0 else pixel[k]) * share.get(1, 0) for pixel, share in zip(pixels, shares)]
        assert cells[1][0][0][k] == run_floor(values)
        per_line.append(sum(run_floor(values[y * width:(y + 1) * width]) for y in range(height)))
    assert per_line != cells[1][0][0]

    # slice 2 sees both columns, so every line ends a run in each column
    for column in range(2):
        for k in range(4):
            expected = 0
            for y in range(height):
                start = y * width + column * 64
                line = pixels[start:start + 64]
                expected += run_floor((1023 if k == 0 else pixel[k]) * dict(model.shares(pixel[0]))[2]
                                      for pixel in line)
            assert cells[2][0][column][k] == expected

# BLUR AND NORMALIZATION

def test_taps_beyond_radius_ignored():
    rng = random.Random(3)
    width, height = 192, 192
    pixels = [(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024), rng.randrange(1024))
              for _ in range(width * height)]
    plain = model.grid_frame(uniform(width, height, 1, (5, 3, 0, 0)), pixels)
    noisy = model.grid_frame(uniform(width, height, 1, (5, 3, 9, 15)), pixels)
    assert plain.records == noisy.records


def test_zero_divisor_gives_zero_record():
    setting = uniform(128, 128, 0, (0, 7, 7, 7))
    frame = model.grid_frame(setting, [(439, 500, 500, 500)] * (128 * 128))
    assert all(record == (0, 0, 0, 0) for line in frame.records for cell in line for record in cell)

# COMPOSITE

def test_mul_identities():
    for value in range(1024):
        assert model.mul(value, 1023) == value
        assert model.mul(1023, value) == value
        assert model.mul(0, value) == 0

# WHOLE BLOCK

def test_flat_grey_between_slices():
    result = flat_outputs(uniform(128, 192), 370, (100, 100, 100))
    assert all(beat[2:] == (100, 100, 100) for beat in result.outputs)

    # every depth, within the two codes that the run floors can lose
    setting = uniform(128, 64)
    for depth in range(0, 1024, 53):
        result = flat_outputs(setting, depth, (100, 100, 100))
        assert all(abs(value - 100) <= 2 for beat in result.outputs for value in beat[2:]), depth


def test_partly_filled_frame():
    # short runs in the last column and row lose more than full ones, so allow 5 codes
    setting = uniform(100, 90)
    for depth in range(0, 1024, 73):
        result = flat_outputs(setting, depth, (100, 100, 100))
        assert all(abs(value - 100) <= 5 for beat in result.outputs for value in beat[2:]), depth
    for depth in (100, 439, 1000):
        result = flat_outputs(setting, depth, (1023, 1023, 1023))
        assert all(beat[2:] == (1023, 1023, 1023) for beat in result.outputs), depth


def test_color_on_exact_slice_is_exact():
    for radius, taps in ((0, (1, 0, 0, 0)), (1, (4, 2, 0, 0)), (3, (9, 7, 3, 1))):
        result = flat_outputs(uniform(192, 128, radius, taps), 439, (1023, 300, 700))
        assert all(beat[2:] == (1023, 300, 700) for beat in result.outputs)


def test_outputs_in_range_and_fast_slicing_matches():
    rng = random.Random(11)
    width, height = 192, 128
    slices = tuple(SliceSetting(rng.randint(0, 3), tuple(rng.randint(0, 15) for _ in range(4))) for _ in range(8))
    setting = FrameSetting(width, height, slices)
    splat, depth = frame_streams(width, height,
                                 lambda x, y: tuple(rng.randrange(1024) for _ in range(4)),
                                 lambda x, y: rng.randrange(1024))
    result = model.run_model([setting], splat, depth)
    frame = result.frames[0]
    for index, beat in enumerate(result.outputs):
        y, x = divmod(index, width)
        assert max(beat[2:]) <= 1023
        levels = model.trilinear(frame.words, setting.columns, setting.rows, x, y, depth[index][2])
        assert beat[2:] == model.divide(levels)


def test_frames_are_independent():
    rng = random.Random(5)
    settings = [uniform(128, 128, 2, (6, 4, 1, 0)), uniform(64, 192, 1, (4, 2, 0, 0))]
    streams = []
    for setting in settings:
        streams.append(frame_streams(setting.width, setting.height,
                                     lambda x, y: tuple(rng.randrange(1024) for _ in range(4)),
                                     lambda x, y: rng.randrange(1024)))
    together = model.run_model(settings, streams[0][0] + streams[1][0], streams[0][1] + streams[1][1])
    apart = [model.run_model([setting], *stream) for setting, stream in zip(settings, streams)]
    assert together.outputs == apart[0].outputs + apart[1].outputs

# STREAM MARKERS

def test_marker_rules():
    width, height = 64, 64
    setting = uniform(width, height)
    splat, depth = frame_streams(width, height, lambda x, y: (500, x * 16, y * 16, 512), lambda x, y: 500)
    clean = model.run_model([setting], splat, depth)
    assert clean.status == 0

    # junk before the start, early start, early and missing line ends
    faulty_splat = [(0, 1, 9, 9, 9, 9), (0, 0, 9, 9, 9, 9)] + splat
    faulty_splat[2 + 100] = (1,) + faulty_splat[2 + 100][1:]
    faulty_splat[2 + 200] = faulty_splat[2 + 200][:1] + (1,) + faulty_splat[2 + 200][2:]
    faulty_depth = [(0, 0, 3)] + depth
    faulty_depth[1 + 63] = (0, 0, 500)
    faulty_depth[1 + 300] = (1, 0, 500)
    result = model.run_model([setting], faulty_splat, faulty_depth)
    assert result.status == 0x3F
    assert result.splat_starts == [2]
    assert result.depth_starts == [1]
    assert result.outputs == clean.outputs

    # a line end fault alone
    only_line = list(splat)
    only_line[10] = (0, 1) + only_line[10][2:]
    assert model.run_model([setting], only_line, depth).status == model.STATUS_SPLAT_LINE


def test_register_round_trip():
    setting = FrameSetting(1920, 1080, tuple(SliceSetting(s & 3, (s + 1, 2, 3, 15)) for s in range(8)))
    registers = setting.registers()
    assert registers[0] == 0x04380780
    assert registers[2] == 0x0001f322
    assert FrameSetting.from_registers(registers) == setting

# GENERATED CASES

def test_stale_case_would_show_a_stale_merge():
    import gen_cases

    settings, splat, depth, result = gen_cases.build("stale")
    frame = result.frames[0]
    for s in (1, 7):
        assert any(frame.cells[s][0][0]) and any(frame.cells[s][8][0])
        assert not any(any(frame.cells[s][row][0]) for row in range(1, 8))

    # merge row 0's sums into row 8, as a register that missed the row end would
    for s in (1, 7):
        frame.cells[s][8][0] = [old + new for old, new in zip(frame.cells[s][0][0], frame.cells[s][8][0])]
    frame.blurred = model.blur_frame(frame.setting, frame.cells)
    frame.records = model.normalize_frame(frame.setting, frame.blurred)
    frame.words = model.composite_frame(frame.records)
    stale = model.slice_frame(frame.setting, frame.words, frame.depths)
    assert sum(a != b for a, b in zip(stale, result.outputs)) > 1000


def test_generated_files_are_current():
    import gen_cases
    from case_files import read_case

    for name in ("markers", "stale"):
        folder = os.path.join(gen_cases.CASES_DIR, name)
        case = read_case(folder)
        settings, splat, depth, result = gen_cases.build(name)
        assert case["settings"] == settings
        assert case["splat"] == splat and case["depth"] == depth
        assert case["expect"] == result.outputs
        assert case["status"] == result.status
        assert case["frame_start"] == result.splat_starts


if __name__ == "__main__":
    failed = 0
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
        except Exception as error:  # report every failure, then exit non-zero
            failed += 1
            print("FAIL %s: %r" % (name, error))
        else:
            print("pass %s" % name)
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    sys.exit(1 if failed else 0)
