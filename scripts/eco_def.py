#!/usr/bin/env python3
"""DEF edits of a metal-only change: pin changes, a scratch DEF for the router, the splice.

    eco_def.py prepare BASE.def --changes LIST --lef TECH.lef -o PATCHED.def \
        --scratch SCRATCH.def --nets NETS.txt
        Applies the change list (NET INSTANCE PIN, or - INSTANCE PIN) to the
        base's NETS. A net that only gains pins keeps its wire. A net that
        loses a pin keeps its wire too, cut at that pin: the pin's via goes,
        and then every piece of wire that hangs from one point only, on the
        layers that --cut-layers names (a piece on another layer stops the
        script, since the change would then reach that layer). Every new net
        is routed whole.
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


def pin_shapes(lefs):
    """Macro -> size and {pin: [(layer, rectangle in um)]} on M1 and M2."""
    macros = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                rects = []
                for port in re.finditer(r"LAYER\s+(M1|M2)\s*;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                    rects += [(port.group(1), tuple(map(float, r))) for r in
                              re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", port.group(2))]
                pins[pin.group(1)] = rects
            if size:
                macros[match.group(1)] = ((float(size.group(1)), float(size.group(2))), pins)
    return macros


def placed_rects(macro, x, y, orient, units):
    """Pins' rectangles (pin, layer, x1, y1, x2, y2) in DEF units, for a cell
    placed at x, y."""
    (width, height), pins = macro
    out = []
    for pin, rects in pins.items():
        for layer, (x1, y1, x2, y2) in rects:
            if orient == "N":
                box = (x1, y1, x2, y2)
            elif orient == "FS":
                box = (x1, height - y2, x2, height - y1)
            elif orient == "S":
                box = (width - x2, height - y2, width - x1, height - y1)
            elif orient == "FN":
                box = (width - x2, y1, width - x1, y2)
            else:
                raise SystemExit(f"eco_def: orientation {orient} not handled")
            out.append((pin, layer, x + round(box[0] * units), y + round(box[1] * units),
                        x + round(box[2] * units), y + round(box[3] * units)))
    return out


def wire_items(wire):
    """A net's wire as items: (kind, layer, data, text). kind is seg, via or
    patch; data holds the points."""
    body = re.sub(r"^\+\s+(ROUTED|FIXED|COVER)\s+", "", wire.strip()).rstrip(";").strip()
    items = []
    for path in re.split(r"\bNEW\b", body):
        text = " ".join(path.split())
        if not text:
            continue
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", text)
        layer = tokens[0]
        points, last, via, patch = [], None, None, False
        for token in tokens[1:]:
            if token.startswith("("):
                values = token.strip("()").split()
                if patch:
                    continue
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                points.append(last)
            elif token == "RECT":
                patch = True
            elif token == "TAPER":
                continue
            else:
                via = token
        if patch:
            items.append(("patch", layer, tuple(points), text))
        elif via and len(points) == 1:
            items.append(("via", via, points[0], text))
        elif via:
            raise SystemExit(f"eco_def: wire and via in one path: {text}")
        else:
            items.append(("seg", layer, tuple(points), text))
    return items


def via_metals(name):
    match = re.match(r"VIA(\d)(\d)", name)
    if not match:
        raise SystemExit(f"eco_def: via {name} of unknown layers")
    return f"M{match.group(1)}", f"M{match.group(2)}"


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def on_pin(item, shapes):
    """Whether a wire item lands on one of the pin shapes (layer, box): a
    VIA12 in an M1 shape, or a via or a wire end on M2 in an M2 shape."""
    kind, name, data, _ = item
    for layer, *box in shapes:
        if kind == "via":
            if (layer == "M1" and name.startswith("VIA12")) or (layer == "M2" and name.startswith("VIA23")):
                if inside(data, box):
                    return True
        elif layer == "M2" and name == "M2" and any(inside(point, box) for point in (data[0], data[-1])):
            return True
    return False


def cut_wire(wire, lost_shapes, cut_layers, kept_shapes=(), hold_above=False):
    """The wire without what lands on the freed pins and the pieces that
    then hang from one point; a wire end on the M2 shape of a pin that the
    net keeps holds there. With hold_above, a hanging piece that reaches a
    layer outside cut_layers stays as a stub of the net instead of stopping
    the script, with the wire segment below it. Returns the new wire text, what was removed and what was
    held."""
    anchors = [(layer, box) for layer, *box in kept_shapes if layer == "M2"]

    def anchored(layer, point):
        return any(layer == shape_layer and inside(point, box) for shape_layer, box in anchors)

    items = wire_items(wire)
    removed = []
    keep = []
    for item in items:
        if on_pin(item, lost_shapes):
            removed.append(item)
        else:
            keep.append(item)

    def touches(item, layer, point):
        kind, name, data, _ = item
        if kind == "via":
            return point == data and layer in via_metals(name)
        if name != layer:
            return False
        if kind == "patch":
            return point == data[0]
        for (ax, ay), (bx, by) in zip(data, data[1:]):
            if min(ax, bx) <= point[0] <= max(ax, bx) and min(ay, by) <= point[1] <= max(ay, by):
                return True
        return len(data) == 1 and data[0] == point

    held = []
    changed = True
    while changed:
        changed = False
        for item in list(keep):
            if any(item is other for other in held):
                continue
            kind, name, data, _ = item
            if kind == "via":
                bottom, top = via_metals(name)
                ends = [(top, data)] + ([] if bottom == "M1" else [(bottom, data)])
                # a VIA12 holds on its pin; its top must reach other wire
                linked = [end for end in ends if anchored(*end)
                          or any(other is not item and touches(other, *end) for other in keep)]
                hanging = len(linked) < len(ends) if bottom == "M1" else len(linked) <= 1
                layers = {top} | ({bottom} if bottom != "M1" else set())
            elif kind == "patch":
                hanging = not anchored(name, data[0]) and not any(
                    other is not item and touches(other, name, data[0]) for other in keep)
                layers = {name}
            else:
                points = {p for other in keep if other is not item
                          for p in ([other[2]] if other[0] == "via" else other[2])
                          if touches(item, name, p) and touches(other, name, p)}
                points |= {p for p in (data[0], data[-1]) if anchored(name, p)}
                hanging = len(points) <= 1
                layers = {name}
            if hanging:
                # A stub keeps the wire below its lowest via, so that no lone
                # via pad is left to break the minimum area.
                below_stub = hold_above and kind == "seg" and any(
                    other[0] == "via" and not set(via_metals(other[1])) <= set(cut_layers)
                    and touches(other, name, point) for other in keep for point in data)
                if not layers <= set(cut_layers) or below_stub:
                    if hold_above:
                        held.append(item)
                        continue
                    raise SystemExit(f"eco_def: cutting would reach {' '.join(sorted(layers))}: {item[3]}")
                keep.remove(item)
                removed.append(item)
                changed = True
    if not keep:
        return "", removed, held
    return "+ ROUTED " + "\n      NEW ".join(item[3] for item in keep), removed, held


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


def item_layers(item):
    kind, name, _, _ = item
    return set(via_metals(name)) if kind == "via" else {name}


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
    lost_pins = {}
    for net_name, inst, pin in read_changes(args.changes):
        if inst not in components:
            raise SystemExit(f"eco_def: no instance {inst}")
        old = where.pop((inst, pin), None)
        if old is not None:
            nets[old]["pins"].remove((inst, pin))
            lost.add(old)
            lost_pins.setdefault(old, []).append((inst, pin))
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
    route = set(created)
    keep = changed - route
    for name in route:
        nets[name]["wire"] = ""
    cut_count = 0
    if lost:
        macros = pin_shapes(args.cell_lef)
        places = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 text[c1:c2], re.M):
            places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        for name in sorted(lost - set(created)):
            if not nets[name]["wire"]:
                continue
            shapes = []
            for inst, pin in lost_pins[name]:
                master, x, y, orient = places[inst]
                pin_shapes_placed = [r[1:] for r in placed_rects(macros[master], x, y, orient, units) if r[0] == pin]
                if not any(on_pin(item, pin_shapes_placed) for item in wire_items(nets[name]["wire"])):
                    raise SystemExit(f"eco_def: {name}: no wire found on the freed pin {inst} {pin}")
                shapes += pin_shapes_placed
            kept = []
            for inst, pin in nets[name]["pins"]:
                if inst in places and places[inst][0] in macros:
                    master, x, y, orient = places[inst]
                    kept += [r[1:] for r in placed_rects(macros[master], x, y, orient, units) if r[0] == pin]
            nets[name]["wire"], removed, held = cut_wire(nets[name]["wire"], shapes, args.cut_layers.split(","), kept,
                                                         args.hold_above)
            for item in held:
                print(f"eco_def: {name}: stub held above the cut layers: {item[3]}")
            left = [item for item in wire_items(nets[name]["wire"]) if on_pin(item, shapes)] if nets[name]["wire"] else []
            if left:
                raise SystemExit(f"eco_def: {name}: wire still lands on a freed pin: {left[0][3]}")
            cut_count += len(removed)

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
            mode = "route" if name in route else "cut" if name in lost else "keep"
            out.write(f"{name}\t{mode}\t{len(nets[name]['pins'])}\n")
    print(f"eco_def: {len(changed)} nets change ({len(keep - lost)} keep their wire and gain pins, "
          f"{len(lost - set(created))} are cut at their freed pins ({cut_count} pieces of wire removed), "
          f"{len(route)} new ones are routed); {len(held)} nets held as special wire")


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
            if args.route_layers:
                # the router's changes outside the route layers, for the record
                layers = set(args.route_layers.split(","))
                before = {item[3] for item in wire_items(net_parts(statement)[2]) if not item_layers(item) <= layers}
                after = {item[3] for item in wire_items(net_parts(new)[2]) if not item_layers(item) <= layers}
                for text in sorted(before - after):
                    print(f"eco_def: {name}: outside {args.route_layers} the router removed {text}")
                for text in sorted(after - before):
                    print(f"eco_def: {name}: outside {args.route_layers} the router added {text}")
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
    p.add_argument("--cell-lef", action="append", default=[], help="cell LEFs, for the pins that a net loses")
    p.add_argument("--cut-layers", default="M1,M2,M3", help="layers on which wire may be cut away")
    p.add_argument("--hold-above", action="store_true",
                   help="leave a hanging piece above the cut layers as a stub of its net")
    p.add_argument("-o", "--output", required=True)
    p.add_argument("--scratch", required=True)
    p.add_argument("--nets", required=True)
    s = sub.add_parser("splice")
    s.add_argument("patched")
    s.add_argument("routed")
    s.add_argument("--nets", required=True)
    s.add_argument("--route-layers", help="lists every shape that the router added or removed outside these layers")
    s.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else splice(args)


if __name__ == "__main__":
    main()
