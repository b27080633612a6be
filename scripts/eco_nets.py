#!/usr/bin/env python3
"""Find nets of a flat gate netlist by their logic function, for a metal-only change.

Every flip-flop output, macro output and input port gets random values (a few
hundred patterns at once, as bits of one integer); the combinational cells are
evaluated from their Liberty functions, and each net's pattern is compared with
targets written over flip-flop states and ports, in true and inverted polarity.
A flip-flop's state is named by its instance, and its QN output is the state's
complement. With --def, each match gets its driver's place.

    eco_nets.py NETLIST --lib L1 [L2 ...] [--def DEF] \
        --target 'set=u_back.u_rgb.m_rgb_tvalid & ~u_back.u_rgb.moved' ...

A target is a Python expression over flip-flop names (the name before the
synthesis suffix '$...'; brackets kept), ports (port:NAME) and the operators
& | ^ ~. The script exits 1 if a target's names are unknown, and lists a target
with no match as 'none' (exit 0; an absent net is a finding of the plan).
"""
import argparse
import gzip
import random
import re
import sys


def read_liberty(paths):
    """Cell name -> {pin: function or None for inputs}, 'seq' flag, output pins."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = _block(text, match.end() - 1)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pbody = _block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pbody)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pbody)
                pins[pin.group(1)] = {
                    "dir": direction.group(1) if direction else "input",
                    "func": function.group(1) if function else None,
                }
            cells[name] = {"seq": sequential, "pins": pins}
    return cells


def _block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    return text[start + 1:]


def to_python(function):
    # a constant drives every pattern: 1 is all ones, not the lowest bit
    if function.strip() in ("1", "0"):
        return "mask" if function.strip() == "1" else "0"
    expr = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expr)


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for kind in ("input", "output"):
        for match in re.finditer(rf"\b{kind}\s+(\[\d+:\d+\]\s*)?([^;]+);", body):
            width = match.group(1)
            for name in match.group(2).split(","):
                name = name.strip()
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)", connections):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        instances.append((master, name.lstrip("\\").strip(), pins))
    assigns = [(a.strip(), b.strip()) for a, b in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+?)\s*;", body)]
    return ports, instances, assigns


def register_name(instance):
    return instance.split("$")[0].replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--target", action="append", default=[], help="NAME=EXPRESSION")
    parser.add_argument("--targets", help="file of targets, NAME=EXPRESSION a line, # for comments")
    parser.add_argument("--patterns", type=int, default=512)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--show", type=int, default=6, help="matches listed per target and polarity")
    args = parser.parse_args()

    if args.targets:
        for line in open(args.targets):
            line = line.strip()
            if line and not line.startswith("#"):
                args.target.append(line)
    cells = read_liberty(args.lib)
    ports, instances, assigns = read_netlist(args.netlist)
    width = args.patterns
    mask = (1 << width) - 1
    rng = random.Random(args.seed)
    value = {}
    driver = {}
    state = {}
    for port, kind in ports.items():
        if kind == "input":
            value[port] = rng.getrandbits(width)
            driver[port] = ("port", port)
    combinational = []
    for master, name, pins in instances:
        cell = cells.get(master)
        outputs = {}
        if cell:
            outputs = {p: d for p, d in cell["pins"].items() if d["dir"] == "output"}
        if cell is None or cell["seq"]:
            # flip-flops, clock gates, macros and partitions: outputs are free
            stored = rng.getrandbits(width)
            if cell is not None and cell["seq"] and "QN" in pins:
                state[register_name(name)] = stored
                value[pins["QN"]] = ~stored & mask
                driver[pins["QN"]] = (master, name)
            for pin, net in pins.items():
                if pin == "QN" or (cell and pin not in outputs) or net in driver:
                    continue
                if cell is None and pin not in ("Y", "Q", "QN"):
                    # an unknown master's pin direction is not known: only
                    # nets with no other driver get a random value below
                    continue
                value[net] = rng.getrandbits(width)
                driver[net] = (master, name)
            continue
        for pin, data in outputs.items():
            if pin in pins and data["func"]:
                inputs = {p: n for p, n in pins.items() if p not in outputs}
                combinational.append((master, name, pins, inputs, pin, to_python(data["func"])))
                driver[pins[pin]] = (master, name)
    for net in {n for _, _, p in instances for n in p.values()}:
        if net not in driver and net not in value:
            value[net] = rng.getrandbits(width)
            driver[net] = ("undriven", "-")
    # levelize by repeated passes
    pending = combinational
    while pending:
        left = []
        for master, name, pins, inputs, out, expr in pending:
            if all(n in value for n in inputs.values()):
                v = {p: value[n] for p, n in inputs.items()}
                value[pins[out]] = eval(expr) & mask
            else:
                left.append((master, name, pins, inputs, out, expr))
        if len(left) == len(pending):
            print(f"eco_nets: {len(left)} cells in a loop or undriven cone", file=sys.stderr)
            sys.exit(1)
        pending = left
    for a, b in assigns:
        if b in value:
            value[a] = value[b]

    places = {}
    if args.def_file:
        text = open(args.def_file).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\w+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 text, re.M):
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))

    names = dict(state)
    for port, kind in ports.items():
        names["port:" + port] = value.get(port, 0)
    status = 0
    for target in args.target:
        label, expr = target.split("=", 1)
        used = re.findall(r"(port:[\w\[\]]+|[A-Za-z_][\w.\[\]]*)", expr)
        unknown = [u for u in used if u not in names]
        if unknown:
            print(f"{label}: unknown names {unknown}")
            status = 1
            continue
        local = {f"x{i}": names[u] for i, u in enumerate(used)}
        code = expr
        for i, u in sorted(enumerate(used), key=lambda t: -len(t[1])):
            code = code.replace(u, f"x{i}")
        wanted = eval(code, {}, local) & mask
        for polarity, pattern in (("true", wanted), ("inverted", ~wanted & mask)):
            hits = [net for net, v in value.items() if v == pattern]
            shown = []
            for net in sorted(hits, key=lambda n: (driver.get(n, ("", ""))[0] == "port", n))[: args.show]:
                master, instance = driver.get(net, ("?", "?"))
                place = places.get(instance)
                where = f"{place[0]:.2f} {place[1]:.2f}" if place else "-"
                shown.append(f"{net} ({master} {instance} at {where})")
            print(f"{label} {polarity}: {len(hits)} nets" + ("" if not shown else ": " + "; ".join(shown)))
    sys.exit(status)


if __name__ == "__main__":
    main()
