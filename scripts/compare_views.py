#!/usr/bin/env python3
"""Built hand-off views against a reference set of the same block."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--built", required=True, help="folder of the built views")
parser.add_argument("--reference", required=True, help="folder of the reference views")
parser.add_argument("--design", default="decode_cluster")
parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
parser.add_argument("--tolerance", type=float, default=0.0, help="ps by which a hold-side arc may get worse")
parser.add_argument("--allowed", help="listed misses: corner, arc, ps it may get worse by, reason; tab separated")
parser.add_argument("--list-beyond", metavar="PCT,PS",
                    help="also list every arc whose tables differ by more than PCT percent and PS ps at some point")
parser.add_argument("--report-only", action="store_true", help="list the faults but exit 0")
parser.add_argument("--insertion-bound", type=float,
                    help="ps by which each clock's earliest and latest insertion delay at the rising edge may move")
parser.add_argument("--insertion-corners", nargs="+", default=["ss", "ff"],
                    help="corners at which the insertion bound is judged")
args = parser.parse_args()
if args.list_beyond:
    beyond_pct, beyond_ps = (float(value) for value in args.list_beyond.split(","))

# A listed miss lets one arc get worse by up to its figure, and is printed
allowed = {}
if args.allowed:
    try:
        lines = open(args.allowed).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL inputs: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[3].strip():
            sys.exit(f"FAIL inputs: {args.allowed}: '{line}' is not corner, arc, ps and reason")
        try:
            allowed[(fields[0], fields[1])] = float(fields[2])
        except ValueError:
            sys.exit(f"FAIL inputs: {args.allowed}: '{fields[2]}' is no figure in ps")

names = [f"{args.design}.lef"] + [f"{args.design}_{corner}.lib" for corner in args.corners]
for folder in (args.reference, args.built):
    for name in names:
        if not os.path.isfile(os.path.join(folder, name)):
            sys.exit(f"FAIL inputs: {os.path.join(folder, name)} does not exist")

faults = []


def fault(text):
    faults.append(text)
    print(f"  FAIL {text}")


# ABSTRACT
def read_lef(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    macro = re.search(r"^\s*MACRO (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL inputs: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"FAIL inputs: no SIZE in {path}")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", match.group(2))
        use = re.search(r"USE (\w+) ;", match.group(2))
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                mask = words[2] if words[1:2] == ["MASK"] else ""
                points = words[3:] if mask else words[1:]
                shapes.append((layer, words[0] + mask, tuple(round(float(word), 4) for word in points)))
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "layers": sorted({shape[0] for shape in shapes}),
            "shapes": sorted(shapes),
        }
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    return {
        "size": tuple(float(value) for value in size.groups()),
        "origin": tuple(float(value) for value in origin.groups()) if origin else (0.0, 0.0),
        "pins": pins,
        "order": list(pins),
        "obs": " ".join(obs.group(1).split()) if obs else "",
    }


def compare_lef(reference_path, built_path):
    reference = read_lef(reference_path)
    built = read_lef(built_path)
    print(f"abstract {built_path} against {reference_path}")
    print(f"  outline {reference['size'][0]:g} x {reference['size'][1]:g} um, built "
          f"{built['size'][0]:g} x {built['size'][1]:g} um")
    if reference["size"] != built["size"] or reference["origin"] != built["origin"]:
        fault(f"outline: SIZE {built['size']} ORIGIN {built['origin']}, reference SIZE {reference['size']} "
              f"ORIGIN {reference['origin']}")

    missing = [name for name in reference["order"] if name not in built["pins"]]
    extra = [name for name in built["order"] if name not in reference["pins"]]
    print(f"  pins {len(reference['order'])}, built {len(built['order'])}, missing {len(missing)}, "
          f"extra {len(extra)}")
    if missing:
        fault(f"{len(missing)} pins missing, first {' '.join(missing[:10])}")
    if extra:
        fault(f"{len(extra)} pins added, first {' '.join(extra[:10])}")
    common = [name for name in reference["order"] if name in built["pins"]]
    built_common = [name for name in built["order"] if name in reference["pins"]]
    moved = next((index for index, (a, b) in enumerate(zip(common, built_common)) if a != b), None)
    if moved is not None:
        fault(f"pin order: position {moved} holds {built_common[moved]}, reference {common[moved]}")

    changed = 0
    for name in common:
        before = reference["pins"][name]
        after = built["pins"][name]
        supply = before["use"] in ("POWER", "GROUND")
        for key in ("direction", "use", "layers"):
            if before[key] != after[key]:
                fault(f"pin {name}: {key} {after[key]}, reference {before[key]}")
                changed += 1
        if before["shapes"] != after["shapes"]:
            changed += 1
            lost = [shape for shape in before["shapes"] if shape not in after["shapes"]]
            gained = [shape for shape in after["shapes"] if shape not in before["shapes"]]
            fault(f"pin {name}: {len(lost)} shapes lost, {len(gained)} gained, first "
                  f"{(lost or gained)[0][0]} {' '.join(f'{value:g}' for value in (lost or gained)[0][2])}")
        if supply:
            layers = " ".join(after["layers"])
            print(f"  supply {name} {layers} shapes {len(after['shapes'])}, reference {len(before['shapes'])}")
    print(f"  pins changed {changed}")
    print(f"  obstructions {'same' if reference['obs'] == built['obs'] else 'differ (not judged)'}")


# LIBERTY
# Groups as (kind, arguments, attributes, children), comments and line
# continuations removed
token_pattern = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = token_pattern.findall(text)
    position = 0

    def values_until(stop):
        nonlocal position
        values = []
        while tokens[position] != stop:
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                arguments = values_until(")")
                if tokens[position] == "{":
                    position += 1
                    child_attributes, grandchildren = group_body()
                    children.append((name, arguments, child_attributes, grandchildren))
                else:
                    if tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, arguments)
            else:
                raise ValueError(f"unexpected {tokens[position]} after {name}")
        position += 1
        return attributes, children

    try:
        name = tokens[0]
        position = 1
        if name != "library" or tokens[position] != "(":
            raise ValueError("no library group")
        position += 1
        arguments = values_until(")")
        position += 1
        attributes, children = group_body()
    except (IndexError, ValueError) as error:
        sys.exit(f"FAIL inputs: {path} cannot be read as Liberty ({error})")
    return (name, arguments, attributes, children)


def numbers(table):
    return [float(value) for row in table[2].get("values", []) for value in row.split(",") if value.strip()]


constraint_types = {
    "setup_rising": "input setup", "setup_falling": "input setup",
    "hold_rising": "input hold", "hold_falling": "input hold",
}
clock_types = ("min_clock_tree_path", "max_clock_tree_path", "minimum_period", "min_pulse_width")


# Every arc of the cell by pin, related pin, type and sense, with its tables
# in ps and their axes. The early times of an arc stand in a timing group of
# its own with an sdf_cond, beside the group of the late times.
def read_arcs(path):
    library = parse_liberty(path)
    unit = re.fullmatch(r"(\d*\.?\d*)\s*(ps|ns)", library[2].get("time_unit", "1ns"))
    if not unit:
        sys.exit(f"FAIL inputs: {path} has time_unit {library[2]['time_unit']}")
    scale = float(unit.group(1) or 1) * (1.0 if unit.group(2) == "ps" else 1000.0)
    templates = {child[1][0]: child[2] for child in library[3] if child[0] == "lu_table_template"}
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"FAIL inputs: {path} holds {len(cells)} cells, not one")
    arcs = {}
    directions = {}

    def axes(table):
        template = templates.get(table[1][0], {}) if table[1] else {}
        return tuple(table[2].get(index, template.get(index)) for index in ("index_1", "index_2", "index_3"))

    def walk(group, pin):
        for child in group[3]:
            if child[0] in ("pin", "bus"):
                directions[child[1][0]] = child[2].get("direction", "")
                walk(child, child[1][0])
            elif child[0] == "timing" and pin:
                attributes = child[2]
                key = (pin, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                       attributes.get("timing_sense", ""), "early" if "sdf_cond" in attributes else "")
                while key in arcs:
                    key = key + ("+",)
                arcs[key] = {table[0]: ([value * scale for value in numbers(table)], axes(table))
                             for table in child[3] if numbers(table)}

    walk(cells[0], None)
    return arcs, directions


def arc_kind(key, directions):
    if key[2] in constraint_types:
        return constraint_types[key[2]]
    if key[2] in clock_types:
        return key[2]
    if directions.get(key[0]) in ("output", "inout"):
        return "output delay"
    return None


def values_of(tables, kinds):
    return [value for kind in kinds if kind in tables for value in tables[kind][0]]


# A requirement is compared point by point where both tables have the same
# grid, and by its largest value otherwise
def requirement_growth(before, after):
    growth = None
    for kind in ("rise_constraint", "fall_constraint"):
        if kind not in before or kind not in after:
            continue
        old, new = before[kind], after[kind]
        if old[1] == new[1] and len(old[0]) == len(new[0]):
            change = max(b - a for a, b in zip(old[0], new[0]))
        else:
            change = max(new[0]) - max(old[0])
        growth = change if growth is None else max(growth, change)
    return growth


# Every arc whose tables differ beyond both bounds at one point or more, with
# the largest such difference (built minus reference)
def list_differences(corner, reference, built, directions):
    counts = {}
    lines = []
    for key, before in reference.items():
        if key not in built:
            continue
        kind = arc_kind(key, directions) or key[2]
        largest = None
        for table, (old, old_axes) in before.items():
            if table not in built[key]:
                continue
            new, new_axes = built[key][table]
            pairs = zip(old, new) if old_axes == new_axes and len(old) == len(new) else [(max(old), max(new))]
            for a, b in pairs:
                if abs(b - a) > beyond_ps and abs(b - a) > beyond_pct / 100.0 * abs(a):
                    if largest is None or abs(b - a) > abs(largest[0]):
                        largest = (b - a, table)
        if largest:
            counts[kind] = counts.get(kind, 0) + 1
            label = f"{key[0]} {key[2]} {key[1]} {key[3]} {key[4]}".split()
            lines.append(f"    {corner} {' '.join(label):60} {largest[1]:16} {largest[0]:+9.2f} ps")
    print(f"  arcs beyond {beyond_pct:g}% and {beyond_ps:g} ps: " +
          (", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) or "none"))
    for line in lines:
        print(line)


def compare_liberty(corner, reference_path, built_path):
    reference, reference_directions = read_arcs(reference_path)
    built, built_directions = read_arcs(built_path)
    print(f"liberty {corner} {built_path} against {reference_path}")
    missing = [key for key in reference if key not in built and arc_kind(key, reference_directions)]
    extra = [key for key in built if key not in reference and arc_kind(key, built_directions)]
    for keys, word in ((missing, "missing"), (extra, "added")):
        if keys:
            fault(f"{corner}: {len(keys)} arcs {word}, first {' '.join(keys[0][:3])}")

    # Worse is positive: a longer setup or hold requirement, a longer
    # maximum or a shorter minimum delay.
    changes = {kind: [] for kind in ("input setup", "input hold", "output max delay", "output min delay")}
    clock_figures = {}
    insertion_tables = {}
    for key, before in reference.items():
        kind = arc_kind(key, reference_directions)
        if key not in built or kind is None:
            continue
        after = built[key]
        label = f"{key[0]} {key[2]} {key[1]}".strip()
        if kind in ("input setup", "input hold"):
            growth = requirement_growth(before, after)
            if growth is None:
                fault(f"{corner}: {label} has no constraint table in common")
                continue
            changes[kind].append((growth, label))
        elif kind == "output delay":
            old = values_of(before, ("cell_rise", "cell_fall"))
            new = values_of(after, ("cell_rise", "cell_fall"))
            if not old or not new:
                fault(f"{corner}: {label} has no delay table")
                continue
            early = key[4] == "early"
            paired = key[:4] + ("" if early else "early",) + key[5:] in reference
            sides = ["min"] if early else ["max"] if paired else ["max", "min"]
            for side in sides:
                pick = min if side == "min" else max
                old_value, new_value = pick(old), pick(new)
                worse = new_value - old_value if side == "max" else old_value - new_value
                changes[f"output {side} delay"].append((worse, label))
                if key[2] in ("rising_edge", "falling_edge"):
                    figure = (f"clock_to_output_{side}", key[1])
                    held = clock_figures.get(figure, (old_value, new_value))
                    clock_figures[figure] = (pick(held[0], old_value), pick(held[1], new_value))
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            insertion_tables[(key[0], kind)] = (before, after)
        else:
            pick = min if kind == "minimum_period" else max
            old = values_of(before, ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"))
            new = values_of(after, ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"))
            if old and new:
                clock_figures[(kind, key[0])] = (pick(old), pick(new))

    if args.list_beyond:
        list_differences(corner, reference, built, reference_directions)

    print(f"  {'arc':18} {'arcs':>5} {'worst_ps':>9}  {'at':40} {'best_ps':>9}  at")
    for kind, entries in changes.items():
        if not entries:
            print(f"  {kind:18} {0:5}")
            continue
        worst = max(entries)
        best = min(entries)
        print(f"  {kind:18} {len(entries):5} {worst[0]:+9.2f}  {worst[1] if worst[0] else '-':40} "
              f"{best[0]:+9.2f}  {best[1] if best[0] else '-'}")
        if kind in ("input hold", "output min delay"):
            for change, label in entries:
                if (corner, label) in allowed and round(change, 6) > args.tolerance:
                    verdict = "within" if change <= allowed[(corner, label)] else "beyond"
                    print(f"    listed miss {label} {change:+.2f} ps, {verdict} its {allowed[(corner, label)]:.2f} ps")
        worse = sorted((entry for entry in entries if round(entry[0], 6) > args.tolerance
                        and entry[0] > allowed.get((corner, entry[1]), args.tolerance)), reverse=True)
        if kind in ("input hold", "output min delay") and worse:
            fault(f"{corner}: {len(worse)} {kind} arcs worse by more than {args.tolerance:g} ps")
            for change, label in worse[:10]:
                print(f"    {label} {change:+.2f} ps")
    for (figure, clock), (old, new) in sorted(clock_figures.items(), key=lambda item: (item[0][1], item[0][0])):
        print(f"  clock {clock:10} {figure:24} reference {old:8.2f} built {new:8.2f} change {new - old:+7.2f} ps")
    compare_insertion(corner, insertion_tables)


# INSERTION DELAY
# Each clock's earliest (min_clock_tree_path) and latest (max_clock_tree_path)
# insertion delay, each edge against the same edge of the reference at every
# input transition that both tables hold. Every register and SRAM of the
# block is clocked by the rising edge, so the bound is judged there; the
# falling edge is printed and not judged.
def transitions(axis):
    text = ",".join(axis) if isinstance(axis, (list, tuple)) else (axis or "")
    return [float(value) for value in text.split(",") if value.strip()]


def compare_insertion(corner, tables):
    judged = args.insertion_bound is not None and corner in args.insertion_corners
    for (clock, kind), (before, after) in sorted(tables.items()):
        side = "earliest" if kind == "min_clock_tree_path" else "latest"
        for table, edge in (("cell_rise", "rising"), ("cell_fall", "falling")):
            if table not in before or table not in after:
                fault(f"{corner}: {clock} {kind} has no {table} table in both views")
                continue
            old, old_axes = before[table]
            new, new_axes = after[table]
            old_index = transitions(old_axes[0])
            new_index = transitions(new_axes[0])
            if len(old_index) != len(old) or len(new_index) != len(new):
                fault(f"{corner}: {clock} {kind} {table} has no transition index of its length")
                continue
            points = [(transition, old[old_index.index(transition)], new[new_index.index(transition)])
                      for transition in old_index if transition in new_index]
            if not points:
                fault(f"{corner}: {clock} {kind} {table} shares no input transition with the reference")
                continue
            worst = max(points, key=lambda point: abs(point[2] - point[1]))
            transition, old_value, new_value = worst
            beyond = judged and edge == "rising" and round(abs(new_value - old_value), 6) > args.insertion_bound
            verdict = "beyond" if beyond else "within" if judged and edge == "rising" else "not judged"
            print(f"  clock {clock:10} {side:8} insertion {edge:7} edge: largest change {new_value - old_value:+7.2f} ps "
                  f"at {transition:g} ps ({old_value:.2f} to {new_value:.2f}) over {len(points)} transitions, "
                  f"{verdict}" + (f" {args.insertion_bound:g} ps" if verdict != "not judged" else ""))
            if beyond:
                fault(f"{corner}: {clock} {side} insertion delay at the rising edge moved {new_value - old_value:+.2f} ps "
                      f"at {transition:g} ps transition, beyond {args.insertion_bound:g} ps")


compare_lef(os.path.join(args.reference, names[0]), os.path.join(args.built, names[0]))
for corner, name in zip(args.corners, names[1:]):
    compare_liberty(corner, os.path.join(args.reference, name), os.path.join(args.built, name))

if faults and args.report_only:
    print(f"REPORT views: {len(faults)} differences from {args.reference} (not judged)")
    sys.exit(0)
if faults:
    print(f"FAIL views: {len(faults)} differences from {args.reference}")
    sys.exit(1)
print(f"PASS views: {args.built} keeps the abstract of {args.reference}, and no hold-side arc is worse "
      f"by more than {args.tolerance:g} ps" + (f" but {len(allowed)} listed in {args.allowed}" if allowed else "") +
      (f"; each clock's insertion delay at the rising edge is within {args.insertion_bound:g} ps at "
       f"{' and '.join(corner.upper() for corner in args.insertion_corners)}" if args.insertion_bound is not None else ""))
