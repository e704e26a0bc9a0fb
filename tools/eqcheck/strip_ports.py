#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports of the top turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"strip_ports: {args.top} has no port {port}")
    kept = [name for name in names if name not in args.port]
    body_start = header.end()
    body = text[body_start:]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    new_header = f"module {args.top} ({', '.join(kept)});"
    with open(args.output, "w") as out:
        out.write(text[:header.start()] + new_header + body)


if __name__ == "__main__":
    main()
