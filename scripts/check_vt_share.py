#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF (at most 25% by default)."""
import argparse
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def def_cells(text):
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        return None
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(1), re.M)


def verilog_cells(text):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    return [cell for cell in instance.findall(text) if cell not in keywords]


parser = argparse.ArgumentParser()
parser.add_argument("layout", help="gate-level Verilog or DEF")
parser.add_argument("--max", type=float, default=25.0, help="largest SLVT share in percent")
args = parser.parse_args()

try:
    text = open(args.layout).read()
except OSError as error:
    sys.exit(f"FAIL inputs: {error}")

cells = def_cells(text) if args.layout.endswith(".def") else verilog_cells(text)
if cells is None:
    sys.exit(f"FAIL inputs: {args.layout} has no COMPONENTS section")

# Tap, filler and decap cells and macros are left out of both counts.
standard = [cell for cell in cells if STANDARD.search(cell) and not cell.startswith(PHYSICAL)]
if not standard:
    sys.exit(f"FAIL inputs: no ASAP7 standard cells in {args.layout}")
slvt = sum(1 for cell in standard if cell.endswith("_SL"))
share = 100.0 * slvt / len(standard)
verdict = "PASS" if share <= args.max else "FAIL"
print(f"{verdict} vt share: {slvt} SLVT of {len(standard)} standard cells, {share:.1f}% (at most {args.max:g}%)")
sys.exit(0 if verdict == "PASS" else 1)
