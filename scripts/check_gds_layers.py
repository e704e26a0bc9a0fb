#!/usr/bin/env python3
"""No shape on V7 or any layer above it in a GDS. Run with $PYTHON_EXE."""
import argparse
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("FAIL inputs: the klayout module is missing; run with $PYTHON_EXE")

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
parser = argparse.ArgumentParser()
parser.add_argument("gds", help="final GDS")
parser.add_argument("--map", default=os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt"),
                    help="KLayout technology file that holds the platform's layer map")
parser.add_argument("--lowest", default="V7", help="lowest layer that must be empty")
args = parser.parse_args()


# Metal n sits at level 2n of the stack and the via above it at 2n + 1.
def level(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    return None if not match else 2 * int(match.group(2)) + (match.group(1) == "V")


try:
    technology = open(args.map).read()
except OSError as error:
    sys.exit(f"FAIL inputs: {error}")
entries = re.findall(r"'([A-Za-z0-9]+)(?:\.\w+)?\s*:\s*(\d+)/(\d+)'", technology)
if not entries or level(args.lowest) is None:
    sys.exit(f"FAIL inputs: no layer map in {args.map}, or {args.lowest} is not a metal or via")
banned = {}
for name, number, _ in entries:
    if level(name) is not None and level(name) >= level(args.lowest):
        banned[int(number)] = name
if args.lowest not in banned.values():
    sys.exit(f"FAIL inputs: {args.lowest} is not in the layer map of {args.map}")

if not os.path.isfile(args.gds):
    sys.exit(f"FAIL inputs: {args.gds} does not exist")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"FAIL inputs: {args.gds} cannot be read ({error})")
tops = layout.top_cells()
if not tops:
    sys.exit(f"FAIL inputs: {args.gds} has no cells")

# SHAPES
# Every datatype of a banned layer number counts, in every cell under a top cell.
used = set()
for top in tops:
    used.add(top.cell_index())
    used.update(top.called_cells())
counts = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer in banned:
        total = sum(layout.cell(index).shapes(layer_index).size() for index in used)
        if total:
            counts[f"{banned[info.layer]} ({info.layer}/{info.datatype})"] = total

names = sorted(set(banned.values()), key=level)
if counts:
    for layer, total in sorted(counts.items()):
        print(f"  {layer}: {total} shapes")
    print(f"FAIL gds layers: {sum(counts.values())} shapes on {', '.join(names)} in {args.gds}")
    sys.exit(1)
print(f"PASS gds layers: no shape on {', '.join(names)} in {len(used)} cells of {args.gds}")
