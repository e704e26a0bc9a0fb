#!/usr/bin/env python3
"""Share of the M6 and M7 routing tracks taken by power straps in a DEF."""
import argparse
import math
import re
import sys

LAYERS = ("M6", "M7")

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="routed DEF")
parser.add_argument("--lef", default="build/platform/lef/asap7_tech_1x_m7.lef", help="technology LEF")
parser.add_argument("--max", type=float, default=30.0, help="largest share of each layer in percent")
args = parser.parse_args()

try:
    text = open(args.def_file).read()
    lef = open(args.lef).read()
except OSError as error:
    sys.exit(f"FAIL inputs: {error}")

# LAYER RULES
rules = {}
for layer in LAYERS:
    block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", lef, re.S | re.M)
    if not block:
        sys.exit(f"FAIL inputs: {layer} is not in {args.lef}")
    direction = re.search(r"DIRECTION\s+(\w+)", block.group(1))
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.M)
    if not (direction and width and spacing):
        sys.exit(f"FAIL inputs: {layer} in {args.lef} lacks a direction, width or spacing")
    rules[layer] = (direction.group(1), float(width.group(1)), float(spacing.group(1)))

units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
scale = int(units.group(1)) if units else 1000

# TRACKS
# Horizontal layers have their tracks at Y positions, vertical ones at X.
tracks = {}
for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text, re.M):
    if layer in rules and axis == ("Y" if rules[layer][0] == "HORIZONTAL" else "X"):
        tracks[layer] = (int(start), int(count), int(step))
missing = [layer for layer in LAYERS if layer not in tracks]
if missing:
    sys.exit(f"FAIL inputs: no preferred-direction TRACKS for {', '.join(missing)}")

# STRAPS
# Every wire of a power or ground special net with a width, in the layer's
# own direction. Via-only segments (width 0) are skipped.
section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
if not section:
    sys.exit(f"FAIL inputs: {args.def_file} has no SPECIALNETS section")
straps = {layer: [] for layer in LAYERS}
for net in section.group(1).split(";"):
    if not re.search(r"\+\s*USE\s+(POWER|GROUND)", net):
        continue
    for layer, width, body in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)\s+(\d+)((?:\s*\+\s*\w+\s+\w+)*\s*(?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*){2})", net):
        if layer not in straps or int(width) == 0:
            continue
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", body)
        (x1, y1), (x2, y2) = points[0], points[1]
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        horizontal = y1 == y2
        if horizontal != (rules[layer][0] == "HORIZONTAL"):
            continue
        straps[layer].append((int(y1) if horizontal else int(x1), int(width)))
    for layer, x1, y1, x2, y2 in re.findall(r"\+\s*RECT\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", net):
        if layer in straps:
            low, high = sorted((int(y1), int(y2)) if rules[layer][0] == "HORIZONTAL" else (int(x1), int(x2)))
            straps[layer].append(((low + high) / 2, high - low))

# SHARE
# A track is taken where a minimum-width wire on it would come closer than
# the minimum spacing to a strap.
failed = False
for layer in LAYERS:
    start, count, step = tracks[layer]
    _, wire_width, spacing = rules[layer]
    reach = (wire_width / 2 + spacing) * scale
    taken = set()
    for centre, width in straps[layer]:
        low = math.floor((centre - width / 2 - reach - start) / step) + 1
        high = math.ceil((centre + width / 2 + reach - start) / step) - 1
        taken.update(range(max(low, 0), min(high, count - 1) + 1))
    share = 100.0 * len(taken) / count
    verdict = "PASS" if share <= args.max else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} {layer}: {len(taken)} of {count} tracks taken by {len(straps[layer])} straps, {share:.1f}% (at most {args.max:g}%)")
sys.exit(1 if failed else 0)
