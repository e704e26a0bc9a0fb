#!/usr/bin/env python3
"""Hold the placed decode_cluster and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_file import pairs, read_layout, words

# TARGETS
UTILIZATION = 0.52
# The core height is rounded to an even number of rows (0.54 um of about
# 100 um), which moves utilization by at most 0.3 points.
UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.01
CHANNEL_TOLERANCE = 1.0
OUTLINE_TOLERANCE = 0.001
CORE_CHAINS = 9
REGISTER_CHAINS = 2
CHAIN_BALANCE = 0.10
SPARE_PREFIX = "spare_"
# The least that every spare island holds, by cell family
SPARE_ISLAND = {"SDFH": 1, "NAND2": 2, "NOR2": 2, "AOI21": 1, "OAI21": 1, "AO22": 1,
                "INV": 2, "BUF": 1, "TIEHI": 1, "TIELO": 1}
SPARE_CLEARANCE = 3.0
TOP_LAYER = "M7"
ABOVE_TOP = ("V7", "M8", "V8", "M9", "V9", "Pad")
SRAM = "fakeram7_128x64"

# The outline, keep-out, channel and pin edges come from the layout file
LAYOUT = {}


def load_layout(path):
    values = read_layout(path)
    width, height = (float(value) for value in words(values["die"]))
    LAYOUT["die"] = (width, height)
    LAYOUT["keepout"] = float(values["keepout"])
    LAYOUT["channel"] = float(values["channel"])
    LAYOUT["sides"] = [(prefix, edge) for edge, prefixes in pairs(values["pin_edges"]) for prefix in words(prefixes)]
    layers = defaultdict(set)
    for group in words(values["pins"]):
        edge, group_layers = words(group)[:2]
        layers[edge] |= set(words(group_layers))
    LAYOUT["layers"] = dict(layers)


results = []


def record(item, ok, detail):
    results.append((item, ok, detail))
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")


class Missing(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} not found")
    return path.read_text()


def plain(name):
    return name.replace("\\", "")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_spares_used(path):
    used = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        name, _, fix = line.partition("\t")
        if not name.startswith(SPARE_PREFIX) or not fix.strip() or name in used:
            raise Missing(f"{path} line {number} is not a new 'spare_<row>_<column>_<kind><TAB>fix'")
        used[name] = fix.strip()
    return used


# DEF

def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Missing(f"DEF has no {name} section")
    return match.group(1)


def parse_def(text):
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / units for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = map(int, match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    design["rows"] = rows

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        components[plain(name)] = (master, location)
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        name, _, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = (layer.group(1) if layer else None,
                      (int(place.group(2)) / units, int(place.group(3)) / units) if place else None)
    design["pins"] = pins

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", section(text, "NETS"), re.M):
        name, body = match.groups()
        members = [tuple(item.split()) for item in re.findall(r"\( ([^)]*) \)", body)]
        nets[name] = [(plain(inst), pin) for inst, pin in members]
    design["nets"] = nets

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for line in match.group(1).splitlines():
            found = re.search(r"- (LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                kind = found.group(2) or "PLACEMENT"
                box = [int(value) / units for value in found.groups()[2:]]
                blockages.append((kind, box))
    design["blockages"] = blockages

    special = []
    match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match:
        for found in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) (?:-?\d+ )?\)(?: \( (\*|-?\d+) (\*|-?\d+) (?:-?\d+ )?\))?",
                                 match.group(1)):
            layer, width, x1, y1, x2, y2 = found.groups()
            x2 = x1 if x2 in (None, "*") else x2
            y2 = y1 if y2 in (None, "*") else y2
            half = int(width) / 2
            xs = sorted((int(x1), int(x2)))
            ys = sorted((int(y1), int(y2)))
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            special.append((layer, [value / units for value in box]))
    design["special"] = special
    return design


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def lef_pins(paths):
    pins = {}
    for path in paths:
        text = read(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            pins[match.group(1)] = dict(re.findall(r"^\s*PIN (\S+)\s+DIRECTION (INPUT|OUTPUT)", match.group(2), re.M))
    return pins


def footprint(component, sizes):
    master, location = component
    if location is None or master not in sizes:
        return None
    width, height = sizes[master]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and \
        outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


# CHECKS

def check_utilization(design, report_text):
    values = dict(line.split(None, 1) for line in report_text.splitlines() if line.strip())
    if "start_utilization" not in values or "core_um" not in values:
        record("utilization", False, "floorplan report has no start_utilization or core_um")
        return
    start = float(values["start_utilization"])
    ok = abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE
    record("utilization", ok, f"start {start:.4f}, target {UTILIZATION} +- {UTILIZATION_TOLERANCE}")

    core = [float(value) for value in values["core_um"].split()]
    row_box = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
               max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27)
    ok = covers([core[0] - 1e-3, core[1] - 1e-3, core[2] + 1e-3, core[3] + 1e-3], row_box)
    record("core", ok, f"report core {core}, rows span {[round(v, 3) for v in row_box]}")

    x1, y1, x2, y2 = design["die"]
    width, height = LAYOUT["die"]
    ok = abs(x2 - x1 - width) <= OUTLINE_TOLERANCE and abs(y2 - y1 - height) <= OUTLINE_TOLERANCE
    record("outline", ok, f"die {x2 - x1:.3f} x {y2 - y1:.3f} um, layout file {width:.3f} x {height:.3f} um")
    # 1.5:1 or 1:1.5, the long side one and a half times the short one
    ratio = max(x2 - x1, y2 - y1) / min(x2 - x1, y2 - y1)
    record("aspect", abs(ratio - 1.5) <= ASPECT_TOLERANCE * 1.5,
           f"die {x2 - x1:.3f} x {y2 - y1:.3f} um, {(x2 - x1) / (y2 - y1):.3f}:1")


def check_keepout(design, sizes):
    x1, y1, x2, y2 = design["die"]
    keepout = (x2 - LAYOUT["keepout"], y2 - LAYOUT["keepout"], x2, y2)
    inside = [name for name, component in design["components"].items()
              if (box := footprint(component, sizes)) and overlaps(box, keepout)]
    record("keepout cells", not inside, f"{len(inside)} cells in {keepout}" + (f", first {inside[0]}" if inside else ""))

    placement = any(kind == "PLACEMENT" and covers(box, (keepout[0], keepout[1], keepout[2] - 1.08, keepout[3] - 1.08))
                    for kind, box in design["blockages"])
    record("keepout placement blockage", placement, "hard placement blockage over the keep-out" if placement else "missing")
    for layer in ("M1", "M2", "M3"):
        present = any(kind == layer and covers(box, keepout) for kind, box in design["blockages"])
        record(f"keepout {layer} blockage", present, "present" if present else "missing")
    wires = [layer for layer, box in design["special"] if layer in ("M1", "M2", "M3") and overlaps(box, keepout)]
    record("keepout supply wires", not wires, f"{len(wires)} M1 to M3 supply shapes in the keep-out")


def pin_side(location, die):
    x, y = location
    x1, y1, x2, y2 = die
    distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    return min(distances, key=distances.get)


def check_pins(design):
    die = design["die"]
    keepout = LAYOUT["keepout"]
    wrong, near_corner, unplaced, unknown = [], [], [], []
    edge_layers = defaultdict(lambda: defaultdict(int))
    for name, (layer, location) in sorted(design["pins"].items()):
        if location is None:
            unplaced.append(name)
            continue
        side = pin_side(location, die)
        wanted = next((want for prefix, want in LAYOUT["sides"] if name.startswith(prefix)), None)
        if wanted is None:
            unknown.append(name)
        elif side != wanted:
            wrong.append(f"{name} on {side}")
        if (side == "east" and location[1] > die[3] - keepout) or (side == "north" and location[0] > die[2] - keepout):
            near_corner.append(name)
        edge_layers[side][layer] += 1
    record("pins placed", not unplaced and not unknown,
           f"{len(design['pins'])} signal pins, {len(unplaced)} unplaced, {len(unknown)} without a side")
    record("pin sides", not wrong, f"{len(wrong)} on the wrong side" + (f", first {wrong[0]}" if wrong else ""))
    record("pin corner", not near_corner, f"{len(near_corner)} within {keepout} um of the north-east corner")
    for edge in sorted(set(edge_layers) | set(LAYOUT["layers"])):
        used = edge_layers.get(edge, {})
        ok = set(used) == LAYOUT["layers"].get(edge, set())
        record(f"{edge} pin layers", ok, ", ".join(f"{layer} {count}" for layer, count in sorted(used.items()))
               + f"; layout file {' '.join(sorted(LAYOUT['layers'].get(edge, set())))}")


def check_macros(design):
    facing = {"west": "FN", "east": "N"}
    macros = {name: location for name, (master, location) in design["components"].items() if master == SRAM}
    if len(macros) != 8:
        record("macros", False, f"{len(macros)} {SRAM} instances, expected 8")
        return
    problems = []
    columns = defaultdict(list)
    for name, location in macros.items():
        bank = re.search(r"gen_bank\[(\d+)\]", name)
        if not bank or location is None:
            problems.append(f"{name} has no bank index or place")
            continue
        column = "west" if int(bank.group(1)) % 2 == 0 else "east"
        x, y, orient = location
        columns[column].append(x)
        if orient != facing[column]:
            problems.append(f"bank {bank.group(1)} is {orient}, expected {facing[column]}")
        # The banks of a column stand a few M4 tracks apart, so only the
        # lowest one sits on a row. Every bank must keep its M4 pins on the
        # tracks (y a multiple of 0.048 um) and its x on the site grid.
        if abs((y / 0.048) - round(y / 0.048)) > 1e-6 or abs(((x - 1.08) / 0.054) - round((x - 1.08) / 0.054)) > 1e-6:
            problems.append(f"bank {bank.group(1)} at ({x}, {y}) is off the M4 track or site grid")
    if len(set(columns["west"])) == 1 and len(set(columns["east"])) == 1:
        channel = columns["east"][0] - columns["west"][0] - 16.72
        if abs(channel - LAYOUT["channel"]) > CHANNEL_TOLERANCE:
            problems.append(f"channel {channel:.2f} um")
    else:
        problems.append("columns are not aligned")
    record("macros", not problems, "; ".join(problems) if problems else
           f"west column MY (FN), east column R0 (N), channel {columns['east'][0] - columns['west'][0] - 16.72:.2f} um")


def check_scan(design, used=None):
    components = design["components"]
    pin_net = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net

    def loads(net, pin_name):
        return [inst for inst, pin in design["nets"].get(net, []) if pin == pin_name and inst != "PIN"]

    def clock_port(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for member, pin in design["nets"][net] if member == "PIN"]
            if ports:
                return ports[0]
            drivers = [(member, pin) for member, pin in design["nets"][net] if pin in ("Y", "GCLK")]
            if not drivers:
                return None
            member = drivers[0][0]
            net = pin_net.get((member, "CLK" if components[member][0].startswith("ICG") else "A"))
        return None

    def reach(net):
        """Pins that a chain net reaches directly or through repair buffers and inverters."""
        found, queue, visited = [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in visited or len(visited) > 64:
                continue
            visited.add(current)
            for inst, pin in design["nets"].get(current, []):
                found.append((inst, pin))
                if inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", components[inst][0]):
                    queue.append(pin_net.get((inst, "Y")))
        return found

    # A spare flop on the list of spares used is a functional scan flop
    taken = {name for name, (master, _) in components.items()
             if master.startswith("SDF") and name in (used or {})}
    scan_flops = {name for name, (master, _) in components.items()
                  if master.startswith("SDF") and not name.startswith(SPARE_PREFIX)} | taken
    spare_flops = {name for name, (master, _) in components.items()
                   if master.startswith("SDF") and name.startswith(SPARE_PREFIX)} - taken
    plain_flops = [name for name, (master, _) in components.items() if re.match(r"(DFF|DHL|DLL)", master)]
    stray = [name for name in plain_flops if not re.search(r"u_(core|reg)_reset[./]", name)]
    record("scan flops", not stray and len(plain_flops) == 4,
           f"{len(scan_flops)} scan flops" + (f" ({len(taken)} of them spares taken)" if taken else "") +
           f", {len(plain_flops)} plain flops ({len(stray)} outside the synchronizers), "
           f"{len(spare_flops)} spare flops left out")

    ports = sorted(int(index) for index in re.findall(r"^scan_in\[(\d+)\]$", "\n".join(design["pins"]), re.M))
    expected = CORE_CHAINS + REGISTER_CHAINS
    if len(ports) != expected:
        record("scan ports", False, f"{len(ports)} scan inputs, expected {expected}")
        return
    seen = {}
    lengths = []
    problems = []
    for chain in ports:
        domain = "core_clk" if chain < CORE_CHAINS else "reg_clk"
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while net is not None:
            following = [inst for inst, pin in reach(net) if pin == "SI"]
            if len(following) > 1:
                problems.append(f"chain {chain} forks at {net}")
                break
            if not following:
                break
            inst = following[0]
            if inst in seen:
                problems.append(f"chain {chain} meets {inst} twice")
                break
            seen[inst] = chain
            members.append(inst)
            net = pin_net.get((inst, "QN"))
        reached = net is not None and ("PIN", f"scan_out[{chain}]") in reach(net)
        if not members or not reached:
            problems.append(f"chain {chain} is not connected from scan_in to scan_out ({len(members)} flops)")
        domains = {clock_port(inst) for inst in members}
        if domains != {domain}:
            problems.append(f"chain {chain} has clocks {sorted(str(d) for d in domains)}, expected {domain}")
        if members and re.search(r"u_(core|reg)_reset[./]first_stage", members[-1]):
            problems.append(f"chain {chain} ends on a synchronizer's first stage")
        lengths.append(len(members))
    missing = scan_flops - taken - set(seen)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain (first {sorted(missing)[0]})")
    for name in sorted(taken - set(seen)):
        problems.append(f"spare flop {name} is listed as used but on no chain")
    chained_spares = sorted(spare_flops & set(seen))
    if chained_spares and used is None:
        problems.append(f"{len(chained_spares)} spare flops on a chain (first {chained_spares[0]})")
    elif chained_spares:
        problems.append(f"{len(chained_spares)} spare flops on a chain but not listed as used "
                        f"(first {chained_spares[0]} on chain {seen[chained_spares[0]]})")
    record("scan chains", not problems, "; ".join(problems[:4]) if problems else
           f"{CORE_CHAINS} on core_clk, {REGISTER_CHAINS} on reg_clk, every flop on one chain"
           + "".join(f", {name} on chain {seen[name]}" for name in sorted(taken)))
    mean = sum(lengths) / len(lengths)
    worst = max(abs(length - mean) / mean for length in lengths) if mean else 1.0
    record("scan balance", worst <= CHAIN_BALANCE,
           f"lengths {min(lengths)} to {max(lengths)}, mean {mean:.1f}, worst {100 * worst:.1f}% off")


def check_spares(design, sizes, pins, used=None):
    components = design["components"]
    spares = {name: master for name, (master, _) in components.items() if name.startswith(SPARE_PREFIX)}
    islands = defaultdict(list)
    for name, master in spares.items():
        match = re.match(rf"{SPARE_PREFIX}(\d+)_(\d+)_", name)
        islands[match.group(0) if match else name].append(master)
    if not spares:
        record("spare cells", False, "no spare cells")
        return

    pin_net = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net

    def island_of(name):
        match = re.match(rf"{SPARE_PREFIX}\d+_\d+_", name)
        return match.group(0) if match else None

    def island_ties(name, net):
        island = island_of(name)
        return [inst for inst, tie_pin in design["nets"].get(net, []) if tie_pin in ("H", "L") and island
                and inst.startswith(island) and spares.get(inst, "").startswith("TIE")]

    # Pins that reach past the island's own ties
    reaching = {}
    for name, master in spares.items():
        island = island_of(name)
        for pin, direction in pins.get(master, {}).items():
            net = pin_net.get((name, pin))
            if net is None:
                continue
            members = design["nets"].get(net, [])
            if direction == "OUTPUT" and master.startswith("TIE"):
                outside = any(not (island and inst.startswith(island)) for inst, _ in members)
            elif direction == "OUTPUT":
                outside = any(inst != name for inst, _ in members)
            else:
                outside = not island_ties(name, net)
            if outside:
                reaching.setdefault(name, []).append(pin)

    short = []
    for island, masters in sorted(islands.items()):
        families = defaultdict(int)
        for master in masters:
            families[re.match(r"[A-Z]+\d*", master).group(0)] += 1
        lacking = [family for family, count in SPARE_ISLAND.items() if families[family] < count]
        if lacking:
            short.append(f"{island} lacks {' '.join(lacking)}")
    area = sum(sizes[master][0] * sizes[master][1] for master in spares.values() if master in sizes)
    detail = f"{len(islands)} islands, {len(spares)} cells, {area:.1f} um2"
    if used is not None:
        taken = defaultdict(list)
        for name in sorted(set(used) & set(spares), key=natural):
            taken[island_of(name)].append(name[len(island_of(name)):])
        left = [len(masters) - len(taken.get(island, [])) for island, masters in islands.items()]
        detail += f", {sum(map(len, taken.values()))} used"
        if taken:
            detail += " (" + "; ".join(f"{island.rstrip('_')}: {' '.join(kinds)}" for island, kinds in taken.items()) + ")"
        detail += f", {sum(left)} left, {min(left)} to {max(left)} an island"
    record("spare islands", not short, "; ".join(short[:4]) if short else detail)

    # Listed spares in use, the others idle
    if used is not None:
        problems = [f"{name} is listed but is no spare cell of the layout" for name in sorted(used) if name not in spares]
        problems += [f"{name} is listed but unused" for name in sorted(used, key=natural)
                     if name in spares and name not in reaching]
        problems += [f"{name} is in use ({' '.join(reaching[name])} off the island's ties) but not listed"
                     for name in sorted(reaching, key=natural) if name not in used]
        record("spares used", not problems, "; ".join(problems[:4]) if problems else
               f"{len(used)} listed, each in use, every other spare unused")

    # Inputs on a tie of their own island, outputs open
    faults = []
    for name, master in sorted(spares.items()):
        if used is not None and name in used:
            continue
        island = re.match(rf"{SPARE_PREFIX}\d+_\d+_", name)
        if not pins.get(master):
            faults.append(f"{name}: no pins of {master} in the LEF")
        for pin, direction in pins.get(master, {}).items():
            net = pin_net.get((name, pin))
            members = design["nets"].get(net, [])
            if direction == "OUTPUT" and master.startswith("TIE"):
                strangers = [inst for inst, _ in members if not (island and inst.startswith(island.group(0)))]
                if strangers:
                    faults.append(f"{name}/{pin} drives {strangers[0]}")
            elif direction == "OUTPUT":
                if any(inst != name for inst, _ in members):
                    faults.append(f"{name}/{pin} is connected")
            else:
                ties = island_ties(name, net)
                if not ties:
                    faults.append(f"{name}/{pin} is not tied in its island")
                elif master.startswith("SDF") and pin == "CLK" and not spares[ties[0]].startswith("TIELO"):
                    faults.append(f"{name}/CLK is not tied low")
    unused = "" if used is None else f", for the {len(set(spares) - set(used))} spares not listed as used"
    record("spare ties", not faults, "; ".join(faults[:4]) if faults else
           "every input on its island's tie cells, every output open, flop clocks tied low" + unused)

    # Clear of the banks, the channel over the whole core height and the keep-out
    macros = [footprint(component, sizes) for component in components.values() if component[0] == SRAM]
    macros = [box for box in macros if box]
    x1, y1, x2, y2 = design["die"]
    keepout = (x2 - LAYOUT["keepout"], y2 - LAYOUT["keepout"], x2, y2)
    zones = [(box[0] - SPARE_CLEARANCE, box[1] - SPARE_CLEARANCE, box[2] + SPARE_CLEARANCE, box[3] + SPARE_CLEARANCE)
             for box in macros + [keepout]]
    if macros:
        west = min(box[0] for box in macros)
        east = max(box[2] for box in macros)
        inner = sorted({box[2] for box in macros if box[0] == west} | {box[0] for box in macros if box[2] == east})
        if len(inner) == 2:
            zones.append((inner[0] - SPARE_CLEARANCE, y1, inner[1] + SPARE_CLEARANCE, y2))
    close = [name for name, (master, location) in components.items()
             if name.startswith(SPARE_PREFIX) and (box := footprint((master, location), sizes))
             and any(overlaps(box, zone) for zone in zones)]
    record("spare places", not close,
           f"{len(close)} spare cells within {SPARE_CLEARANCE} um of a bank, the channel or the keep-out"
           + (f", first {close[0]}" if close else ""))


def check_layers(design, tech_text, setup_text):
    layers = re.findall(r"^LAYER (\S+)", tech_text, re.M)
    above = [name for name in layers if name in ABOVE_TOP]
    routing = [name for name in re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", tech_text, re.M)]
    record("tech LEF layers", not above and routing and routing[-1] == TOP_LAYER,
           f"routing {' '.join(routing)}" + (f", also {' '.join(above)}" if above else ""))
    vias = [name for name in re.findall(r"^VIA(?:RULE)? (\S+)", tech_text, re.M)
            if re.search(r"(^|_)(M8|M9|Pad)|VIA[789]", name)]
    record("tech LEF vias", not vias, f"{len(vias)} vias or rules above {TOP_LAYER}")

    settings = re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)\s+-clock\s+(\S+)-(\S+)", setup_text)
    ok = bool(settings) and all(low == "M2" and high == TOP_LAYER and clock_high == TOP_LAYER
                                for low, high, _, clock_high in settings)
    record("routing layer settings", ok, ", ".join(f"signal {a}-{b}, clock {c}-{d}" for a, b, c, d in settings) or "none found")

    used = {layer for layer, _ in design["special"]} | {layer for layer, _ in design["pins"].values() if layer}
    high = sorted(used & set(ABOVE_TOP))
    record("layers in the layout", not high, f"layers used {' '.join(sorted(used))}")


# MAIN

def main():
    results_dir = os.environ.get("RESULTS_DIR", "build/flow")
    platform_dir = os.environ.get("PLATFORM_DIR", "build/platform")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=f"{results_dir}/3_place.def")
    parser.add_argument("--reports", default=f"{results_dir}/reports")
    parser.add_argument("--platform", default=platform_dir)
    parser.add_argument("--layout", default=os.environ.get("LAYOUT_FILE", "flow/layouts/decode_cluster.tcl"),
                        help="layout file with the outline, keep-out, channel and pin edges")
    parser.add_argument("--setup", default=str(Path(__file__).resolve().parent.parent / "flow" / "setup.tcl"))
    parser.add_argument("--spares-used", help="list of the spares that an ECO takes, one 'instance<TAB>fix' a line; "
                        "without it every spare must be unused")
    args = parser.parse_args()

    try:
        platform = Path(args.platform)
        design = parse_def(read(args.def_file))
        tech_text = read(platform / "lef" / "asap7_tech_1x_m7.lef")
        lef_paths = read(platform / "cell_lef.list").split() + read(platform / "macro_lef.list").split()
        sizes = lef_sizes(lef_paths)
        pins = lef_pins(lef_paths)
        report_text = read(Path(args.reports) / "floorplan.rpt")
        setup_text = read(args.setup)
        used = read_spares_used(args.spares_used) if args.spares_used else None
        if not Path(args.layout).is_file():
            raise Missing(f"{args.layout} not found")
        load_layout(args.layout)
    except (Missing, KeyError, ValueError) as error:
        record("inputs", False, str(error))
        return 1

    check_utilization(design, report_text)
    check_keepout(design, sizes)
    check_pins(design)
    check_macros(design)
    check_scan(design, used)
    check_spares(design, sizes, pins, used)
    check_layers(design, tech_text, setup_text)

    failed = [item for item, ok, _ in results if not ok]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
