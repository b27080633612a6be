import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)
DIRECTIVE = re.compile(r"^\s*`[^\n]*", re.MULTILINE)

# ASAP7 cell families seen on a scan path
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict                                   # pin name -> list of bit keys, MSB first
    start: int                                   # span of the statement in the text
    end: int


@dataclass
class Module:
    name: str
    ports: list
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)   # net or port name -> (msb, lsb)
    instances: list = field(default_factory=list)
    aliases: list = field(default_factory=list)  # (bit, bit) pairs from assign

    def port_bits(self, name):
        return expand_name(name, self.ranges)


def expand_name(name, ranges):
    if name not in ranges:
        return [(name, None)]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]


def bit_text(bit):
    name, index = bit
    if name == "'":
        return f"1'b{index}"
    if index is None:
        return name
    return f"{name}[{index}]"


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, match.start(), match.end()))
    return tokens


def blank(match):
    return re.sub(r"[^\n]", " ", match.group())


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", text)
    if not match:
        value = int(text)
        return [("'", str((value >> shift) & 1)) for shift in range(31, -1, -1)]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if "x" in digits or "z" in digits or "?" in digits:
        return [("'", "x")] * width
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [("'", str((value >> shift) & 1)) for shift in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text):
        self.text = text
        clean = COMMENT.sub(blank, text)
        clean = DIRECTIVE.sub(blank, clean)
        self.tokens = tokenize(clean)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, len(self.text), len(self.text))

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}' near offset {token[2]}, found '{token[1]}'")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found

    def module(self):
        self.take("module")
        name = self.take()[1]
        module = Module(name, [])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] == "name" and token[1] not in ("input", "output", "inout", "wire", "logic"):
                    module.ports.append(token[1])
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            if self.peek()[0] is None:
                raise NetlistError(f"module {name} has no endmodule")
            self.item(module)
        self.take("endmodule")
        return module

    def item(self, module):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            self.declaration(module)
        elif keyword == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                right = (right + [("'", "x")] * len(left))[-len(left):]
            module.aliases.extend(zip(left, right))
        elif self.peek()[0] == "name":
            self.instance(module)
        else:
            self.take()

    def declaration(self, module):
        direction = self.take()[1]
        span = None
        while self.peek()[1] != ";":
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take()[1])
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                span = (msb, lsb)
            elif self.peek()[1] == ",":
                self.take()
            else:
                name = self.take()[1]
                if name in ("wire", "logic", "signed"):
                    continue
                if span is not None:
                    module.ranges[name] = span
                if direction in ("input", "output", "inout"):
                    module.directions[name] = direction
        self.take(";")

    def instance(self, module):
        start = self.peek()[2]
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        end = self.take(";")[3]
        module.instances.append(Instance(cell, name, pins, start, end))

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def expression(self, module):
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while self.peek()[1] != "}":
                if self.peek()[1] == ",":
                    self.take()
                    continue
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = int(self.take()[1])
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits.extend(inner * count)
                    continue
                bits.extend(self.expression(module))
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [(name, msb)]
        return expand_name(name, module.ranges)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


class Connectivity:
    """Nets of one module, with assigned bits merged."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.pins_on = {}                        # net -> [(instance, pin, bit position)]
        self.pin_net = {}                        # (instance name, pin, position) -> net
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    self.pins_on.setdefault(net, []).append((instance, pin, position))
                    self.pin_net[(instance.name, pin, position)] = net
        self.ports_on = {}                       # net -> [(port, bit)]
        for port in module.ports:
            for bit in module.port_bits(port):
                self.ports_on.setdefault(self.find(bit), []).append((port, bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def union(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root == right_root:
            return
        # Keep a constant or a port as the name of the merged net.
        if right_root[0] == "'" or right_root[0] in self.module.directions:
            left_root, right_root = right_root, left_root
        self.parent[right_root] = left_root

    def net(self, instance, pin, position=0):
        return self.pin_net.get((instance.name, pin, position))

    def driver(self, net):
        for instance, pin, position in self.pins_on.get(net, []):
            child = self.modules.get(instance.cell)
            if child is not None:
                port_bits = child.port_bits(pin)
                if child.directions.get(pin) == "output":
                    return instance, pin, port_bits[position]
            elif pin in OUTPUT_PINS:
                return instance, pin, None
        return None
