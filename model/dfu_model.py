#!/usr/bin/env python3
import argparse
import os
import signal
import sys
from dataclasses import dataclass, field

SLICES = 8
CELL_SIZE = 64
FULL_SCALE = 1023
FRACTION_BITS = 10
FRACTION_MASK = (1 << FRACTION_BITS) - 1
FULL_CELL = 65472
WINDOW_SLOTS = 8
BANK_SLOTS = 4

STATUS_SPLAT_MISSING = 1 << 0
STATUS_SPLAT_EARLY = 1 << 1
STATUS_SPLAT_LINE = 1 << 2
STATUS_DEPTH_MISSING = 1 << 3
STATUS_DEPTH_EARLY = 1 << 4
STATUS_DEPTH_LINE = 1 << 5

# SETTINGS

@dataclass(frozen=True)
class SliceSetting:
    radius: int = 0
    taps: tuple = (1, 0, 0, 0)  # t0 to t3

    def active_taps(self):
        return tuple(tap if index <= self.radius else 0 for index, tap in enumerate(self.taps))

    def kernel(self):
        taps = self.active_taps()
        return [(offset, taps[abs(offset)]) for offset in range(-self.radius, self.radius + 1)]

    def register(self):
        t0, t1, t2, t3 = self.taps
        return (self.radius << 16) | (t3 << 12) | (t2 << 8) | (t1 << 4) | t0

    @classmethod
    def from_register(cls, value):
        taps = tuple((value >> (4 * index)) & 15 for index in range(4))
        return cls((value >> 16) & 3, taps)


@dataclass(frozen=True)
class FrameSetting:
    width: int = 3840
    height: int = 2160
    slices: tuple = tuple(SliceSetting() for _ in range(SLICES))

    def __post_init__(self):
        if not (64 <= self.width <= 4095 and 64 <= self.height <= 4095):
            raise ValueError("frame size %dx%d is reserved" % (self.width, self.height))
        if len(self.slices) != SLICES:
            raise ValueError("a frame setting needs %d slices" % SLICES)
        for entry in self.slices:
            if not 0 <= entry.radius <= 3 or len(entry.taps) != 4:
                raise ValueError("bad slice setting %r" % (entry,))
            if any(not 0 <= tap <= 15 for tap in entry.taps):
                raise ValueError("bad slice taps %r" % (entry,))

    @property
    def columns(self):
        return (self.width + CELL_SIZE - 1) // CELL_SIZE

    @property
    def rows(self):
        return (self.height + CELL_SIZE - 1) // CELL_SIZE

    def frame_register(self):
        return (self.height << 16) | self.width

    def registers(self):
        return [self.frame_register()] + [entry.register() for entry in self.slices]

    @classmethod
    def from_registers(cls, values):
        frame = values[0]
        slices = tuple(SliceSetting.from_register(value) for value in values[1:9])
        return cls(frame & 0xFFF, (frame >> 16) & 0xFFF, slices)

# STREAM MARKERS

@dataclass
class StreamFrames:
    frames: list = field(default_factory=list)  # payloads of every complete frame
    starts: list = field(default_factory=list)  # beat index taken as each frame start
    partial: list = None  # payloads of an unfinished last frame
    flags: int = 0


def parse_stream(beats, sizes, missing_flag, early_flag, line_flag):
    """Split a stream into frames by the block's own counters.

    Beats are (tuser, tlast, payload...). Frame k holds W * H beats, with (W, H) = sizes[k].
    """
    parsed = StreamFrames()
    pixels = None
    width = height = count = 0

    for index, beat in enumerate(beats):
        tuser, tlast = beat[0], beat[1]

        # frame start
        if pixels is None:
            if not tuser:
                parsed.flags |= missing_flag
                continue
            if len(parsed.frames) >= len(sizes):
                raise ValueError("beat %d starts frame %d, which has no settings" % (index, len(parsed.frames)))
            width, height = sizes[len(parsed.frames)]
            parsed.starts.append(index)
            pixels = []
            count = 0
        elif tuser:
            parsed.flags |= early_flag

        # line end check
        line_end = count % width == width - 1
        if bool(tlast) != line_end:
            parsed.flags |= line_flag

        pixels.append(tuple(beat[2:]))
        count += 1
        if count == width * height:
            parsed.frames.append(pixels)
            pixels = None

    parsed.partial = pixels
    return parsed

# SLICE COORDINATE

def slice_coordinate(depth):
    zq = (depth * 16 * (SLICES - 1)) >> 10
    return zq >> 4, zq & 15


def shares(depth):
    """(slice, share) pairs of a splat pixel; a zero share is no contribution."""
    index, fraction = slice_coordinate(depth)
    touched = [(index, 16 - fraction)]
    if fraction:
        touched.append((index + 1, fraction))
    return touched

# SPLAT CONTRIBUTIONS

def splat_frame(setting, pixels):
    """Cell sums per [slice][row][column] as [weight, B, G, R]."""
    width = setting.width
    height = setting.height
    columns = setting.columns
    rows = setting.rows
    cells = [[[[0, 0, 0, 0] for _ in range(columns)] for _ in range(rows)] for _ in range(SLICES)]
    in_flight = [None] * SLICES
    remainders = [None] * SLICES
    share_table = [shares(depth) for depth in range(1024)]

    for index, (depth, blue, green, red) in enumerate(pixels):
        y, x = divmod(index, width)
        row = y >> 6
        column = x >> 6
        values = (FULL_SCALE, blue, green, red)

        for slice_index, share in share_table[depth]:
            cell = cells[slice_index][row][column]
            carry = remainders[slice_index] if in_flight[slice_index] is cell else (0, 0, 0, 0)
            kept = []
            for k in range(4):
                total = values[k] * share + carry[k]
                cell[k] += total >> FRACTION_BITS
                kept.append(total & FRACTION_MASK)
            remainders[slice_index] = kept
            in_flight[slice_index] = cell

        # row end drops every slice's cell in flight
        if x == width - 1 and ((y & 63) == 63 or y == height - 1):
            in_flight = [None] * SLICES
            remainders = [None] * SLICES

    for plane in cells:
        for line in plane:
            for cell in line:
                assert max(cell) <= FULL_CELL, "cell sum %r exceeds a full cell" % (cell,)
    return cells

# BLUR

def blur_slice(sums, kernel, rows, columns):
    """Separable blur of one slice, cells outside the frame count as zero."""
    across = [[[0, 0, 0, 0] for _ in range(columns)] for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            total = across[row][column]
            for offset, tap in kernel:
                source = column + offset
                if tap and 0 <= source < columns:
                    cell = sums[row][source]
                    for k in range(4):
                        total[k] += tap * cell[k]

    blurred = [[[0, 0, 0, 0] for _ in range(columns)] for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            total = blurred[row][column]
            for offset, tap in kernel:
                source = row + offset
                if tap and 0 <= source < rows:
                    cell = across[source][column]
                    for k in range(4):
                        total[k] += tap * cell[k]
            assert max(total) < 1 << 30
    return blurred


def blur_frame(setting, cells):
    """Blurred sums per [slice][row][column] as [weight, B, G, R]."""
    return [blur_slice(cells[s], setting.slices[s].kernel(), setting.rows, setting.columns)
            for s in range(SLICES)]

# NORMALIZATION

def tap_coverage(index, count, kernel):
    return sum(tap for offset, tap in kernel if 0 <= index + offset < count)


def normalize_frame(setting, blurred):
    """Records per [row][column][slice] as (a, p_B, p_G, p_R)."""
    rows = setting.rows
    columns = setting.columns
    records = [[[None] * SLICES for _ in range(columns)] for _ in range(rows)]
    for s in range(SLICES):
        kernel = setting.slices[s].kernel()
        vertical = [tap_coverage(row, rows, kernel) for row in range(rows)]
        horizontal = [tap_coverage(column, columns, kernel) for column in range(columns)]
        for row in range(rows):
            for column in range(columns):
                divisor = CELL_SIZE * vertical[row] * horizontal[column]
                total = blurred[s][row][column]
                if divisor == 0:
                    record = (0, 0, 0, 0)
                else:
                    record = tuple(value // divisor for value in total)
                assert record[0] <= FULL_SCALE and max(record[1:]) <= record[0]
                records[row][column][s] = record
    return records

# COMPOSITE

def mul(x, y):
    z = x * y + 512
    return (z + (z >> 10)) >> 10


def composite_column(records):
    """Composited words of one cell column, front to back, as (A, P_B, P_G, P_R)."""
    alpha = 0
    premultiplied = [0, 0, 0]
    words = []
    for a, *colors in records:
        clear = FULL_SCALE - alpha
        for k in range(3):
            premultiplied[k] += mul(clear, colors[k])
        alpha += mul(clear, a)
        assert max(premultiplied) <= alpha <= FULL_SCALE
        words.append((alpha, *premultiplied))
    return words


def composite_frame(records):
    """Composited words per [row][column][slice]."""
    return [[composite_column(cell) for cell in line] for line in records]

# TRILINEAR SLICING

def axis_corners(position, count):
    offset = position - 32
    if offset < 0:
        return 0, 0, 0
    low = offset >> 6
    if low >= count - 1:
        return count - 1, count - 1, 0
    return low, low + 1, offset & 63


def trilinear(words, columns, rows, x, y, depth):
    """Interpolated (L_A, L_B, L_G, L_R) of one depth pixel."""
    c0, c1, fx = axis_corners(x, columns)
    r0, r1, fy = axis_corners(y, rows)
    s0, fz = slice_coordinate(depth)

    def across(row, s):
        return [words[row][c0][s][k] * (64 - fx) + words[row][c1][s][k] * fx for k in range(4)]

    def down(s):
        top = across(r0, s)
        bottom = across(r1, s)
        return [top[k] * (64 - fy) + bottom[k] * fy for k in range(4)]

    front = down(s0)
    back = down(s0 + 1)
    levels = tuple(front[k] * (16 - fz) + back[k] * fz for k in range(4))
    assert max(levels) < 1 << 26
    return levels


def divide(levels):
    """Output (B, G, R) from the interpolated levels."""
    alpha = levels[0]
    if alpha == 0:
        return 0, 0, 0
    return tuple(level * FULL_SCALE // alpha for level in levels[1:])


def slice_frame(setting, words, depths):
    """Output beats (tuser, tlast, B, G, R) of one depth frame.

    This is the arithmetic of trilinear(), made fast by working out the column
    step once per grid row and packing the four fields into 32-bit lanes of one
    integer. The levels stay below 2**26, so no lane carries into the next.
    """
    width = setting.width
    columns = setting.columns
    rows = setting.rows
    lane = 32
    lane_mask = (1 << lane) - 1

    def pack(word):
        return word[0] << (3 * lane) | word[1] << (2 * lane) | word[2] << lane | word[3]

    packed = [[[pack(word) for word in cell] for cell in line] for line in words]
    column_corners = [axis_corners(x, columns) for x in range(width)]
    across = []
    for row in range(rows):
        per_x = []
        for c0, c1, fx in column_corners:
            left = packed[row][c0]
            right = packed[row][c1]
            per_x.append([left[s] * (64 - fx) + right[s] * fx for s in range(SLICES)])
        across.append(per_x)
    slice_corners = [slice_coordinate(depth) for depth in range(1024)]

    outputs = []
    for index, (depth,) in enumerate(depths):
        y, x = divmod(index, width)
        r0, r1, fy = axis_corners(y, rows)
        s0, fz = slice_corners[depth]
        top = across[r0][x]
        bottom = across[r1][x]
        front = top[s0] * (64 - fy) + bottom[s0] * fy
        back = top[s0 + 1] * (64 - fy) + bottom[s0 + 1] * fy
        level = front * (16 - fz) + back * fz
        alpha = level >> (3 * lane)
        if alpha:
            blue = ((level >> (2 * lane)) & lane_mask) * FULL_SCALE // alpha
            green = ((level >> lane) & lane_mask) * FULL_SCALE // alpha
            red = (level & lane_mask) * FULL_SCALE // alpha
        else:
            blue = green = red = 0
        outputs.append((int(index == 0), int(x == width - 1), blue, green, red))
    return outputs

# WHOLE BLOCK

@dataclass
class FrameResult:
    setting: FrameSetting
    row_base: int  # grid rows of earlier frames since reset
    pixels: list
    cells: list = None
    blurred: list = None
    records: list = None
    words: list = None
    depths: list = None
    outputs: list = None

    def row_slot(self, row):
        return (self.row_base + row) % WINDOW_SLOTS

    def bank_slot(self, row):
        return (self.row_base + row) % BANK_SLOTS


@dataclass
class ModelResult:
    frames: list
    outputs: list
    status: int
    splat_starts: list
    depth_starts: list
    splat_partial: int  # beats taken into an unfinished splat frame
    depth_partial: int


def grid_frame(setting, pixels, row_base=0):
    frame = FrameResult(setting, row_base, pixels)
    frame.cells = splat_frame(setting, pixels)
    frame.blurred = blur_frame(setting, frame.cells)
    frame.records = normalize_frame(setting, frame.blurred)
    frame.words = composite_frame(frame.records)
    return frame


def run_model(settings, splat_beats, depth_beats):
    sizes = [(setting.width, setting.height) for setting in settings]
    splat = parse_stream(splat_beats, sizes, STATUS_SPLAT_MISSING, STATUS_SPLAT_EARLY, STATUS_SPLAT_LINE)
    depth = parse_stream(depth_beats, sizes, STATUS_DEPTH_MISSING, STATUS_DEPTH_EARLY, STATUS_DEPTH_LINE)

    depth_frames = list(depth.frames)
    if depth.partial is not None:
        depth_frames.append(depth.partial)
    if len(depth_frames) > len(splat.frames):
        raise ValueError("depth frame %d pairs with a splat frame that never completes" % len(splat.frames))

    frames = []
    outputs = []
    row_base = 0
    for k, pixels in enumerate(splat.frames):
        frame = grid_frame(settings[k], pixels, row_base)
        row_base += settings[k].rows
        if k < len(depth_frames):
            frame.depths = depth_frames[k]
            frame.outputs = slice_frame(settings[k], frame.words, frame.depths)
            outputs.extend(frame.outputs)
        frames.append(frame)

    return ModelResult(
        frames=frames,
        outputs=outputs,
        status=splat.flags | depth.flags,
        splat_starts=splat.starts,
        depth_starts=depth.starts,
        splat_partial=len(splat.partial) if splat.partial is not None else 0,
        depth_partial=len(depth.partial) if depth.partial is not None else 0,
    )

# DUMPS

def word_hex(values, bits):
    word = 0
    for value in values:
        word = (word << bits) | value
    return format(word, "0%dx" % (len(values) * bits // 4))


def dump_cells(frame, number, slices, out):
    out.write("# frame slice row column slot macro address weight B G R word\n")
    for s in slices:
        for row in range(frame.setting.rows):
            slot = frame.row_slot(row)
            for column in range(frame.setting.columns):
                cell = frame.cells[s][row][column]
                address = (slot >> 2) * 64 + column
                out.write("%d %d %d %d %d %d %03x %d %d %d %d %s\n" % (
                    number, s, row, column, slot, slot & 3, address, *cell, word_hex(cell, 16)))


def dump_blurred(frame, number, slices, out):
    out.write("# frame slice row column weight B G R\n")
    for s in slices:
        for row in range(frame.setting.rows):
            for column in range(frame.setting.columns):
                out.write("%d %d %d %d %d %d %d %d\n" % (number, s, row, column, *frame.blurred[s][row][column]))


def dump_records(frame, number, slices, out):
    out.write("# frame row column slice a p_B p_G p_R cell_data\n")
    for row in range(frame.setting.rows):
        for column in range(frame.setting.columns):
            for s in slices:
                record = frame.records[row][column][s]
                out.write("%d %d %d %d %d %d %d %d %s\n" % (
                    number, row, column, s, *record, word_hex(record, 10)))


def dump_composite(frame, number, slices, out):
    out.write("# frame row column slice slot bank address A P_B P_G P_R word\n")
    for row in range(frame.setting.rows):
        slot = frame.bank_slot(row)
        for column in range(frame.setting.columns):
            for s in slices:
                word = frame.words[row][column][s]
                bank = ((slot & 1) << 2) | ((column & 1) << 1) | (s & 1)
                address = ((slot >> 1) << 7) | ((column >> 1) << 2) | (s >> 1)
                out.write("%d %d %d %d %d %d %02x %d %d %d %d %s\n" % (
                    number, row, column, s, slot, bank, address, *word, word_hex(word, 16)))


def dump_output(frame, number, out):
    out.write("# frame y x depth tuser tlast B G R\n")
    if frame.outputs is None:
        return
    width = frame.setting.width
    for index, beat in enumerate(frame.outputs):
        y, x = divmod(index, width)
        out.write("%d %d %d %d %d %d %d %d %d\n" % (number, y, x, frame.depths[index][0], *beat))

# COMMAND LINE

def check_case(case, result, out):
    failures = 0
    if result.status != case["status"]:
        out.write("STATUS %02x, case expects %02x\n" % (result.status, case["status"]))
        failures += 1
    if result.splat_starts != case["frame_start"]:
        out.write("frame starts %r, case expects %r\n" % (result.splat_starts, case["frame_start"]))
        failures += 1
    if len(result.outputs) != len(case["expect"]):
        out.write("%d output beats, case expects %d\n" % (len(result.outputs), len(case["expect"])))
        failures += 1
    shown = 0
    for index, (model_beat, case_beat) in enumerate(zip(result.outputs, case["expect"])):
        if model_beat != case_beat:
            failures += 1
            if shown < 10:
                out.write("beat %d: model %r, case %r\n" % (index, model_beat, case_beat))
                shown += 1
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Igualada-DFU reference model")
    parser.add_argument("--case", required=True, help="case folder, such as tests/cases/basic")
    parser.add_argument("--dump", action="append", default=[],
                        choices=["cells", "blurred", "records", "composite", "output", "status"])
    parser.add_argument("--frame", type=int, action="append", help="frame to dump (default: all)")
    parser.add_argument("--slice", type=int, action="append", help="slice to dump (default: all)")
    parser.add_argument("--check", action="store_true", help="compare with expect.hex and status.hex")
    args = parser.parse_args(argv)

    # leave quietly when a pager or head closes the pipe
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from case_files import read_case

    case = read_case(args.case)
    result = run_model(case["settings"], case["splat"], case["depth"])
    out = sys.stdout
    chosen = args.frame if args.frame else range(len(result.frames))
    slices = args.slice if args.slice else range(SLICES)
    if any(not 0 <= number < len(result.frames) for number in chosen):
        parser.error("the case has %d frames" % len(result.frames))
    if any(not 0 <= s < SLICES for s in slices):
        parser.error("slices are 0 to %d" % (SLICES - 1))

    for name in args.dump:
        if name == "status":
            out.write("STATUS %02x splat_starts %s depth_starts %s\n" % (
                result.status, result.splat_starts, result.depth_starts))
            continue
        for number in chosen:
            frame = result.frames[number]
            if name == "cells":
                dump_cells(frame, number, slices, out)
            elif name == "blurred":
                dump_blurred(frame, number, slices, out)
            elif name == "records":
                dump_records(frame, number, slices, out)
            elif name == "composite":
                dump_composite(frame, number, slices, out)
            else:
                dump_output(frame, number, out)

    line = "%s: %d output beats, STATUS %02x" % (args.case, len(result.outputs), result.status)
    if not args.check:
        out.write(line + "\n")
        return 0
    failures = check_case(case, result, out)
    out.write("%s, %s\n" % (line, "match" if failures == 0 else "%d mismatches" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
