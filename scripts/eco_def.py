#!/usr/bin/env python3
"""DEF edits of a metal-only change: pin changes, a scratch DEF for the router, the splice.

    eco_def.py prepare BASE.def --changes LIST --lef TECH.lef -o PATCHED.def \
        --scratch SCRATCH.def --nets NETS.txt
        Applies the change list (NET INSTANCE PIN, or - INSTANCE PIN) to the
        base's NETS. A net that only gains pins keeps its wire; a net that
        loses a pin, and every new net, loses its wire and is routed again.
        PATCHED.def is the base with those nets changed and every other net
        word for word. SCRATCH.def is PATCHED.def with every unchanged net
        moved into SPECIALNETS, its wire written as special wire of the same
        shapes, so that the router keeps to it. NETS.txt lists the changed
        nets, with 'keep' or 'route'.

    eco_def.py splice PATCHED.def ROUTED.def --nets NETS.txt -o FINAL.def
        Copies the changed nets, as the router wrote them in ROUTED.def, into
        PATCHED.def.

No cell is added, removed or moved: an instance or pin that the base lacks
stops the script, as does a net left with no pins.
"""
import argparse
import re
import sys


def sections(text):
    """Start and end offsets of the NETS and SPECIALNETS sections."""
    found = {}
    for name in ("SPECIALNETS", "NETS", "COMPONENTS"):
        start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
        end = re.search(rf"^END {name}\s*$", text, re.M)
        if not start or not end:
            raise SystemExit(f"eco_def: no {name} section")
        found[name] = (start.start(), start.end(), end.start(), end.end())
    return found


def split_statements(body):
    """Statements of a NETS body, each '- name ... ;', in order."""
    statements = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.M | re.S):
        statements.append((match.group(1), match.group(0).strip("\n")))
    return statements


def net_parts(statement):
    """Pins, the properties before the wire, and the wire text of a net."""
    head = statement.split("+", 1)[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    wire = ""
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b(.*);\s*$", statement, re.S)
    if match:
        wire = match.group(0)
    properties = statement[len(head):len(statement) - len(wire)] if wire else statement[len(head):].rstrip(";").rstrip()
    return pins, properties.strip(), wire


def format_net(name, pins, properties, wire):
    lines = [f"    - {name}"]
    for start in range(0, len(pins), 6):
        lines.append("     " + "".join(f" ( {inst} {pin} )" for inst, pin in pins[start:start + 6]))
    if properties:
        lines.append("      " + properties)
    if wire:
        lines.append("      " + wire.strip())
    text = "\n".join(lines)
    return text if text.endswith(";") else text + " ;"


def read_changes(path):
    changes = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3:
            raise SystemExit(f"eco_def: unreadable change '{line}'")
        changes.append(words)
    return changes


def layer_widths(lef):
    widths = {}
    text = open(lef).read()
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
    return widths


def special_wire(wire, widths, units):
    """A regular net's wire as special wire of the same shapes."""
    body = re.sub(r"^\+\s+(ROUTED|FIXED|COVER)\s+", "", wire.strip()).rstrip(";").strip()
    out = []
    for path in re.split(r"\bNEW\b", body):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        width = round(widths[layer] * units)
        half = width // 2
        points = []
        index = 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else half
                if last is not None and points:
                    x0, y0 = last
                    e0 = points[-1][2]
                    if (x0, y0) == (x, y):
                        out.append(f"{layer} {width} ( {x - ext} {y} ) ( {x + ext} {y} )")
                    elif y0 == y:
                        a, b = sorted((x0, x))
                        out.append(f"{layer} {width} ( {a - ext} {y} ) ( {b + ext} {y} )")
                    elif x0 == x:
                        a, b = sorted((y0, y))
                        out.append(f"{layer} {width} ( {x} {a - ext} ) ( {x} {b + ext} )")
                    else:
                        raise SystemExit(f"eco_def: diagonal wire in '{path.strip()}'")
                points.append((x, y, ext))
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = map(int, tokens[index + 2:close])
                x, y = last
                x1, y1, x2, y2 = x + dx1, y + dy1, x + dx2, y + dy2
                # an odd size is grown by one unit, so that the shape is a
                # centred special wire; the scratch only needs to cover it
                if x2 - x1 >= y2 - y1:
                    if (y2 - y1) % 2:
                        y2 += 1
                    out.append(f"{layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )")
                else:
                    if (x2 - x1) % 2:
                        x2 += 1
                    out.append(f"{layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )")
                index = close + 1
            elif token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "VIRTUAL":
                raise SystemExit("eco_def: VIRTUAL wire is not handled")
            else:
                # a via at the last point
                x, y = last
                out.append(f"{layer} 0 ( {x} {y} ) {token}")
                index += 1
    if not out:
        return ""
    return "+ ROUTED " + "\n        NEW ".join(out)


def prepare(args):
    text = open(args.base).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    parts = sections(text)
    components = set()
    c0, c1, c2, c3 = parts["COMPONENTS"]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[c1:c2], re.M):
        components.add(match.group(1))
    n0, n1, n2, n3 = parts["NETS"]
    statements = split_statements(text[n1:n2])
    nets = {}
    order = []
    for name, statement in statements:
        pins, properties, wire = net_parts(statement)
        nets[name] = {"pins": pins, "properties": properties, "wire": wire, "statement": statement}
        order.append(name)
    where = {}
    for name, net in nets.items():
        for pin in net["pins"]:
            where[pin] = name

    lost, gained, created = set(), set(), []
    for net_name, inst, pin in read_changes(args.changes):
        if inst not in components:
            raise SystemExit(f"eco_def: no instance {inst}")
        old = where.pop((inst, pin), None)
        if old is not None:
            nets[old]["pins"].remove((inst, pin))
            lost.add(old)
        if net_name == "-":
            continue
        if net_name not in nets:
            nets[net_name] = {"pins": [], "properties": "+ USE SIGNAL", "wire": "", "statement": None}
            order.append(net_name)
            created.append(net_name)
        nets[net_name]["pins"].append((inst, pin))
        where[(inst, pin)] = net_name
        gained.add(net_name)
    changed = lost | gained
    for name in sorted(changed):
        if not nets[name]["pins"]:
            raise SystemExit(f"eco_def: net {name} is left with no pins")
    route = lost | set(created)
    keep = changed - route
    for name in route:
        nets[name]["wire"] = ""

    def nets_text(names):
        out = []
        for name in names:
            net = nets[name]
            if name in changed:
                out.append(format_net(name, net["pins"], net["properties"], net["wire"]))
            else:
                out.append(net["statement"])
        return "\n".join(out) + "\n"

    patched = text[:n0] + f"NETS {len(order)} ;\n" + nets_text(order) + text[n2:]
    open(args.output, "w").write(patched)

    widths = layer_widths(args.lef)
    held = [name for name in order if name not in changed]
    s0, s1, s2, s3 = parts["SPECIALNETS"]
    special_count = int(re.search(r"\d+", text[s0:s1]).group(0))
    special = []
    for name in held:
        net = nets[name]
        use = re.search(r"\+\s+USE\s+(\w+)", net["properties"])
        pins = "".join(f" ( {i} {p} )" for i, p in net["pins"])
        wire = special_wire(net["wire"], widths, units) if net["wire"] else ""
        statement = f"    - {name}{pins}"
        if use:
            statement += f" + USE {use.group(1)}"
        if wire:
            statement += "\n      " + wire
        special.append(statement + " ;")
    routed_only = [name for name in order if name in changed]
    scratch = (text[:s0] + f"SPECIALNETS {special_count + len(held)} ;\n" + text[s1:s2].lstrip("\n")
               + "\n".join(special) + "\n" + text[s2:n0]
               + f"NETS {len(routed_only)} ;\n" + nets_text(routed_only) + text[n2:])
    open(args.scratch, "w").write(scratch)
    with open(args.nets, "w") as out:
        for name in sorted(changed):
            out.write(f"{name}\t{'keep' if name in keep else 'route'}\t{len(nets[name]['pins'])}\n")
    print(f"eco_def: {len(changed)} nets change ({len(keep)} keep their wire and gain pins, {len(route)} are routed "
          f"again, {len(created)} of them new); {len(held)} nets held as special wire")


def splice(args):
    patched = open(args.patched).read()
    routed = open(args.routed).read()
    names = [line.split("\t")[0] for line in open(args.nets) if line.strip()]
    p = sections(patched)["NETS"]
    r = sections(routed)["NETS"]
    routed_nets = dict(split_statements(routed[r[1]:r[2]]))
    statements = split_statements(patched[p[1]:p[2]])
    out = []
    for name, statement in statements:
        if name in names:
            if name not in routed_nets:
                raise SystemExit(f"eco_def: the routed DEF lacks net {name}")
            new = routed_nets[name]
            if "ROUTED" not in new:
                raise SystemExit(f"eco_def: net {name} has no wire in the routed DEF")
            old_pins = sorted(net_parts(statement)[0])
            new_pins = sorted(net_parts(new)[0])
            if old_pins != new_pins:
                raise SystemExit(f"eco_def: net {name} has other pins in the routed DEF")
            out.append(new)
        else:
            out.append(statement)
    final = patched[:p[1]] + "\n" + "\n".join(out) + "\n" + patched[p[2]:]
    open(args.output, "w").write(final)
    print(f"eco_def: {len(names)} nets spliced from {args.routed}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("prepare")
    p.add_argument("base")
    p.add_argument("--changes", required=True)
    p.add_argument("--lef", required=True)
    p.add_argument("-o", "--output", required=True)
    p.add_argument("--scratch", required=True)
    p.add_argument("--nets", required=True)
    s = sub.add_parser("splice")
    s.add_argument("patched")
    s.add_argument("routed")
    s.add_argument("--nets", required=True)
    s.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else splice(args)


if __name__ == "__main__":
    main()
