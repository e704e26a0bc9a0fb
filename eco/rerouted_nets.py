#!/usr/bin/env python3
"""List the nets whose wiring differs between the ECO's start DEF and its final DEF."""

import argparse
import re
import sys
from pathlib import Path


def nets(path):
    text = Path(path).read_text()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"rerouted_nets: {path} has no NETS section")
    found = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", match.group(1), re.S | re.M):
        name, body = entry.groups()
        pins = sorted(re.findall(r"\( (\S+ \S+) \)", body.split("+ ROUTED")[0]))
        wiring = re.sub(r"\s+", " ", body.split("+ ROUTED", 1)[1]).strip() if "+ ROUTED" in body else ""
        found[name] = (pins, wiring)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--eco-nets", help="file listing the nets whose pins the ECO changed, one a line")
    args = parser.parse_args()

    start = nets(args.start)
    final = nets(args.final)
    own = set()
    if args.eco_nets:
        own = {line.split()[0] for line in Path(args.eco_nets).read_text().splitlines() if line.strip()}

    rows = []
    for name in sorted(set(start) | set(final)):
        before = start.get(name)
        after = final.get(name)
        if before == after:
            continue
        if before is None:
            kind = "new net"
        elif after is None:
            kind = "removed net"
        elif before[0] != after[0]:
            kind = "pins changed"
        else:
            kind = "wiring moved"
        rows.append((name, kind, "fix" if name in own else "neighbour"))

    print(f"{'net':<40} {'change':<14} cause")
    for row in rows:
        print(f"{row[0]:<40} {row[1]:<14} {row[2]}")
    print(f"{len(rows)} nets differ, {sum(1 for row in rows if row[2] == 'fix')} of them the fixes' own")
    unexplained = [row for row in rows if row[2] == "neighbour" and row[1] != "wiring moved"]
    if unexplained:
        sys.exit(f"rerouted_nets: {len(unexplained)} nets changed pins outside the fixes")


if __name__ == "__main__":
    main()
