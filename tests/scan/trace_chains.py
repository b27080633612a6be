import argparse
import fnmatch
import json
import re
import sys
from dataclasses import dataclass, field

from netlist import (BUFFER, CLOCK_GATE, INVERTER, LATCH, SCAN_FLOP, Connectivity, NetlistError,
                     bit_text, read_modules)


# ASAP7 storage cells; ICG cells are clock gates and are kept apart
STORAGE = re.compile(r"^(SDF|DFF|DHL|DLL)")


class ChainError(Exception):
    pass


@dataclass
class Segment:
    start: tuple
    length: int = 0
    inverted: int = 0
    exit: tuple = None
    clocks: set = field(default_factory=set)
    flops: list = field(default_factory=list)
    own: list = field(default_factory=list)      # this module's flops and lockup latches on the chain


class Tracer:
    def __init__(self, modules, scan_in, scan_out, skip_stubs=False):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.skip_stubs = skip_stubs
        self.summaries = {}
        self.connections = {}
        self.clock_cache = {}

    def connectivity(self, name):
        if name not in self.connections:
            self.connections[name] = Connectivity(self.modules[name], self.modules)
        return self.connections[name]

    def chains(self, name):
        if name not in self.summaries:
            module = self.modules[name]
            if self.scan_in not in module.directions:
                raise ChainError(f"{name} has no {self.scan_in} port")
            connectivity = self.connectivity(name)
            bits = sorted(module.port_bits(self.scan_in), key=lambda bit: bit[1] or 0)
            self.summaries[name] = {bit: self.trace(connectivity, bit) for bit in bits}
        return self.summaries[name]

    # FOLLOW ONE CHAIN
    def trace(self, connectivity, start):
        module = connectivity.module
        segment = Segment(start)
        net = connectivity.find(start)
        visited = set()
        where = f"{module.name}, chain from {bit_text(start)}"
        while True:
            ends = self.endpoints(connectivity, net)
            # A branch into flops that feed no further scan input leaves the chain intact, so with the
            # off-chain check on it is passed over here and its flops are reported by that check.
            if len(ends) > 1 and self.skip_stubs:
                ends = [end for end in ends if not self.dead_branch(connectivity, end)]
            if not ends:
                after = segment.flops[-1] if segment.flops else bit_text(start)
                hint = ": the chains are not stitched" if not segment.flops else ""
                raise ChainError(f"{where}: nothing takes the chain up after {after}{hint}")
            if len(ends) > 1:
                names = ", ".join(describe(end) for end in ends[:4])
                raise ChainError(f"{where}: the chain forks after {segment.length} flops into {names}")
            kind, target, position, inverted, latches = ends[0]
            segment.inverted ^= inverted
            segment.own.extend(latches)
            if kind == "out":
                segment.exit = target
                return segment
            if kind == "flop":
                if target.name in visited:
                    raise ChainError(f"{where}: the chain loops back to {target.name}")
                visited.add(target.name)
                segment.length += 1
                segment.flops.append(target.name)
                segment.own.append(target.name)
                segment.clocks.add(self.clock_root(connectivity, connectivity.net(target, "CLK")))
                output = "QN" if "QN" in target.pins else "Q"
                segment.inverted ^= output == "QN"
                net = connectivity.net(target, output)
                if net is None:
                    raise ChainError(f"{where}: {target.name} has no output")
                continue
            child = self.modules[target.cell]
            entry = f"{target.name}.{bit_text(child.port_bits(self.scan_in)[position])}"
            if entry in visited:
                raise ChainError(f"{where}: the chain enters {entry} twice")
            visited.add(entry)
            inner = self.chains(target.cell)[child.port_bits(self.scan_in)[position]]
            segment.length += inner.length
            segment.inverted ^= inner.inverted
            segment.flops.extend(f"{target.name}/{flop}" for flop in inner.flops)
            for root in inner.clocks:
                segment.clocks.add(self.child_root(connectivity, target, root))
            exit_position = child.port_bits(self.scan_out).index(inner.exit)
            net = connectivity.net(target, self.scan_out, exit_position)
            if net is None:
                raise ChainError(f"{where}: {target.name}.{bit_text(inner.exit)} is not connected")

    def endpoints(self, connectivity, start):
        module = connectivity.module
        found = []
        stack = [(start, 0, ())]
        seen = set()
        while stack:
            net, inverted, latches = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for port, bit in connectivity.ports_on.get(net, []):
                if port == self.scan_out and module.directions.get(port) == "output":
                    found.append(("out", bit, None, inverted, latches))
            for instance, pin, position in connectivity.pins_on.get(net, []):
                cell = instance.cell
                if cell in self.modules:
                    if pin == self.scan_in:
                        found.append(("child", instance, position, inverted, latches))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, position, inverted, latches))
                elif BUFFER.match(cell) and pin == "A":
                    stack.append((connectivity.net(instance, "Y"), inverted, latches))
                elif INVERTER.match(cell) and pin == "A":
                    stack.append((connectivity.net(instance, "Y"), inverted ^ 1, latches))
                elif LATCH.match(cell) and pin == "D":
                    stack.append((connectivity.net(instance, "Q"), inverted, latches + (instance.name,)))
        return found

    def dead_branch(self, connectivity, end):
        stack = [end]
        visited = set()
        while stack:
            kind, target = stack.pop()[:2]
            if kind != "flop" or target.name in visited:
                return False
            visited.add(target.name)
            output = "QN" if "QN" in target.pins else "Q"
            stack.extend(self.endpoints(connectivity, connectivity.net(target, output)))
        return True

    # CLOCK OF A FLOP
    def clock_root(self, connectivity, net):
        key = (connectivity.module.name, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        root = net
        for _ in range(200):
            if root is None:
                root = ("unconnected", None)
                break
            if root in connectivity.ports_on:
                root = connectivity.ports_on[root][0][1]
                break
            driver = connectivity.driver(root)
            if driver is None:
                root = ("undriven " + bit_text(root), None)
                break
            instance, _, _ = driver
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                root = connectivity.net(instance, "A")
            elif CLOCK_GATE.match(instance.cell):
                root = connectivity.net(instance, "CLK")
            else:
                root = (f"{instance.cell} {instance.name}", None)
                break
        self.clock_cache[key] = root
        return root

    def child_root(self, connectivity, instance, root):
        child = self.modules[instance.cell]
        name, _ = root
        if name not in child.directions:
            return (f"{instance.name}/{bit_text(root)}", None)
        position = child.port_bits(name).index(root)
        return self.clock_root(connectivity, connectivity.net(instance, name, position))


def read_chain_file(path):
    """Chains as the layout writes them: a 'chain' line, then one 'element' line a flop or partition."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and len(fields) >= 6:
                chains[int(fields[1])] = {"count": int(fields[5]), "elements": []}
            elif fields[0] == "element" and len(fields) >= 5 and int(fields[1]) in chains:
                chains[int(fields[1])]["elements"].append(fields[4].replace("\\", ""))
            else:
                raise ChainError(f"{path}:{number}: unread line '{line.strip()}'")
    return chains


def elements(segment):
    order = []
    for flop in segment.flops:
        name = flop.split("/")[0]
        if not order or "/" not in flop or order[-1] != name:
            order.append(name)
    return order


def compare(chain_file, chains):
    failures = []
    listed = read_chain_file(chain_file)
    if sorted(listed) != list(range(len(chains))):
        return [f"{chain_file} lists chains {sorted(listed)}, the netlist has {len(chains)}"]
    for index, segment in enumerate(chains.values()):
        expected = listed[index]["elements"]
        found = elements(segment)
        if len(expected) != listed[index]["count"]:
            failures.append(f"chain {index}: {chain_file} counts {listed[index]['count']} elements and lists {len(expected)}")
        if found != expected:
            position = next((place for place, (left, right) in enumerate(zip(found, expected)) if left != right),
                            min(len(found), len(expected)))
            failures.append(f"chain {index}: the netlist has {len(found)} elements and {chain_file} {len(expected)}; "
                            f"they part at element {position}")
    return failures


def describe(end):
    kind, target = end[:2]
    if kind == "out":
        return bit_text(target)
    return f"{target.name}"


# FLOPS ON NO CHAIN
def check_off_chain(modules, top, chains, allowed):
    on_chain = {name for segment in chains.values() for name in segment.own}
    flops = on = excused = failures = 0
    gates = []
    for instance in modules[top].instances:
        if instance.cell in modules:
            continue
        if CLOCK_GATE.match(instance.cell):
            gates.append(instance)
            continue
        if not STORAGE.match(instance.cell):
            continue
        flops += 1
        if instance.name in on_chain:
            on += 1
            continue
        pattern = next((pattern for pattern in allowed if fnmatch.fnmatchcase(instance.name, pattern)), None)
        if pattern is None:
            print(f"FAIL off chain: {instance.name} {instance.cell}")
            failures += 1
        else:
            print(f"OFF {instance.name} {instance.cell} (allowed by {pattern})")
            excused += 1
    for gate in gates:
        print(f"GATE {gate.name} {gate.cell}")
    print(f"off-chain check of {top}: {flops} flops, {on} on chains, {excused} off chains and allowed, "
          f"{failures} off chains and not allowed, {len(gates)} clock gates")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from scan_in to scan_out.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clocks", nargs="+", help="the clock port of each chain, in chain order")
    parser.add_argument("--chain-file", help="the chain order that the layout wrote, to compare with")
    parser.add_argument("--json", help="chains with their flops, for other scripts")
    parser.add_argument("--plusargs", help="lengths and inversions for the shift testbench")
    parser.add_argument("--off-chain", action="store_true",
                        help="list the top module's own flops that are on no chain, and fail on any not allowed")
    parser.add_argument("--off-chain-allowed", nargs="+", default=[], metavar="PATTERN",
                        help="instance names (fnmatch patterns) that may stay off the chains; implies --off-chain")
    args = parser.parse_args()
    check_off = args.off_chain or bool(args.off_chain_allowed)

    try:
        modules = read_modules(args.netlists)
        if args.top not in modules:
            raise ChainError(f"no module {args.top} in {' '.join(args.netlists)}")
        tracer = Tracer(modules, args.scan_in, args.scan_out, skip_stubs=check_off)
        chains = tracer.chains(args.top)
    except (ChainError, NetlistError) as error:
        print(f"FAIL {error}")
        return 1

    failed = False
    if args.clocks and len(args.clocks) != len(chains):
        print(f"FAIL {len(chains)} chains, and {len(args.clocks)} clocks given")
        failed = True
    rows = []
    print(f"{'chain':<7}{'flops':>7}{'inverted':>10}  {'clock':<10}{'out':<14}first, last")
    for index, (start, segment) in enumerate(chains.items()):
        clocks = sorted(bit_text(clock) for clock in segment.clocks)
        first = segment.flops[0] if segment.flops else "-"
        last = segment.flops[-1] if segment.flops else "-"
        print(f"{index:<7}{segment.length:>7}{segment.inverted:>10}  {' '.join(clocks):<10}"
              f"{bit_text(segment.exit):<14}{first}, {last}")
        if segment.exit != (args.scan_out, start[1]):
            print(f"FAIL chain {index} enters at {bit_text(start)} and leaves at {bit_text(segment.exit)}")
            failed = True
        if len(clocks) != 1:
            print(f"FAIL chain {index} is clocked by {', '.join(clocks)}")
            failed = True
        elif args.clocks and (index >= len(args.clocks) or clocks[0] != args.clocks[index]):
            wanted = args.clocks[index] if index < len(args.clocks) else "no chain"
            print(f"FAIL chain {index} is clocked by {clocks[0]}, not {wanted}")
            failed = True
        if segment.length == 0:
            print(f"FAIL chain {index} holds no flop")
            failed = True
        rows.append({"chain": index, "scan_in": bit_text(start), "scan_out": bit_text(segment.exit),
                     "length": segment.length, "inverted": segment.inverted, "clocks": clocks,
                     "flops": segment.flops})

    if args.chain_file:
        try:
            failures = compare(args.chain_file, chains)
        except (ChainError, OSError, ValueError) as error:
            failures = [str(error)]
        for failure in failures:
            print(f"FAIL {failure}")
        failed = failed or bool(failures)
        if not failures:
            print(f"chain order equal to {args.chain_file}")
    else:
        print("no chain file: lengths from the netlist alone")

    if check_off and not check_off_chain(modules, args.top, chains, args.off_chain_allowed):
        failed = True

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(rows, handle, indent=1)
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(f"+chains={len(rows)}\n")
            for row in rows:
                handle.write(f"+length{row['chain']}={row['length']}\n+inverted{row['chain']}={row['inverted']}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
