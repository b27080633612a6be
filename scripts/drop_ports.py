#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a gate netlist with some output ports of its top turned into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\(", text)
    if not start:
        sys.exit(f"drop_ports: no module {args.top}")
    end = text.index(");", start.end())
    ports = [p.strip() for p in text[start.end():end].split(",")]
    missing = [p for p in args.port if p not in ports]
    if missing:
        sys.exit(f"drop_ports: {args.top} has no port {', '.join(missing)}")
    kept = [p for p in ports if p not in args.port]
    header = text[:start.end()] + ", ".join(kept) + text[end:]

    body_start = header.index(");", start.end()) + 2
    body_end = header.index("endmodule", body_start)
    body = header[body_start:body_end]
    for port in args.port:
        declaration = re.compile(r"\boutput\b(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"wire\1" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")
    with open(args.output, "w") as out:
        out.write(header[:body_start] + body + header[body_end:])


if __name__ == "__main__":
    main()
