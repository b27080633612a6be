import argparse
import os
import re
import sys

from netlist import NetlistError, Parser
from trace_chains import ChainError, Tracer, describe

SI_PIN = re.compile(r"\.SI\s*\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with one flop taken off its scan chain: the SI of the element after it "
                    "is joined to the net on the flop's own SI.")
    parser.add_argument("netlists", nargs="+", help="the netlist that holds --top, and any that hold its child modules")
    parser.add_argument("--top", required=True)
    parser.add_argument("--flop", help="the flop to take off, by instance name (default: --position of --chain)")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=10,
                        help="place among the top module's own flops on the chain, counted from 1")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # READ AND TRACE
    texts = {}
    modules = {}
    try:
        for path in args.netlists:
            with open(path) as handle:
                texts[path] = handle.read()
            for name, module in Parser(texts[path]).modules().items():
                modules[name] = (module, path)
        if args.top not in modules:
            raise ChainError(f"no module {args.top} in {' '.join(args.netlists)}")
        tracer = Tracer({name: module for name, (module, _) in modules.items()}, args.scan_in, args.scan_out)
        chains = list(tracer.chains(args.top).values())
    except (ChainError, NetlistError) as error:
        print(f"FAIL {error}")
        return 1
    top, path = modules[args.top]

    # PICK THE FLOP
    # Flops inside a child module are skipped: a cut there would change every copy of that module.
    instances = {instance.name: instance for instance in top.instances}
    if args.flop:
        if args.flop not in instances:
            print(f"FAIL {args.flop} is not an instance of {args.top} itself")
            return 1
        index = next((index for index, segment in enumerate(chains) if args.flop in segment.flops), None)
        if index is None:
            print(f"FAIL {args.flop} is on no chain of {args.top}")
            return 1
        name = args.flop
    else:
        index = args.chain
        own = [flop for flop in chains[index].flops if flop in instances] if index < len(chains) else []
        if not 0 < args.position <= len(own):
            print(f"FAIL chain {index} of {args.top} has no own flop {args.position}")
            return 1
        name = own[args.position - 1]
    position = chains[index].flops.index(name) + 1
    flop = instances[name]

    # FIND WHAT FOLLOWS IT
    connectivity = tracer.connectivity(args.top)
    output = "QN" if "QN" in flop.pins else "Q"
    ends = tracer.endpoints(connectivity, connectivity.net(flop, output))
    if len(ends) != 1 or ends[0][0] != "flop":
        after = ", ".join(describe(end) for end in ends) or "nothing"
        print(f"FAIL {name} is followed by {after}, not by one flop; name another with --flop")
        return 1
    successor = ends[0][1]

    # JOIN THE SUCCESSOR'S SI TO THE FLOP'S SI NET
    text = texts[path]
    driven = SI_PIN.findall(text[flop.start:flop.end])
    if len(driven) != 1:
        print(f"FAIL {name} has {len(driven)} SI connections")
        return 1
    net = driven[0]
    statement = text[successor.start:successor.end]
    # The net is copied verbatim, through a function, so that an escaped name keeps its backslash and
    # the space that ends it.
    joined, count = SI_PIN.subn(lambda match: f".SI({net})", statement)
    if count != 1:
        print(f"FAIL {successor.name} has {count} SI connections")
        return 1
    text = text[:successor.start] + joined + text[successor.end:]

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(name)
    print(f"chain {index}, flop {position} of {chains[index].length}: {successor.name}.SI joined to {net.strip()}, "
          f"written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
