#!/usr/bin/env python3
"""The timing and LVS netlists of the hand-off against the final DEF."""
import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the class of each cell")
parser.add_argument("--timing", required=True, help="netlist without physical cells or supplies")
parser.add_argument("--lvs", required=True, help="netlist with every cell and supply connection")
parser.add_argument("--supplies", default="VDD VSS", help="supply nets")
args = parser.parse_args()

for path in [args.def_file, args.timing, args.lvs] + args.lef:
    if not os.path.isfile(path):
        sys.exit(f"FAIL inputs: {path} does not exist")
supplies = args.supplies.split()

# Cells without logic, which only the LVS netlist holds
physical = set()
for path in args.lef:
    for name, kind in re.findall(r"^MACRO (\S+)\s*\n(?:\s*(?:FOREIGN|PROPERTY|ORIGIN)[^\n]*\n)*\s*CLASS ([^;]+);",
                                 open(path).read(), re.M):
        kind = kind.split()
        if kind[:2] in (["CORE", "SPACER"], ["CORE", "WELLTAP"], ["CORE", "ANTENNACELL"]) or kind[0] == "ENDCAP":
            physical.add(name)
if not physical:
    sys.exit(f"FAIL inputs: no filler or tap cell in {' '.join(args.lef)}")

# DEF
def_text = open(args.def_file).read()
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", def_text, re.M | re.S)
pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", def_text, re.M | re.S)
if not components or not pins:
    sys.exit(f"FAIL inputs: {args.def_file} has no components or pins")
def_cells = collections.Counter(re.findall(r"^    - \S+ (\S+)", components.group(1), re.M))
def_ports = set(re.findall(r"^    - (\S+) \+ NET", pins.group(1), re.M))
del def_text

keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


# Cells by master, port bits, and instances without a connection to each supply
def read_netlist(path):
    text = open(path).read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        sys.exit(f"FAIL inputs: {path} does not hold exactly one module")
    cells = collections.Counter()
    unsupplied = collections.Counter()
    for master, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", text, re.M | re.S):
        if master in keywords:
            continue
        cells[master] += 1
        for supply in supplies:
            if f".{supply}({supply})" not in body.replace(" ", ""):
                unsupplied[supply] += 1
    ports = set()
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in names.replace(" ", "").split(","):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    return cells, ports, unsupplied


faults = []
expected = {
    "lvs": (def_cells, def_ports | set(supplies)),
    "timing": (collections.Counter({m: n for m, n in def_cells.items() if m not in physical}), def_ports - set(supplies)),
}
for kind, path in (("lvs", args.lvs), ("timing", args.timing)):
    cells, ports, unsupplied = read_netlist(path)
    want_cells, want_ports = expected[kind]
    for master in sorted(set(cells) | set(want_cells)):
        if cells[master] != want_cells[master]:
            faults.append(f"{kind}: {cells[master]} {master}, the DEF gives {want_cells[master]}")
    for name in sorted(want_ports - ports)[:10]:
        faults.append(f"{kind}: no port {name}")
    for name in sorted(ports - want_ports)[:10]:
        faults.append(f"{kind}: port {name} is not a pin of the DEF")
    held = sum(cells[master] for master in physical)
    if kind == "lvs":
        for supply in supplies:
            if unsupplied[supply]:
                faults.append(f"lvs: {unsupplied[supply]} cells not connected to {supply}")
    print(f"{kind} {path}: {sum(cells.values())} cells, {held} of them filler or taps, {len(ports)} port bits")

if faults:
    for text in faults[:30]:
        print(f"  {text}")
    print(f"FAIL netlists: {len(faults)} faults against {args.def_file}")
    sys.exit(1)
print(f"PASS netlists: both agree with the {sum(def_cells.values())} cells and {len(def_ports)} pins of {args.def_file}")
