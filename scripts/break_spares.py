#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import SPARE_NAME, Design, plain  # noqa: E402

GATES = {"nand2", "nor2", "inv1", "inv4", "buf2", "buf4", "aoi21", "oai21", "xor2", "ao22"}

# ASAP7 output pin names, so that no LEF is needed here
OUTPUT_PINS = (("TIEHI", "H"), ("TIELO", "L"), ("SDF", "QN"), ("DFF", "QN"))


def output_pin(master):
    for prefix, pin in OUTPUT_PINS:
        if master.startswith(prefix):
            return pin
    return "Y"


def spare_part(name):
    match = SPARE_NAME.match(name)
    return match.group(2) if match else None


def pick(design, name, allowed):
    if name is not None:
        if name not in design.components:
            sys.exit(f"break_spares: no component {name}")
        if spare_part(name) not in allowed:
            sys.exit(f"break_spares: {name} is not a spare of kind {', '.join(sorted(allowed))}")
        return name
    for candidate in sorted(design.components):
        if spare_part(candidate) in allowed:
            return candidate
    sys.exit("break_spares: no spare cell to break")


def signal_net(design):
    for net_name, net in design.nets.items():
        cells = {cell for cell, _ in net.pins}
        if net.use not in (None, "SIGNAL") or net_name.startswith("spare_") or len(net.pins) < 2:
            continue
        if not any(cell.startswith(("spare_", "rev_alt_")) for cell in cells):
            return net_name
    sys.exit("break_spares: no signal net with loads to connect to")


def plan(design, mode, name, changes=None):
    """Returns (component to drop, {net: pins to remove}, {net: pins to add}, text)."""
    remove, add = {}, {}
    if mode == "used-tied":
        # a spare input that the change took into use, put back on its tie net
        for net_name, inst, pin in changes:
            cell = plain(inst)
            if net_name == "-" or spare_part(cell) not in GATES | {"flop"} or pin == output_pin(design.components[cell][0]):
                continue
            if name is not None and cell != name:
                continue
            tie = f"spare_{SPARE_NAME.match(cell).group(1)}_lo"
            remove[plain(net_name)] = {(cell, pin)}
            add[tie] = [(cell, pin)]
            return None, remove, add, f"{cell} {pin} moved from {plain(net_name)} back to {tie}"
        sys.exit("break_spares: the change list takes no spare input into use")
    if mode == "driven-output":
        cell = pick(design, name, GATES | {"flop", "tiehi"})
        pin = output_pin(design.components[cell][0])
        target = signal_net(design)
        for net_name in design.pin_nets.get((cell, pin), []):
            remove[net_name] = {(cell, pin)}
        add[target] = [(cell, pin)]
        return None, remove, add, f"{cell} {pin} joined to {target}"
    if mode == "missing":
        cell = pick(design, name, GATES | {"flop", "tiehi", "tielo"})
        for (holder, pin), nets in design.pin_nets.items():
            if holder == cell:
                for net_name in nets:
                    remove.setdefault(net_name, set()).add((holder, pin))
        return cell, remove, add, f"{cell} deleted with its net references"
    cell = pick(design, name, GATES | {"flop"})
    tie = f"spare_{SPARE_NAME.match(cell).group(1)}_lo"
    pins = [pin for holder, pin in design.nets[tie].pins if holder == cell] if tie in design.nets else []
    if not pins:
        sys.exit(f"break_spares: {cell} has no pin on {tie}")
    target = signal_net(design)
    remove[tie] = {(cell, pins[0])}
    add[target] = [(cell, pins[0])]
    return None, remove, add, f"{cell} {pins[0]} moved from {tie} to {target}"


def rewrite(lines, remove, add):
    """Rewrites one net's connections; returns None when none are left."""
    words = lines[0].split()
    name = words[1]
    groups, group = [], None
    tail = None
    for number, line in enumerate(lines):
        tokens = line.split()[2:] if number == 0 else line.split()
        for index, token in enumerate(tokens):
            if group is not None:
                if token == ")":
                    groups.append(group)
                    group = None
                else:
                    group.append(token)
            elif token == "(":
                group = []
            elif token in ("+", ";"):
                tail = [" ".join(tokens[index:])] + [text.rstrip("\n") for text in lines[number + 1:]]
                break
        if tail is not None:
            break
    kept = [group for group in groups if (plain(group[0]), group[1]) not in remove]
    kept += [list(pin) for pin in add]
    if not kept:
        return None
    texts = ["( " + " ".join(group) + " )" for group in kept]
    out = [f"    - {name} " + " ".join(texts[:4])]
    out += ["      " + " ".join(texts[index:index + 4]) for index in range(4, len(texts), 4)]
    if tail[0].startswith(";"):
        out[-1] += " ;"
        tail = tail[1:]
    else:
        tail[0] = "      " + tail[0]
    return "\n".join(out + tail) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with one spare cell broken.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--break", dest="mode", required=True, choices=("driven-output", "missing", "untied", "used-tied"))
    parser.add_argument("--changes", help="pin list of a metal change, for used-tied")
    parser.add_argument("--name", help="spare instance to break, by default the first in name order")
    args = parser.parse_args()

    design = Design(args.def_file, "M5", {})
    if design.errors:
        sys.exit(f"break_spares: {args.def_file}: {design.errors[0]}")
    changes = None
    if args.mode == "used-tied":
        if not args.changes:
            sys.exit("break_spares: used-tied needs --changes")
        changes = [line.split() for line in open(args.changes) if line.strip() and not line.lstrip().startswith("#")]
    dropped, remove, add, text = plan(design, args.mode, args.name, changes)
    edited = set(remove) | set(add)

    # nets left without connections are deleted
    emptied = {net_name for net_name, pins in remove.items()
               if net_name not in add and all(pin in pins for pin in design.nets[net_name].pins)}

    section = None
    skipping = False
    buffer = []
    with open(args.def_file) as source, open(args.output, "w") as out:
        for line in source:
            words = line.split()
            if skipping:
                if ";" in words:
                    skipping = False
                continue
            if buffer:
                buffer.append(line)
                if ";" in words:
                    statement = rewrite(buffer, remove.get(current, set()), add.get(current, []))
                    if statement is not None:
                        out.write(statement)
                    buffer = []
                continue
            if words[:1] == ["COMPONENTS"] and dropped:
                out.write(f"COMPONENTS {int(words[1]) - 1} ;\n")
                section = "COMPONENTS"
                continue
            if words[:1] == ["NETS"] and len(words) == 3:
                out.write(f"NETS {int(words[1]) - len(emptied)} ;\n")
                section = "NETS"
                continue
            if words[:1] == ["END"]:
                section = None
            if section == "COMPONENTS" and len(words) > 1 and words[0] == "-" and plain(words[1]) == dropped:
                skipping = ";" not in words
                continue
            if section == "NETS" and len(words) > 1 and words[0] == "-" and plain(words[1]) in edited:
                current = plain(words[1])
                buffer = [line]
                if ";" in words:
                    statement = rewrite(buffer, remove.get(current, set()), add.get(current, []))
                    if statement is not None:
                        out.write(statement)
                    buffer = []
                continue
            out.write(line)
    print(f"break_spares: {args.mode}: {text}, written to {args.output}")


if __name__ == "__main__":
    main()
