#!/usr/bin/env python3
"""The abstract LEF against the final DEF and GDS. Run with $PYTHON_EXE."""
import argparse
import collections
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("FAIL inputs: the klayout module is missing; run with $PYTHON_EXE")

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract of the block")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
parser.add_argument("--gds", required=True, help="final GDS")
parser.add_argument("--tech-lef", required=True, help="technology LEF of the platform, cut at the top metal")
parser.add_argument("--map", required=True, help="layer map of the platform (NAME NUMBER/DATATYPE)")
parser.add_argument("--open-layers", default="M1 M2 M3", help="routing layers open in the monitor corner")
parser.add_argument("--top-metal", type=int, default=7, help="highest metal allowed")
args = parser.parse_args()

for path in (args.lef, args.def_file, args.gds, args.tech_lef, args.map):
    if not os.path.isfile(path):
        sys.exit(f"FAIL inputs: {path} does not exist")

faults = []


def fault(text):
    faults.append(text)


def box_text(box):
    return "({} {}) ({} {})".format(*box)


# TECHNOLOGY
technology = open(args.tech_lef).read()
layer_types = dict(re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (\w+) ;", technology, re.M))
routing = [name for name, kind in layer_types.items() if kind == "ROUTING"]
implants = [name for name, kind in layer_types.items() if kind == "IMPLANT"]
open_layers = args.open_layers.split()
if not routing or any(name not in routing for name in open_layers):
    sys.exit(f"FAIL inputs: {args.tech_lef} lacks routing layers {open_layers}")


# Metal n sits at level 2n of the stack and the via above it at 2n + 1
def above_top(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    if not match:
        return name.lower() == "pad"
    return 2 * int(match.group(2)) + (match.group(1) == "V") > 2 * args.top_metal


# DEF
# Pins, the outline and the monitor corner, in database units.
def_text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M).group(1))
die = tuple(int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M).groups())
if die[:2] != (0, 0):
    sys.exit(f"FAIL inputs: the DEF outline {box_text(die)} does not start at the origin")
width, height = die[2], die[3]

pins_section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", def_text, re.M | re.S).group(1)
def_pins = {}
for entry in re.split(r"\n(?=    - )", pins_section.strip("\n")):
    name = re.match(r"\s*- (\S+) ", entry).group(1)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if place.group(3) != "N":
        sys.exit(f"FAIL inputs: DEF pin {name} has orientation {place.group(3)}, only N is read")
    x, y = int(place.group(1)), int(place.group(2))
    shapes = []
    for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
        shapes.append((layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
    use = re.search(r"\+ USE (\w+)", entry)
    def_pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

corner = None
blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", def_text, re.M | re.S)
for x0, y0, x1, y1 in re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1) if blockages else ""):
    if int(x1) == width and int(y1) == height:
        corner = (int(x0), int(y0), int(x1), int(y1))
if corner is None:
    sys.exit("FAIL inputs: the DEF has no placement blockage at the north-east corner")
del def_text


def to_dbu(value):
    return round(float(value) * units)


# LEF
lef_text = open(args.lef).read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", lef_text, re.M | re.S)
if not macro:
    sys.exit(f"FAIL inputs: no MACRO in {args.lef}")
body = macro.group(2)
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
lef_outline = (0, 0, to_dbu(size.group(1)), to_dbu(size.group(2))) if size else None
if origin and (to_dbu(origin.group(1)), to_dbu(origin.group(2))) != (0, 0):
    fault(f"outline: the LEF origin is {origin.group(1)} {origin.group(2)}, not 0 0")


def read_shapes(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(?:MASK \d+ )?(\S+) (\S+) (\S+) (\S+) ;", line)
        if match:
            shapes.append((layer, tuple(to_dbu(v) for v in match.groups())))
    return shapes


lef_pins = {}
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
    use = re.search(r"USE (\w+) ;", match.group(2))
    lef_pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": read_shapes(match.group(2))}
obstructions = collections.defaultdict(list)
obs = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.M | re.S)
for layer, box in read_shapes(obs.group(1) if obs else ""):
    obstructions[layer].append(box)

# GDS
layer_map = {}
for line in open(args.map):
    match = re.match(r"(\w+)(?:\.(\w+))?\s+(\d+)/(\d+)", line)
    if match:
        layer_map[(int(match.group(3)), int(match.group(4)))] = (match.group(1), match.group(2) or "")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"FAIL inputs: {args.gds} cannot be read ({error})")
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"FAIL inputs: {args.gds} has {len(tops)} top cells")
top = tops[0]
scale = layout.dbu * units
bbox = top.bbox()
gds_outline = tuple(round(v * scale) for v in (bbox.left, bbox.bottom, bbox.right, bbox.top))
gds_labels = collections.defaultdict(list)
gds_pin_shapes = collections.Counter()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name, purpose = layer_map.get((info.layer, info.datatype), (f"{info.layer}/{info.datatype}", ""))
    for shape in top.shapes(index).each():
        if shape.is_text() and purpose == "LABEL":
            point = shape.text_trans.disp
            gds_labels[shape.text_string].append((name, round(point.x * scale), round(point.y * scale)))
        elif purpose == "PIN":
            gds_pin_shapes[name] += 1

# OUTLINE
if lef_outline != die:
    fault(f"outline: LEF {box_text(lef_outline) if lef_outline else 'none'}, DEF {box_text(die)}")
if gds_outline != die:
    fault(f"outline: GDS top cell {top.name} {box_text(gds_outline)}, DEF {box_text(die)}")


# PINS
# A signal pin lies on the edge that its shape touches, on one layer.
def edge(box):
    touched = [side for side, on in (("west", box[0] == 0), ("east", box[2] == width),
                                     ("south", box[1] == 0), ("north", box[3] == height)) if on]
    return touched[0] if len(touched) == 1 else "+".join(touched) or "inside"


def signal_pins(pins):
    return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def_signals = signal_pins(def_pins)
lef_signals = signal_pins(lef_pins)
for name in sorted(set(def_signals) - set(lef_signals)):
    fault(f"pin {name}: in the DEF, not in the LEF")
for name in sorted(set(lef_signals) - set(def_signals)):
    fault(f"pin {name}: in the LEF, not in the DEF")

counts = collections.defaultdict(collections.Counter)
for source, pins in (("lef", lef_signals), ("def", def_signals)):
    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            counts[(edge(box), layer)][source] += 1
for name in sorted(set(def_signals) & set(lef_signals)):
    lef_shapes = sorted(lef_signals[name]["shapes"])
    def_shapes = sorted(def_signals[name]["shapes"])
    if len(def_shapes) != 1:
        fault(f"pin {name}: {len(def_shapes)} shapes in the DEF")
        continue
    layer, box = def_shapes[0]
    if lef_shapes != def_shapes:
        found = ", ".join(f"{edge(b)} {l} {box_text(b)}" for l, b in lef_shapes) or "no shape"
        fault(f"pin {name}: LEF {found}, DEF {edge(box)} {layer} {box_text(box)}")
    labels = gds_labels.get(name, [])
    inside = [label for label in labels
              if label[0] == layer and box[0] <= label[1] <= box[2] and box[1] <= label[2] <= box[3]]
    if labels and not inside:
        fault(f"pin {name}: GDS label on {' '.join(label[0] for label in labels)} outside the DEF shape on {layer}")
    if inside:
        counts[(edge(box), layer)]["gds"] += 1

# Without labels the GDS is judged by its pin shapes alone
labelled = any(name in gds_labels for name in def_signals)
def_pin_shapes = collections.Counter(layer for pin in def_pins.values() for layer, _ in pin["shapes"])
for layer in sorted(set(def_pin_shapes) | set(gds_pin_shapes)):
    if def_pin_shapes[layer] != gds_pin_shapes[layer]:
        fault(f"pin shapes on {layer}: DEF {def_pin_shapes[layer]}, GDS {gds_pin_shapes[layer]}")

# Supply pins are the straps, the same in the LEF as in the DEF
for name, pin in def_pins.items():
    if pin["use"] not in ("POWER", "GROUND"):
        continue
    lef_shapes = sorted(lef_pins.get(name, {"shapes": []})["shapes"])
    if lef_shapes != sorted(pin["shapes"]):
        fault(f"supply {name}: {len(lef_shapes)} shapes in the LEF differ from the {len(pin['shapes'])} in the DEF")
    layers = sorted({layer for layer, _ in pin["shapes"]})
    if not any(label[0] in layers for label in gds_labels.get(name, [])):
        fault(f"supply {name}: no GDS label on {' '.join(layers)}")

# OBSTRUCTIONS
# Every routing layer is blocked over the outline. The open layers and the
# implants are open over the monitor corner and blocked everywhere else.
outline_region = db.Region(db.Box(*die))
open_region = outline_region - db.Region(db.Box(*corner))
for layer in routing:
    if layer not in obstructions:
        fault(f"obstruction: {layer} is not blocked")
for layer, boxes in sorted(obstructions.items()):
    region = db.Region()
    for box in boxes:
        region.insert(db.Box(*box))
    region.merge()
    opened = layer in open_layers or layer in implants
    expected = open_region if opened else outline_region
    if not (region ^ expected).is_empty():
        if opened and not (region & db.Region(db.Box(*corner))).is_empty():
            fault(f"obstruction: {layer} blocks the monitor corner {box_text(corner)}")
        else:
            fault(f"obstruction: {layer} covers {region.area() / units ** 2:.3f} um2, "
                  f"not the {expected.area() / units ** 2:.3f} um2 expected")

# LAYERS
lef_layers = set(re.findall(r"^\s*LAYER (\S+) ;", body, re.M))
for layer in sorted(lef_layers):
    if above_top(layer):
        fault(f"layer {layer}: above M{args.top_metal}")
    elif layer not in layer_types:
        fault(f"layer {layer}: not in {args.tech_lef}")

# REPORT
print(f"outline {width / units:g} x {height / units:g} um in LEF, DEF and GDS ({top.name}); "
      f"monitor corner from ({corner[0] / units:g}, {corner[1] / units:g})")
print(f"{'edge':8} {'layer':6} {'lef':>5} {'def':>5} {'gds':>5}")
for (side, layer), count in sorted(counts.items()):
    gds = count["gds"] if labelled else "-"
    print(f"{side:8} {layer:6} {count['lef']:5} {count['def']:5} {gds:>5}")
print(f"signal pins: LEF {len(lef_signals)}, DEF {len(def_signals)}, GDS labels "
      f"{sum(1 for name in def_signals if name in gds_labels)}; supplies {' '.join(sorted(set(def_pins) - set(def_signals)))}")
print(f"obstructions: {' '.join(sorted(obstructions))}; open in the corner: "
      f"{' '.join(sorted(layer for layer in obstructions if layer in open_layers or layer in implants))}")
if faults:
    for text in faults[:30]:
        print(f"  {text}")
    print(f"FAIL abstract: {len(faults)} faults in {args.lef}")
    sys.exit(1)
print(f"PASS abstract: {args.lef} agrees with {args.def_file} and {args.gds}")
