#!/usr/bin/env python3
"""Writes faulty copies of hand-off views. The gds kind needs $PYTHON_EXE."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["liberty", "hold", "insertion", "lef", "gds", "timing", "lvs"])
parser.add_argument("source", help="good view")
parser.add_argument("out", help="faulty copy, or for lef a folder of copies")
parser.add_argument("--pin", default="issue_valid[0]", help="liberty: output pin whose delay arcs are scaled")
parser.add_argument("--scale", type=float, default=1.1, help="liberty: factor on those delays")
parser.add_argument("--hold-pin", default="fill_data[0]", help="hold: input pin whose hold requirement grows")
parser.add_argument("--hold-ps", type=float, default=1.0, help="hold: growth of that requirement in ps")
parser.add_argument("--clock", default="core_clk", help="insertion: clock pin whose latest insertion delay moves")
parser.add_argument("--insertion-ps", type=float, default=-21.0, help="insertion: move of that delay in ps")
args = parser.parse_args()


def write(path, text):
    with open(path, "w") as out:
        out.write(text)


text = open(args.source).read() if args.kind != "gds" else None

# LIBERTY
# The clock-to-output tables of one pin grow by the factor
if args.kind == "liberty":
    start = text.find(f'pin("{args.pin}")')
    end = text.find("\n    pin(", start + 1)
    if start < 0:
        sys.exit(f"no pin {args.pin} in {args.source}")
    pin = text[start:end]

    def scale_table(match):
        values = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                        lambda number: f"{float(number.group(0)) * args.scale:.2f}", match.group(2))
        return match.group(1) + values

    pin, tables = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)", scale_table, pin)
    if not tables:
        sys.exit(f"pin {args.pin} has no delay tables")
    write(args.out, text[:start] + pin + text[end:])
    print(f"{args.out}: {tables} delay tables of {args.pin} scaled by {args.scale}")

# HOLD
# The hold requirement of one input pin grows by the same time at every point
elif args.kind == "hold":
    start = text.find(f'pin("{args.hold_pin}")')
    end = text.find("\n    pin(", start + 1)
    if start < 0:
        sys.exit(f"no pin {args.hold_pin} in {args.source}")
    pin = text[start:end]
    unit = re.search(r'time_unit : "1(ps|ns)";', text)
    step = args.hold_ps / (1000.0 if unit and unit.group(1) == "ns" else 1.0)

    def grow_table(match):
        values = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                        lambda number: f"{float(number.group(0)) + step:g}", match.group(2))
        return match.group(1) + values

    arc = re.search(r"timing_type : hold_(?:rising|falling);(?:(?!timing\(\)).)*", pin, re.S)
    if not arc:
        sys.exit(f"pin {args.hold_pin} has no hold arc")
    grown, tables = re.subn(r"((?:rise|fall)_constraint\(\w+\) \{\s*values\()([^)]*)", grow_table, arc.group(0))
    pin = pin[:arc.start()] + grown + pin[arc.end():]
    write(args.out, text[:start] + pin + text[end:])
    print(f"{args.out}: {tables} hold tables of {args.hold_pin} {args.hold_ps:g} ps longer")

# INSERTION
# The latest insertion delay of one clock pin at the rising edge moves by the
# same time at every transition
elif args.kind == "insertion":
    start = text.find(f'pin("{args.clock}")')
    end = text.find("\n    pin(", start + 1)
    if start < 0:
        sys.exit(f"no pin {args.clock} in {args.source}")
    pin = text[start:end]
    unit = re.search(r'time_unit : "1(ps|ns)";', text)
    step = args.insertion_ps / (1000.0 if unit and unit.group(1) == "ns" else 1.0)

    def move_table(match):
        values = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                        lambda number: f"{float(number.group(0)) + step:g}", match.group(2))
        return match.group(1) + values

    pin, tables = re.subn(r"(timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\()([^)]*)",
                          move_table, pin)
    if tables != 1:
        sys.exit(f"pin {args.clock} has {tables} rising max_clock_tree_path tables, not one")
    write(args.out, text[:start] + pin + text[end:])
    print(f"{args.out}: latest insertion of {args.clock} at the rising edge moved {args.insertion_ps:g} ps")

# ABSTRACT
# One fault a copy: a pin on another layer, a pin on another edge, another
# outline, the monitor corner blocked on M2, and a layer above M7.
elif args.kind == "lef":
    os.makedirs(args.out, exist_ok=True)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    west = re.search(r"(  PIN (\S+)\n(?:(?!  END).*\n)*?\s+LAYER )M4( ;\n\s+RECT\s+0 )", text)
    south = re.search(r"(  PIN (\S+)\n(?:(?!  END).*\n)*?\s+LAYER M5 ;\n\s+RECT\s+)(\S+) 0 (\S+) (\S+) ;", text)
    m2 = re.search(r"(    LAYER M2 ;\n)((?:\s+RECT[^\n]*\n)+)", text)
    obs_end = text.rfind("\n  END\nEND ")
    if not (west and south and m2 and obs_end > 0):
        sys.exit(f"{args.source} does not have the expected pins and obstructions")
    variants = {
        "pin_layer": text[:west.start()] + west.group(1) + "M6" + west.group(3) + text[west.end():],
        "pin_edge": text[:south.start()] + south.group(1)
        + f"{south.group(3)} {height - float(south.group(5)):g} {south.group(4)} {height:g} ;" + text[south.end():],
        "outline": text.replace(size.group(0), f"SIZE {width + 2:g} BY {height:g} ;", 1),
        "corner_blocked": text[:m2.start()] + m2.group(1) + f"     RECT  0 0 {width:g} {height:g} ;\n" + text[m2.end():],
        "above_top": text[:obs_end] + f"\n    LAYER M8 ;\n     RECT  0 0 {width:g} {height:g} ;" + text[obs_end:],
    }
    for name, variant in variants.items():
        write(os.path.join(args.out, f"{name}.lef"), variant)
    print(f"{args.out}: {' '.join(variants)} (pins {west.group(2)} to M6, {south.group(2)} to the north edge)")

# GDS
# The label of one west pin moves from M4 to M5
elif args.kind == "gds":
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cells()[0]
    m4_label = layout.find_layer(40, 2)
    m5_label = layout.layer(50, 2)
    for shape in top.shapes(m4_label).each():
        if shape.is_text() and shape.text_trans.disp.x * layout.dbu < 1.0:
            name = shape.text_string
            top.shapes(m5_label).insert(shape.text)
            top.shapes(m4_label).erase(shape)
            break
    else:
        sys.exit(f"no west M4 label in {args.source}")
    layout.write(args.out)
    print(f"{args.out}: label {name} moved from M4 to M5")

# NETLISTS
# The timing netlist gains one filler, and the LVS netlist loses one tap
elif args.kind == "timing":
    end = text.rindex("endmodule")
    write(args.out, text[:end] + " FILLER_ASAP7_75t_L FILLER_stray ();\n" + text[end:])
    print(f"{args.out}: one filler added")
else:
    tap = re.search(r"^ TAPCELL_\w+ \S+ \([^;]*\);\n", text, re.M)
    if not tap:
        sys.exit(f"no tap in {args.source}")
    write(args.out, text[:tap.start()] + text[tap.end():])
    print(f"{args.out}: one tap removed")
