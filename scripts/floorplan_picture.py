# Draws the placed floorplan: standard cells coloured by unit, the SRAMs,
# the monitor keep-out and the signal pins by edge. Run as
#   klayout -zz -r scripts/floorplan_picture.py -rd def=DEF -rd lefs="LEF ..." -rd out=PNG
import re
import sys

import pya

# UNITS
# Instance name prefix, label and colour. Cells that no prefix matches are
# buffers and inverters of the flow (ports, repair, hold, clock tree).
UNITS = [
    ("u_threads", "thread table", 0x3b7dd8),
    ("u_select", "thread select", 0x8e44ad),
    ("u_fill", "fill port", 0x27ae60),
    ("gen_bank", "bank logic", 0x16a085),
    ("_", "read crossbar", 0xe67e22),
    ("gen_slot", "decode slots", 0xc0392b),
    ("u_issue", "issue merge", 0xf1c40f),
    ("u_return", "return input", 0xd35400),
    ("u_regs", "registers", 0xe84393),
    ("u_core_reset", "resets", 0x7f8c8d),
    ("u_reg_reset", "resets", 0x7f8c8d),
]
FLOW_COLOUR = 0x5a5a5a
MACRO_COLOUR = 0x202020
KEEPOUT_COLOUR = 0x000000
PIN_COLOUR = 0x000000
SKIPPED = ("FILLER", "PHY_EDGE_ROW", "TAP_TAPCELL_ROW", "DECAP")


def fail(message):
    print("floorplan picture: " + message)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    macros = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    macros.add(name)
    return sizes, macros


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = re.search(r"\nCOMPONENTS \d+ ;\n(.*?)\nEND COMPONENTS", text, re.S)
    if not components:
        fail("no COMPONENTS section in " + path)
    places = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components.group(1)):
        name, master, x, y, orient = match.groups()
        places.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    blockages = []
    section = re.search(r"\nBLOCKAGES \d+ ;\n(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for block in re.finditer(r"- PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section.group(1)):
            blockages.append([float(v) / units for v in block.groups()])
    pins = []
    section = re.search(r"\nPINS \d+ ;\n(.*?)\nEND PINS", text, re.S)
    for pin in re.finditer(r"- (\S+) \+ NET \S+(.*?)(?=\n    - |\Z)", section.group(1), re.S):
        name, body = pin.groups()
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        placed = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", body)
        if placed:
            pins.append((name, float(placed.group(1)) / units, float(placed.group(2)) / units))
    return die, places, blockages, pins


def unit_of(name):
    for prefix, label, colour in UNITS:
        if name.startswith(prefix):
            return label
    return "flow buffers"


def main():
    for key in ("def", "lefs", "out"):
        if key not in globals():
            fail("needs -rd " + key)
    sizes, macros = read_sizes(lefs.split())
    die, places, blockages, pins = read_def(globals()["def"])
    if not places:
        fail("no placed component in " + globals()["def"])

    view = pya.LayoutView()
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")

    colours = {}
    for prefix, label, colour in UNITS:
        colours[label] = colour
    colours["flow buffers"] = FLOW_COLOUR
    layers = {}
    for number, label in enumerate(list(dict.fromkeys(colours)) + ["macros", "keepout", "pins", "outline"]):
        layers[label] = layout.layer(number + 1, 0, label)

    outline = pya.DBox(die[0], die[1], die[2], die[3])
    top.shapes(layers["outline"]).insert(outline)
    missing = set()
    for name, master, x, y, orient in places:
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.DBox(x, y, x + width, y + height)
        label = "macros" if master in macros else unit_of(name)
        top.shapes(layers[label]).insert(box)
    if missing:
        fail("no LEF size for " + " ".join(sorted(missing)[:10]))
    for box in blockages:
        top.shapes(layers["keepout"]).insert(pya.DBox(*box))
    for name, x, y in pins:
        top.shapes(layers["pins"]).insert(pya.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0))

    view.select_cell(top.cell_index(), index)
    for label, layer in layers.items():
        node = pya.LayerPropertiesNode()
        node.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
        node.name = label
        if label == "outline":
            node.frame_color = 0x000000
            node.fill_color = 0xffffff
            node.dither_pattern = 1
            node.width = 2
        elif label == "keepout":
            node.frame_color = KEEPOUT_COLOUR
            node.fill_color = KEEPOUT_COLOUR
            node.dither_pattern = 5
            node.width = 2
        elif label == "macros":
            node.frame_color = MACRO_COLOUR
            node.fill_color = 0xd9d9d9
            node.dither_pattern = 0
            node.width = 2
        elif label == "pins":
            node.frame_color = PIN_COLOUR
            node.fill_color = PIN_COLOUR
            node.dither_pattern = 0
        else:
            node.frame_color = colours[label]
            node.fill_color = colours[label]
            node.dither_pattern = 0
            node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_box(outline.enlarged(2.0, 2.0))
    view.save_image(out, 720, 480)
    counts = {}
    for name, master, x, y, orient in places:
        if not master.startswith(SKIPPED):
            label = "macros" if master in macros else unit_of(name)
            counts[label] = counts.get(label, 0) + 1
    for label, count in sorted(counts.items(), key=lambda item: -item[1]):
        print("%-14s %6d" % (label, count))
    print("wrote " + out)


main()
