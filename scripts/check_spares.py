#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import time
from collections import defaultdict

# CLUSTER MIX

MIX = (
    ("nand2", "NAND2x1", 2),
    ("nor2", "NOR2x1", 2),
    ("inv1", "INVx1", 2),
    ("inv4", "INVx4", 1),
    ("buf2", "BUFx2", 1),
    ("buf4", "BUFx4", 1),
    ("aoi21", "AOI21x1", 1),
    ("oai21", "OAI21x1", 1),
    ("xor2", "XOR2x1", 1),
    ("ao22", "AO22x1", 1),
    ("flop", "SDFHx1", 1),
    ("tiehi", "TIEHIx1", 1),
    ("tielo", "TIELOx1", 1),
)
SPARE_VT = "_ASAP7_75t_L"
REGISTER_PREFIXES = ("DFF", "SDF")

SPARE_NAME = re.compile(r"spare_(c\d\d)_([a-z0-9]+)_(\d+)$")
ALT_NAME = re.compile(r"rev_alt_(\d+)$")
BIT_NAME = re.compile(r"(?:^|[./])u_reg_file[./]u_revision[./]g_bit\[(\d+)\][./]g_(hi|lo)[./]u_tie$")
REVISION = 0x01
REVISION_BITS = 8
ALT_DISTANCE = 3.0

MAP_COLUMNS = ("kind", "cluster", "name", "master", "x_um", "y_um", "orient", "tie_net", "clock_net")
# the map of a layout after a metal change has a tenth column: used or -
USE_COLUMN = "use"
KINDS = ("gate", "flop", "tiehi", "tielo", "rev_bit", "rev_alt")
TOLERANCE = 0.001 + 1e-9
SHOWN = 5

# (a, b, c, d) takes (x, y) to (a x + b y, c x + d y)
TURNS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}
SUPPLY_USES = ("POWER", "GROUND")


def plain(name):
    return name.replace("\\", "") if "\\" in name else name


def is_spare(name):
    return name.startswith("spare_") or name.startswith("rev_alt_")


def map_kind(part):
    return part if part in ("flop", "tiehi", "tielo") else "gate"


def cluster_cells(cluster):
    cells = {}
    for part, cell, count in MIX:
        for index in range(count):
            cells[f"spare_{cluster}_{part}_{index}"] = (part, cell + SPARE_VT)
    return cells


def turn(box, orient):
    a, b, c, d = TURNS[orient]
    xs = (a * box[0] + b * box[1], a * box[2] + b * box[3])
    ys = (c * box[0] + d * box[1], c * box[2] + d * box[3])
    return min(xs), min(ys), max(xs), max(ys)


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


# LEF READER

NAMED_BLOCKS = {"LAYER", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"}


class Macro:
    __slots__ = ("size", "pins")

    def __init__(self):
        self.size = None
        self.pins = {}

    def signal_pins(self, directions):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction in directions and use not in SUPPLY_USES and pin not in ("VDD", "VSS")]

    def inputs(self):
        return self.signal_pins(("INPUT",))

    def outputs(self):
        return self.signal_pins(("OUTPUT", "INOUT"))

    def clocks(self):
        return [pin for pin in self.inputs() if pin == "CLK" or self.pins[pin][1] == "CLOCK"]


class Library:
    def __init__(self, paths):
        self.macros = {}
        self.vias = {}
        self.errors = []
        for path in paths:
            self.read(path)

    def read(self, path):
        words = []
        with open(path) as handle:
            for line in handle:
                if "#" in line:
                    line = line[:line.index("#")]
                words.extend(line.split())
        index = 0
        before = len(self.macros) + len(self.vias)
        try:
            while index < len(words):
                word = words[index]
                if word == "MACRO":
                    index = self.macro(words, index + 1)
                elif word == "VIA":
                    index = self.via(words, index + 1)
                elif word in NAMED_BLOCKS or word in KEYWORD_BLOCKS:
                    end = words[index + 1] if word in NAMED_BLOCKS else word
                    index += 1
                    while not (words[index] == "END" and words[index + 1] == end):
                        index += 1
                    index += 2
                elif word == "BEGINEXT":
                    index = words.index("ENDEXT", index) + 1
                elif word == "END":
                    index += 2
                else:
                    index = words.index(";", index) + 1
        except (IndexError, ValueError):
            self.errors.append(f"{path}: LEF ends inside a statement near word {index}")
        if len(self.macros) + len(self.vias) == before:
            self.errors.append(f"{path}: no MACRO or VIA read")

    def macro(self, words, index):
        name = words[index]
        macro = Macro()
        index += 1
        while not (words[index] == "END" and words[index + 1] == name):
            word = words[index]
            if word == "SIZE":
                macro.size = (float(words[index + 1]), float(words[index + 3]))
                index += 4
            elif word == "PIN":
                index = self.pin(words, index + 1, macro)
            else:
                index += 1
        self.macros[name] = macro
        return index + 2

    @staticmethod
    def pin(words, index, macro):
        name = words[index]
        direction, use = None, "SIGNAL"
        index += 1
        while not (words[index] == "END" and words[index + 1] == name):
            if words[index] == "DIRECTION":
                direction = words[index + 1]
                index += 2
            elif words[index] == "USE":
                use = words[index + 1]
                index += 2
            else:
                index += 1
        macro.pins[name] = (direction, use)
        return index + 2

    def via(self, words, index):
        name = words[index]
        rects = []
        layer = None
        generated = False
        index += 1
        while not (words[index] == "END" and words[index + 1] == name):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                index += 2
            elif word == "RECT":
                index += 1
                if words[index] == "MASK":
                    index += 2
                x0, y0, x1, y1 = (float(value) for value in words[index:index + 4])
                rects.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                index += 4
            elif word == "POLYGON":
                end = words.index(";", index)
                values = [float(value) for value in words[index + 1:end] if value != "MASK"]
                rects.append((layer, (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))))
                index = end
            elif word == "VIARULE":
                generated = True
                index = words.index(";", index)
            else:
                index += 1

        # a LEF via made from a rule has no shapes listed, so it counts as unknown
        self.vias[name] = None if generated else rects
        return index + 2


# DEF READER

TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                  "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}
READ_SECTIONS = {"COMPONENTS", "NETS", "SPECIALNETS", "SCANCHAINS", "VIAS"}
SKIPPED_SECTIONS = {"PINS", "PINPROPERTIES", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SLOTS",
                    "NONDEFAULTRULES", "STYLES", "PROPERTYDEFINITIONS"}
NEEDED_SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS")
VIA_RULE_FIELDS = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                   "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}


class Net:
    __slots__ = ("use", "pins", "ports")

    def __init__(self):
        self.use = None
        self.pins = []
        self.ports = []


def point(tokens, index, last):
    x, y = tokens[index + 1], tokens[index + 2]
    x = last[0] if x == "*" else float(x)
    y = last[1] if y == "*" else float(y)
    index += 3
    extension = 0.0
    if tokens[index] != ")":
        extension = float(tokens[index])
        index += 1
    if tokens[index] != ")":
        raise ValueError(f"bad point at '{tokens[index]}'")
    return (x, y, extension), index + 1


def segment(start, end, width):
    half = width / 2
    if start[1] == end[1]:
        left, right = sorted((start, end))
        return left[0] - left[2], left[1] - half, right[0] + right[2], right[1] + half
    if start[0] == end[0]:
        low, high = sorted((start, end), key=lambda corner: corner[1])
        return low[0] - half, low[1] - low[2], high[0] + half, high[1] + high[2]
    return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


class Design:
    def __init__(self, path, strap_layer, lef_vias):
        self.path = path
        self.strap_layer = strap_layer
        self.lef_vias = lef_vias
        self.name = None
        self.units = None
        self.sections = set()
        self.components = {}
        self.nets = {}
        self.pin_nets = defaultdict(list)
        self.special_nets = {}
        self.strap_shapes = []
        self.vias = {}
        self.unknown_vias = set()
        self.scan = None
        self.errors = []
        self.ended = False
        self.net = None
        self.net_name = None
        self.group = None
        self.wiring = False
        self.previous = None
        self.read()

    def error(self, number, text):
        self.errors.append(f"line {number}: {text}")

    def read(self):
        section = None
        expected = None
        count = 0
        statement = []
        number = 0
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue

                # top level
                if section is None:
                    if self.ended:
                        self.error(number, "text after END DESIGN")
                        break
                    if not statement:
                        keyword = words[0]
                        if keyword == "END" and words[1:2] == ["DESIGN"]:
                            self.ended = True
                            continue
                        if keyword in READ_SECTIONS or keyword in SKIPPED_SECTIONS:
                            section, count, expected = keyword, 0, None
                            if keyword in self.sections:
                                self.error(number, f"second {keyword} section")
                            self.sections.add(keyword)
                            if keyword == "SCANCHAINS":
                                self.scan = set()
                            if keyword != "PROPERTYDEFINITIONS":
                                if len(words) == 3 and words[1].isdigit() and words[2] == ";":
                                    expected = int(words[1])
                                else:
                                    self.error(number, f"bad {keyword} header")
                            continue
                        if keyword == "BEGINEXT":
                            section = keyword
                            continue
                        if keyword not in TOP_STATEMENTS:
                            self.error(number, f"unknown statement {keyword}")
                    statement.extend(words)
                    if statement[-1] == ";":
                        self.top_statement(statement, number)
                        statement = []
                    continue

                # sections passed over
                if section == "BEGINEXT":
                    if words[0] == "ENDEXT":
                        section = None
                    continue
                if section in SKIPPED_SECTIONS:
                    if words[0] == "END" and words[1:2] == [section]:
                        section = None
                    continue

                # nets, line by line so that routed wiring is not kept
                if section == "NETS":
                    while words:
                        if self.net is None:
                            if words[0] == "END":
                                self.close(section, words, expected, count, number)
                                section = None
                                break
                            if words[0] != "-" or len(words) < 2:
                                self.error(number, f"unparsed line in NETS: {line.strip()[:60]}")
                                break
                            self.start_net(words[1])
                            count += 1
                            words = words[2:]
                        elif self.wiring and ";" not in words and "USE" not in words:
                            break
                        words = self.net_words(words, number)
                    continue

                # components, special nets, scan chains, vias
                if not statement:
                    if words[0] == "END":
                        self.close(section, words, expected, count, number)
                        section = None
                        continue
                    if words[0] != "-":
                        self.error(number, f"unparsed line in {section}: {line.strip()[:60]}")
                        continue
                if ";" not in words:
                    statement.extend(words)
                    continue
                for word in words:
                    statement.append(word)
                    if word == ";":
                        self.statement(section, statement, number)
                        count += 1
                        statement = []

        if section is not None:
            self.error(number, f"file ends inside {section}")
        elif statement:
            self.error(number, "file ends inside a statement")
        elif not self.ended:
            self.error(number, "no END DESIGN")
        if self.units is None:
            self.errors.append("no UNITS DISTANCE MICRONS statement")
        for needed in NEEDED_SECTIONS:
            if needed not in self.sections:
                self.errors.append(f"no {needed} section")

    def top_statement(self, words, number):
        if words[0] == "UNITS":
            if len(words) >= 4 and words[1:3] == ["DISTANCE", "MICRONS"]:
                self.units = int(float(words[3]))
            else:
                self.error(number, "unparsed UNITS statement")
        elif words[0] == "DESIGN" and len(words) > 1:
            self.name = words[1]

    def close(self, section, words, expected, count, number):
        if words[1:2] != [section]:
            self.error(number, f"'{' '.join(words)}' inside {section}")
        elif expected is not None and count != expected:
            self.error(number, f"{section} declares {expected} entries, {count} read")

    def statement(self, section, tokens, number):
        if tokens[0] != "-" or len(tokens) < 3:
            self.error(number, f"unparsed {section} entry")
        elif section == "COMPONENTS":
            self.component(tokens, number)
        elif section == "SPECIALNETS":
            self.special(tokens, number)
        elif section == "VIAS":
            self.via(tokens, number)
        elif section == "SCANCHAINS":
            self.scan.update(plain(token) for token in tokens[2:])

    # components
    def component(self, tokens, number):
        name = plain(tokens[1])
        master = tokens[2]
        status = x = y = orient = None
        index = 3
        try:
            while index < len(tokens):
                if tokens[index] != "+":
                    index += 1
                    continue
                key = tokens[index + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in TURNS:
                        raise ValueError("bad placement")
                    x, y = float(tokens[index + 3]), float(tokens[index + 4])
                    status, orient = key, tokens[index + 6]
                    index += 7
                    continue
                if key == "UNPLACED":
                    status = key
                index += 2
        except (IndexError, ValueError) as problem:
            self.error(number, f"component {name}: {problem}")
        if name in self.components:
            self.error(number, f"component {name} listed twice")
        self.components[name] = (master, status, x, y, orient)

    # nets
    def start_net(self, name):
        self.net_name = plain(name)
        self.net = Net()
        self.group = None
        self.wiring = False
        self.previous = None

    def net_words(self, words, number):
        net = self.net
        index = 0
        while index < len(words):
            word = words[index]
            index += 1
            if word == ";":
                if self.group is not None:
                    self.error(number, f"net {self.net_name}: ';' inside a connection")
                if self.net_name in self.nets:
                    self.error(number, f"net {self.net_name} listed twice")
                self.nets[self.net_name] = net
                self.net = None
                return words[index:]
            if self.group is not None:
                if word == ")":
                    self.connect(self.group, number)
                    self.group = None
                else:
                    self.group.append(word)
            elif self.wiring:
                if self.previous == "+" and word == "USE" and index < len(words):
                    net.use = words[index]
            elif word == "(":
                self.group = []
            elif word == "+":
                self.wiring = True
            elif word != "MUSTJOIN":
                self.error(number, f"net {self.net_name}: unexpected '{word}'")
            self.previous = word
        return []

    def connect(self, group, number):
        if len(group) < 2 or group[0] == "*":
            self.error(number, f"net {self.net_name}: unsupported connection ( {' '.join(group)} )")
        elif group[0] == "PIN":
            self.net.ports.append(group[1])
        else:
            pin = (plain(group[0]), group[1])
            self.net.pins.append(pin)
            self.pin_nets[pin].append(self.net_name)

    # special nets
    def special(self, tokens, number):
        name = plain(tokens[1])
        use = None
        shapes = []
        index = 2
        try:
            while index < len(tokens):
                word = tokens[index]
                if word == ";":
                    break
                if word == "(":
                    index = tokens.index(")", index) + 1
                    continue
                if word != "+":
                    raise ValueError(f"unexpected '{word}'")
                key = tokens[index + 1]
                index += 2
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    if key == "SHIELD":
                        index += 1
                    index = self.wire(tokens, index, shapes)
                elif key in ("RECT", "POLYGON"):
                    layer = tokens[index]
                    index += 1
                    if tokens[index] == "+" and tokens[index + 1] == "MASK":
                        index += 3
                    corners = []
                    while tokens[index] == "(":
                        corner, index = point(tokens, index, corners[-1] if corners else None)
                        corners.append(corner)
                    if layer == self.strap_layer:
                        shapes.append((layer, min(c[0] for c in corners), min(c[1] for c in corners),
                                       max(c[0] for c in corners), max(c[1] for c in corners)))
                elif key == "VIA":
                    via = tokens[index]
                    index += 1
                    orient = "N"
                    if tokens[index] in TURNS:
                        orient = tokens[index]
                        index += 1
                    while tokens[index] == "(":
                        corner, index = point(tokens, index, None)
                        self.place_via(via, corner, orient, 1, 1, (0, 0), shapes)
                elif key == "USE":
                    use = tokens[index]
                    index += 1
                else:
                    while tokens[index] not in ("+", ";"):
                        index += 1
        except (IndexError, ValueError, TypeError) as problem:
            self.error(number, f"special net {name}: {problem}")
        self.special_nets[name] = use
        if name in ("VDD", "VSS") or use in SUPPLY_USES:
            self.strap_shapes.extend((name,) + shape for shape in shapes)

    def wire(self, tokens, index, shapes):
        layer, width = tokens[index], float(tokens[index + 1])
        index += 2
        last = None
        while index < len(tokens):
            word = tokens[index]
            if word == "+":
                if tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                return index
            if word == ";":
                return index
            if word == "NEW":
                layer, width = tokens[index + 1], float(tokens[index + 2])
                index += 3
                last = None
                continue
            if word == "MASK":
                index += 2
                continue
            if word == "(":
                corner, index = point(tokens, index, last)
                if last is not None and layer == self.strap_layer:
                    shapes.append((layer,) + segment(last, corner, width))
                last = corner
                continue

            # a via at the last point
            if last is None:
                raise ValueError(f"via {word} before any point")
            index += 1
            orient = "N"
            if tokens[index] in TURNS:
                orient = tokens[index]
                index += 1
            columns, rows, step = 1, 1, (0.0, 0.0)
            if tokens[index] == "DO":
                columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                step = (float(tokens[index + 5]), float(tokens[index + 6]))
                index += 7
            self.place_via(word, last, orient, columns, rows, step, shapes)
        return index

    def place_via(self, name, at, orient, columns, rows, step, shapes):
        rects = self.vias.get(name)
        scale = 1.0
        if rects is None:
            rects = self.lef_vias.get(name)
            scale = float(self.units or 1000)
        if rects is None:
            self.unknown_vias.add(name)
            return
        for layer, box in rects:
            if layer != self.strap_layer:
                continue
            x0, y0, x1, y1 = turn(tuple(value * scale for value in box), orient)
            for column in range(columns):
                for row in range(rows):
                    dx, dy = at[0] + column * step[0], at[1] + row * step[1]
                    shapes.append((layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy))

    # vias
    def via(self, tokens, number):
        name = tokens[1]
        rects = []
        rule = {}
        index = 2
        try:
            while tokens[index] != ";":
                if tokens[index] != "+":
                    raise ValueError(f"unexpected '{tokens[index]}'")
                key = tokens[index + 1]
                index += 2
                if key in ("RECT", "POLYGON"):
                    layer = tokens[index]
                    index += 1
                    if tokens[index] == "+" and tokens[index + 1] == "MASK":
                        index += 3
                    corners = []
                    while tokens[index] == "(":
                        corner, index = point(tokens, index, corners[-1] if corners else None)
                        corners.append(corner)
                    rects.append((layer, (min(c[0] for c in corners), min(c[1] for c in corners),
                                          max(c[0] for c in corners), max(c[1] for c in corners))))
                elif key in VIA_RULE_FIELDS:
                    rule[key] = tokens[index:index + VIA_RULE_FIELDS[key]]
                    index += VIA_RULE_FIELDS[key]
                else:
                    raise ValueError(f"unknown field {key}")
            if "VIARULE" in rule:
                rects.extend(self.generated_via(rule))
        except (IndexError, ValueError, KeyError) as problem:
            self.error(number, f"via {name}: {problem}")
        self.vias[name] = rects

    @staticmethod
    def generated_via(rule):
        cut_x, cut_y = (float(value) for value in rule["CUTSIZE"])
        space_x, space_y = (float(value) for value in rule["CUTSPACING"])
        bottom, _, top = rule["LAYERS"]
        enclosure = [float(value) for value in rule["ENCLOSURE"]]
        rows, columns = (int(value) for value in rule.get("ROWCOL", ("1", "1")))
        origin = [float(value) for value in rule.get("ORIGIN", ("0", "0"))]
        offset = [float(value) for value in rule.get("OFFSET", ("0", "0", "0", "0"))]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        rects = []
        for layer, side in ((bottom, 0), (top, 2)):
            x = origin[0] + offset[side]
            y = origin[1] + offset[side + 1]
            grow_x, grow_y = width / 2 + enclosure[side], height / 2 + enclosure[side + 1]
            rects.append((layer, (x - grow_x, y - grow_y, x + grow_x, y + grow_y)))
        return rects


# SPARE MAP

def read_changes(path):
    """Pins of a metal change: {(instance, pin): net or None}."""
    pins, errors = {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 3:
                errors.append(f"changes line {number}: {len(words)} fields, not 3")
                continue
            net, inst, pin = words
            pins[(plain(inst), pin)] = None if net == "-" else plain(net)
    if not pins and not errors:
        errors.append("change list has no pins")
    return pins, errors


def read_map(path):
    rows, errors = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\r\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = text.split("\t")
            if tuple(fields) in (MAP_COLUMNS, MAP_COLUMNS + (USE_COLUMN,)):
                continue
            if len(fields) not in (len(MAP_COLUMNS), len(MAP_COLUMNS) + 1):
                errors.append(f"map line {number}: {len(fields)} fields, not {len(MAP_COLUMNS)} or {len(MAP_COLUMNS) + 1}")
                continue
            row = dict(zip(MAP_COLUMNS + (USE_COLUMN,), fields))
            row.setdefault(USE_COLUMN, "-")
            if row[USE_COLUMN] not in ("-", "used"):
                errors.append(f"map line {number}: use {row[USE_COLUMN]}, not used or -")
                continue
            if row["kind"] not in KINDS:
                errors.append(f"map line {number}: unknown kind {row['kind']}")
                continue
            try:
                row["x"], row["y"] = float(row["x_um"]), float(row["y_um"])
            except ValueError:
                errors.append(f"map line {number}: bad place {row['x_um']} {row['y_um']}")
                continue
            row["name"] = plain(row["name"])
            row["tie"] = plain(row["tie_net"])
            row["clock"] = plain(row["clock_net"])
            rows.append(row)
    if not rows and not errors:
        errors.append("map has no rows")
    return rows, errors


# RULES

class Check:
    def __init__(self, design, library, rows, args):
        self.design = design
        self.library = library
        self.rows = rows
        self.args = args
        self.units = float(design.units or 1000)
        self.components = design.components
        self.nets = design.nets
        self.spares = sorted(name for name in self.components if is_spare(name))
        self.by_name = {}
        for row in rows:
            self.by_name.setdefault(row["name"], row)
        self.failed = []
        # pins and cells that a metal change took into use
        self.used_pins = getattr(args, "used_pins", {}) or {}
        self.used_cells = {inst for inst, _ in self.used_pins}

    def result(self, rule, needs, run):
        missing = [f"no {section} section" for section in needs if section not in self.design.sections]
        if missing:
            problems, summary = missing, ""
        else:
            try:
                problems, summary = run()
            except Exception as problem:
                problems, summary = [f"internal error {type(problem).__name__}: {problem}"], ""
        if problems:
            more = f" (+{len(problems) - SHOWN} more)" if len(problems) > SHOWN else ""
            print(f"{rule}: FAIL {len(problems)} problem{'s' if len(problems) > 1 else ''}: "
                  + "; ".join(problems[:SHOWN]) + more)
            self.failed.append(rule)
        else:
            print(f"{rule}: PASS {summary}")

    def macro(self, name, problems):
        master = self.components[name][0]
        macro = self.library.macros.get(master)
        if macro is None:
            problems.append(f"{name}: no LEF macro {master}")
        return macro

    def box(self, name):
        master, _, x, y, orient = self.components[name]
        macro = self.library.macros.get(master)
        if x is None or macro is None or macro.size is None:
            return None
        width, height = (size * self.units for size in macro.size)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def centre(self, name):
        box = self.box(name)
        return None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def direction(self, name, pin):
        macro = self.library.macros.get(self.components[name][0]) if name in self.components else None
        if macro is None or pin not in macro.pins:
            return "unknown"
        return macro.pins[pin][0]

    def open_outputs(self, name, problems):
        macro = self.macro(name, problems)
        if macro is None:
            return 0
        for pin in macro.outputs():
            for net_name in self.design.pin_nets.get((name, pin), []):
                net = self.nets[net_name]
                others = len(net.pins) + len(net.ports) - 1
                if others:
                    problems.append(f"{name} {pin} drives {net_name} with {others} other pin{'s' * (others > 1)}")
        return len(macro.outputs())

    def clusters_found(self):
        found = set()
        for name in self.spares:
            match = SPARE_NAME.match(name)
            if match:
                found.add(match.group(1))
        return sorted(found)

    def placement(self):
        problems = []
        seen = set()
        for row in self.rows:
            name = row["name"]
            if name in seen:
                problems.append(f"{name} listed twice in the map")
                continue
            seen.add(name)
            cell = self.components.get(name)
            if cell is None:
                problems.append(f"{name} not in DEF")
                continue
            master, status, x, y, orient = cell
            if master != row["master"]:
                problems.append(f"{name} is {master} in DEF, {row['master']} in map")
            if status != "FIXED":
                problems.append(f"{name} is {status or 'without placement'}, not FIXED")
            if x is None:
                continue
            if abs(x / self.units - row["x"]) > TOLERANCE or abs(y / self.units - row["y"]) > TOLERANCE:
                problems.append(f"{name} at ({x / self.units:.3f}, {y / self.units:.3f}) in DEF, "
                                f"({row['x']:.3f}, {row['y']:.3f}) in map")
            if orient != row["orient"]:
                problems.append(f"{name} is {orient} in DEF, {row['orient']} in map")
        problems += [f"{name} in DEF, not in map" for name in self.spares if name not in seen]
        return problems, f"{len(seen)} map rows placed as in the DEF and FIXED, {len(self.spares)} spare cells in DEF"

    def clusters(self):
        problems = []
        wanted = [f"c{index:02d}" for index in range(self.args.clusters)]
        in_def = defaultdict(set)
        in_map = defaultdict(dict)
        for name in self.spares:
            if name.startswith("rev_alt_"):
                continue
            match = SPARE_NAME.match(name)
            if match is None:
                problems.append(f"{name} is not named spare_cNN_KIND_I")
            else:
                in_def[match.group(1)].add(name)
        for row in self.rows:
            if row["kind"] not in ("rev_bit", "rev_alt"):
                in_map[row["cluster"]][row["name"]] = row
        found = set(in_def) | set(in_map)
        if set(wanted) - found:
            problems.append("missing clusters " + " ".join(sorted(set(wanted) - found)))
        if found - set(wanted):
            problems.append("unexpected clusters " + " ".join(sorted(found - set(wanted))))

        not_lvt = [name for name in self.spares if not name.startswith("rev_alt_")
                   and not self.components[name][0].endswith(SPARE_VT)]
        if not_lvt:
            problems.append(f"{len(not_lvt)} spare cell{'s' * (len(not_lvt) > 1)} not LVT, "
                            f"first {not_lvt[0]} {self.components[not_lvt[0]][0]}")
        for cluster in wanted:
            cells = cluster_cells(cluster)
            for name in sorted(set(cells) - in_def[cluster]):
                problems.append(f"{name} not in DEF")
            for name in sorted(in_def[cluster] - set(cells)):
                problems.append(f"{name} in DEF is outside the cluster mix")
            for name in sorted(in_def[cluster] & set(cells)):
                master = self.components[name][0]
                if master != cells[name][1]:
                    problems.append(f"{name} is {master}, not {cells[name][1]}")
            rows = in_map.get(cluster, {})
            for name in sorted(set(cells) - set(rows)):
                problems.append(f"{name} not in map cluster {cluster}")
            for name, row in sorted(rows.items()):
                if name not in cells:
                    problems.append(f"{name} in map cluster {cluster} is outside the cluster mix")
                    continue
                part, master = cells[name]
                if row["kind"] != map_kind(part):
                    problems.append(f"{name} has kind {row['kind']} in map, not {map_kind(part)}")
                if row["master"] != master:
                    problems.append(f"{name} has master {row['master']} in map, not {master}")
        return problems, f"{len(wanted)} clusters of {sum(count for _, _, count in MIX)} cells, the full mix, all LVT"

    def ties(self):
        problems = []
        pins = 0
        clusters = self.clusters_found()
        for cluster in clusters:
            net_name = f"spare_{cluster}_lo"
            expected = set()
            for name, (part, _) in cluster_cells(cluster).items():
                if name not in self.components or part == "tiehi":
                    continue
                macro = self.macro(name, problems)
                if macro is None:
                    continue
                if part == "tielo":
                    expected.update((name, pin) for pin in macro.outputs())
                else:
                    clocks = macro.clocks() if part == "flop" else []
                    expected.update((name, pin) for pin in macro.inputs()
                                    if pin not in clocks and (name, pin) not in self.used_pins)
            for row in self.rows:
                if row["cluster"] != cluster or row["kind"] in ("rev_bit", "rev_alt"):
                    continue
                if row["name"] in self.used_cells:
                    continue
                want = "-" if row["kind"] == "tiehi" else net_name
                if row["tie"] != want:
                    problems.append(f"{row['name']} has tie_net {row['tie_net']} in map, not {want}")

            net = self.nets.get(net_name)
            if net is None:
                problems.append(f"tie net {net_name} not in DEF")
                continue
            actual = set(net.pins)
            for name, pin in sorted(expected - actual):
                elsewhere = self.design.pin_nets.get((name, pin))
                problems.append(f"{name} {pin} is on {elsewhere[0] if elsewhere else 'no net'}, not {net_name}")
            for name, pin in sorted(expected & actual):
                if len(self.design.pin_nets[(name, pin)]) > 1:
                    problems.append(f"{name} {pin} is on {len(self.design.pin_nets[(name, pin)])} nets")
            for name, pin in sorted(actual - expected):
                role = "driven by" if self.direction(name, pin) in ("OUTPUT", "INOUT") else "loaded by"
                problems.append(f"{net_name} is also {role} {name} {pin}")
            for port in net.ports:
                problems.append(f"{net_name} reaches port {port}")
            pins += len(actual & expected)

        outputs = 0
        for name in self.spares:
            match = SPARE_NAME.match(name)
            if match and match.group(2) == "tielo":
                continue
            if name in self.used_cells:
                continue
            outputs += self.open_outputs(name, problems)
        if not clusters:
            problems.append("no spare clusters in DEF")
        return problems, (f"{len(clusters)} tie nets hold {pins} pins, each driven by its TIELO alone; "
                          f"{outputs} spare outputs open")

    def clock(self):
        problems = []
        clocks = set()
        flops = 0
        for cluster in self.clusters_found():
            name = f"spare_{cluster}_flop_0"
            if name not in self.components:
                continue
            macro = self.macro(name, problems)
            if macro is None:
                continue
            if not macro.clocks():
                problems.append(f"{name}: no clock pin in LEF macro {self.components[name][0]}")
            for pin in macro.clocks():
                on = self.design.pin_nets.get((name, pin), [])
                if len(on) != 1:
                    problems.append(f"{name} {pin} is on {len(on)} nets")
                    continue
                net_name = on[0]
                if self.nets[net_name].use != "CLOCK":
                    problems.append(f"{name} {pin} is on {net_name}, which is not USE CLOCK")
                row = self.by_name.get(name)
                if row is not None and row["clock"] != net_name:
                    problems.append(f"{name} {pin} is on {net_name} in DEF, {row['clock_net']} in map")
                clocks.add(net_name)
                flops += 1
        for row in self.rows:
            if row["kind"] != "flop" and row["clock_net"] != "-":
                problems.append(f"{row['name']} has clock_net {row['clock_net']} in map, not -")
        if not flops:
            problems.append("no spare flop found")

        if self.design.scan is None:
            scan = "no SCANCHAINS section"
        else:
            listed = sorted(name for name in set(self.spares) | set(self.by_name) if name in self.design.scan)
            problems += [f"{name} is in SCANCHAINS" for name in listed]
            scan = "none in SCANCHAINS"
        shown = ", ".join(sorted(clocks)[:3]) + (" ..." if len(clocks) > 3 else "")
        return problems, f"{flops} spare flops on {len(clocks)} clock nets ({shown}), {scan}"

    def straps(self):
        problems = []
        layer = self.args.strap_layer
        shapes = self.design.strap_shapes
        if not shapes:
            problems.append(f"no VDD or VSS shapes on {layer}")
        for via in sorted(self.design.unknown_vias):
            problems.append(f"special net via {via} is defined in neither the DEF nor a LEF")

        # shapes binned by 10 um
        step = 10 * self.units
        bins = defaultdict(list)
        for shape in shapes:
            for column in range(int(shape[2] // step), int(shape[4] // step) + 1):
                for row in range(int(shape[3] // step), int(shape[5] // step) + 1):
                    bins[column, row].append(shape)

        cells = 0
        for name in self.spares:
            box = self.box(name)
            if box is None:
                problems.append(f"{name}: no placement or LEF size")
                continue
            cells += 1
            hit = None
            for column in range(int(box[0] // step), int(box[2] // step) + 1):
                for row in range(int(box[1] // step), int(box[3] // step) + 1):
                    for shape in bins.get((column, row), ()):
                        if overlaps(box, shape[2:]):
                            hit = shape
                            break
                    if hit:
                        break
                if hit:
                    break
            if hit:
                corners = " ".join(f"{value / self.units:.3f}" for value in hit[2:])
                problems.append(f"{name} overlaps {hit[0]} {layer} shape ({corners})")
        if not self.spares:
            problems.append("no spare cells in DEF")
        return problems, f"{cells} spare cells clear of {len(shapes)} VDD/VSS shapes on {layer}"

    def reach(self):
        problems = []
        centres = defaultdict(list)
        for name in self.spares:
            match = SPARE_NAME.match(name)
            if match:
                centre = self.centre(name)
                if centre is None:
                    problems.append(f"{name}: no placement or LEF size")
                else:
                    centres[match.group(1)].append(centre)
        means = {cluster: (sum(c[0] for c in points) / len(points), sum(c[1] for c in points) / len(points))
                 for cluster, points in centres.items()}
        if not means:
            return problems + ["no spare clusters placed"], ""

        worst, worst_name, worst_cluster = -1.0, None, None
        registers = 0
        for name, (master, _, x, _, _) in self.components.items():
            if not master.startswith(REGISTER_PREFIXES) or is_spare(name):
                continue
            centre = self.centre(name)
            if centre is None:
                problems.append(f"register {name}: no placement or LEF size")
                continue
            registers += 1
            distance, cluster = min((abs(centre[0] - mean[0]) + abs(centre[1] - mean[1]), cluster)
                                    for cluster, mean in means.items())
            if distance > worst:
                worst, worst_name, worst_cluster = distance, name, cluster
        if not registers:
            return problems + ["no registers (DFF*, SDF*) in the DEF"], ""
        figure = worst / self.units
        text = f"{figure:.3f} um from {worst_name} to {worst_cluster}, limit {self.args.reach:g} um"
        if figure > self.args.reach + 1e-9:
            problems.insert(0, text)
        return problems, f"{text}, {registers} registers, {len(means)} clusters"

    def used(self):
        problems = []
        for (inst, pin), net in sorted(self.used_pins.items()):
            if inst not in self.components:
                problems.append(f"{inst} of the change not in DEF")
                continue
            on = self.design.pin_nets.get((inst, pin), [])
            if net is None:
                if on:
                    problems.append(f"{inst} {pin} is on {on[0]}, not open")
            elif on != [net]:
                problems.append(f"{inst} {pin} is on {', '.join(on) or 'no net'}, not {net}")
        spares_used = sorted(cell for cell in self.used_cells if SPARE_NAME.match(cell))
        for row in self.rows:
            want = "used" if row["name"] in self.used_cells else "-"
            if row["kind"] in ("rev_bit", "rev_alt") and row["name"] in self.used_cells:
                want = "used"
            if row[USE_COLUMN] != want:
                problems.append(f"{row['name']} has use {row[USE_COLUMN]} in map, not {want}")
        return problems, (f"{len(self.used_pins)} pins of the change as listed, {len(spares_used)} spare cells used, "
                          f"the map marks them")

    def revision(self):
        problems = []
        bits = defaultdict(list)
        for name in self.components:
            if "u_revision" in name:
                match = BIT_NAME.search(name)
                if match:
                    bits[int(match.group(1))].append((name, match.group(2)))
        for bit in sorted(set(bits) - set(range(REVISION_BITS))):
            problems.append(f"unexpected revision bit {bit}: {bits[bit][0][0]}")
        ties = {}
        for bit in range(REVISION_BITS):
            if len(bits.get(bit, [])) != 1:
                problems.append(f"bit {bit} has {len(bits.get(bit, []))} tie cells in DEF")
            else:
                ties[bit] = bits[bit][0]

        bit_rows = {row["name"]: row for row in self.rows if row["kind"] == "rev_bit"}
        alt_rows = {row["name"]: row for row in self.rows if row["kind"] == "rev_alt"}
        tie_names = {name for name, _ in ties.values()}
        problems += [f"map rev_bit {name} is not a revision tie in DEF" for name in sorted(set(bit_rows) - tie_names)]
        problems += [f"{name} not in map as rev_bit" for name in sorted(tie_names - set(bit_rows))]
        alt_names = {f"rev_alt_{bit}" for bit in range(REVISION_BITS)}
        problems += [f"map rev_alt {name} is not rev_alt_0..{REVISION_BITS - 1}"
                     for name in sorted(set(alt_rows) - alt_names)]
        problems += [f"{name} in DEF is not rev_alt_0..{REVISION_BITS - 1}"
                     for name in self.spares if ALT_NAME.match(name) and name not in alt_names]
        for row in list(bit_rows.values()) + list(alt_rows.values()):
            if row["cluster"] != "-" or row["clock_net"] != "-":
                problems.append(f"{row['name']} has cluster {row['cluster']} and clock_net {row['clock_net']} "
                                "in map, not - and -")

        farthest = 0.0
        value = 0
        for bit, (name, level) in sorted(ties.items()):
            alternate = f"rev_alt_{bit}"
            if (name, "H" if level == "hi" else "L") in self.used_pins and alternate in self.components:
                # the metal change moved this bit's net to the alternate
                alt_macro = self.macro(alternate, problems)
                bit_macro = self.macro(name, problems)
                if alt_macro is not None and bit_macro is not None:
                    on = [net for pin in alt_macro.outputs() for net in self.design.pin_nets.get((alternate, pin), [])]
                    if len(on) != 1:
                        problems.append(f"{alternate} output is on {len(on)} nets")
                    elif not [pin for pin in self.nets[on[0]].pins
                              if not is_spare(pin[0]) and self.direction(*pin) == "INPUT"]:
                        problems.append(f"{on[0]} from {alternate} reaches no logic input")
                    self.open_outputs(name, problems)
                    if self.components[alternate][0].startswith("TIEHI"):
                        value |= 1 << bit
                continue
            if level == "hi":
                value |= 1 << bit
            master = self.components[name][0]
            if not master.startswith("TIEHI" if level == "hi" else "TIELO"):
                problems.append(f"{name} is {master}")
            macro = self.macro(name, problems)
            if macro is not None:
                on = [net for pin in macro.outputs() for net in self.design.pin_nets.get((name, pin), [])]
                if len(on) != 1:
                    problems.append(f"{name} output is on {len(on)} nets")
                else:
                    row = bit_rows.get(name)
                    if row is not None and row["tie"] != on[0]:
                        problems.append(f"{name} drives {on[0]} in DEF, {row['tie_net']} in map")
                    loads = [pin for pin in self.nets[on[0]].pins
                             if not is_spare(pin[0]) and self.direction(*pin) == "INPUT"]
                    if not loads:
                        problems.append(f"{on[0]} from {name} reaches no logic input")

            if alternate not in self.components:
                problems.append(f"{alternate} not in DEF")
                continue
            want = "TIELOx1" if level == "hi" else "TIEHIx1"
            if not self.components[alternate][0].startswith(want + "_ASAP7_75t_"):
                problems.append(f"{alternate} is {self.components[alternate][0]}, not {want} beside a g_{level} bit")
            row = alt_rows.get(alternate)
            if row is None:
                problems.append(f"{alternate} not in map as rev_alt")
            elif row["tie_net"] != "-" and alternate not in self.used_cells:
                problems.append(f"{alternate} has tie_net {row['tie_net']} in map, not -")
            near, far = self.centre(alternate), self.centre(name)
            if near is None or far is None:
                problems.append(f"{alternate} or {name}: no placement or LEF size")
            else:
                distance = math.dist(near, far) / self.units
                farthest = max(farthest, distance)
                if distance > ALT_DISTANCE:
                    problems.append(f"{alternate} is {distance:.3f} um from {name}, limit {ALT_DISTANCE:g} um")
            self.open_outputs(alternate, problems)
        wanted = self.args.revision_value
        if value != wanted:
            problems.insert(0, f"revision byte reads 0x{value:02X}, not 0x{wanted:02X}")
        return problems, (f"revision byte 0x{value:02X}, {len(ties)} bit ties on logic, "
                          f"alternates within {farthest:.3f} um")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Check spare cell clusters and the revision field in a final DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("map_file", metavar="MAP")
    parser.add_argument("--lef", action="append", required=True, help="cell or technology LEF, repeatable")
    parser.add_argument("--clusters", type=int, required=True, help="number of clusters expected")
    parser.add_argument("--reach", type=float, required=True, help="largest register to cluster distance, um")
    parser.add_argument("--revision", action="store_true", help="check the revision field as well")
    parser.add_argument("--revision-value", type=lambda text: int(text, 0), default=REVISION,
                        help="revision byte expected, default 0x01")
    parser.add_argument("--changes", help="pin list of a metal change: its spares are checked as used")
    parser.add_argument("--strap-layer", default="M5")
    args = parser.parse_args()
    start = time.monotonic()

    unreadable = [path for path in [args.def_file, args.map_file] + args.lef + ([args.changes] if args.changes else [])
                  if not os.path.isfile(path)]
    if unreadable:
        print(f"spares: FAIL cannot read {' '.join(unreadable)}")
        return 1

    library = Library(args.lef)
    design = Design(args.def_file, args.strap_layer, library.vias)
    rows, map_errors = read_map(args.map_file)
    change_errors = []
    args.used_pins = {}
    if args.changes:
        args.used_pins, change_errors = read_changes(args.changes)
    errors = library.errors + design.errors + map_errors + change_errors
    seconds = time.monotonic() - start
    if errors:
        more = f" (+{len(errors) - SHOWN} more)" if len(errors) > SHOWN else ""
        print(f"parse: FAIL {len(errors)} problem{'s' * (len(errors) > 1)}: " + "; ".join(errors[:SHOWN]) + more)
    else:
        print(f"parse: PASS {design.name}, {len(design.components)} components, {len(design.nets)} nets, "
              f"{len(design.special_nets)} special nets, {len(rows)} map rows, "
              f"{len(library.macros)} LEF macros, {seconds:.1f} s")

    check = Check(design, library, rows, args)
    check.result("placement", ("COMPONENTS",), check.placement)
    check.result("clusters", ("COMPONENTS",), check.clusters)
    check.result("ties", ("COMPONENTS", "NETS"), check.ties)
    check.result("clock", ("COMPONENTS", "NETS"), check.clock)
    check.result("straps", ("COMPONENTS", "SPECIALNETS"), check.straps)
    check.result("reach", ("COMPONENTS",), check.reach)
    rules = 6
    if args.changes:
        check.result("used", ("COMPONENTS", "NETS"), check.used)
        rules += 1
    if args.revision:
        check.result("revision", ("COMPONENTS", "NETS"), check.revision)
        rules += 1

    failed = (["parse"] if errors else []) + check.failed
    seconds = time.monotonic() - start
    if failed:
        print(f"spares: FAIL {', '.join(failed)} ({design.name}, {seconds:.1f} s)")
        return 1
    print(f"spares: PASS {rules} rules ({design.name}, {args.clusters} clusters, {seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
