#!/usr/bin/env python3
"""Patch a routed netlist so that its logic is that of a new netlist.

Both netlists are simulated on random patterns with registers, macros and
clock gates cut out (their outputs are shared random inputs, keyed by
instance name), so a net is known by its signature. Register, macro and
clock gate inputs and output ports are compared. Each endpoint that differs,
or that lies downstream of a new function in the cones of those that do, is
driven again from a copy of its cone in the new netlist, cut at nets that the
routed netlist already has. Gates of the routed netlist left without a load
are removed. The edits are written as a Tcl script of database commands.
"""

import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

# LIBERTY


def read_liberty(paths):
    """Cell name to (inputs, outputs {pin: function or None}, clock pins)."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            inputs, outputs, clocks = [], {}, set()
            sequential = bool(re.search(r"\b(ff|latch|statetable|memory)\s*\(", body))
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(1)
                segment = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                direction = direction.group(1) if direction else ""
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment.split("timing")[0])
                if re.search(r"\bclock\s*:\s*true", segment.split("timing")[0]):
                    clocks.add(pin_name)
                if direction == "input":
                    inputs.append(pin_name)
                elif direction == "output":
                    text_function = function.group(1) if function else None
                    if sequential or text_function is None or re.search(r"\bIQN?\b", text_function or ""):
                        text_function = None
                    outputs[pin_name] = text_function
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                segment = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                width = re.search(r"bus_type\s*:\s*\"?(\w+)", segment)
                size = 0
                if width:
                    found = re.search(r"type\s*\(\s*\"?" + width.group(1) + r"\"?\s*\)\s*\{[^}]*bit_width\s*:\s*(\d+)",
                                      text)
                    size = int(found.group(1)) if found else 0
                for bit in range(size):
                    pin_name = f"{bus.group(1)}[{bit}]"
                    if direction and direction.group(1) == "input":
                        inputs.append(pin_name)
                    elif direction and direction.group(1) == "output":
                        outputs[pin_name] = None
            cells[name] = (inputs, outputs, clocks)
    return cells


def compile_function(text, pins):
    """A Liberty function as a Python expression over pin values."""
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    for pin in sorted(pins, key=len, reverse=True):
        expression = re.sub(r"\b" + pin + r"\b", f"v['{pin}']", expression)
    return compile(f"({expression}) & MASK", "<function>", "eval")


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bh][0-9a-fA-FxzXZ]+|[(){}\[\].,;:=]")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, cells):
        self.instances = {}      # name: (cell, {pin: net})
        self.inputs = []
        self.outputs = []
        self.assigns = {}        # net: net
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index("module"):]
        for statement in self.statements(body):
            head = statement.split(None, 1)
            if not head:
                continue
            keyword = head[0]
            if keyword in ("input", "output"):
                rest = head[1]
                bus = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
                names = bus.group(3) if bus else rest
                for name in names.split(","):
                    name = net_name(name)
                    if bus:
                        high, low = int(bus.group(1)), int(bus.group(2))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if keyword == "input" else self.outputs).extend(bits)
            elif keyword in ("wire", "module", "endmodule", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                left, right = head[1].split("=", 1)
                self.assigns[net_name(left)] = net_name(right)
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise SystemExit(f"eco: cannot read statement: {statement[:200]}")
                cell, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)", connections):
                    value = pin.group(2).strip()
                    if value:
                        pins[pin.group(1)] = net_name(value)
                self.instances[name] = (cell, pins)
        missing = {cell for cell, _ in self.instances.values() if cell not in cells}
        self.unknown = missing

    @staticmethod
    def statements(body):
        current = []
        for line in body.split(";"):
            yield line.strip().replace("\n", " ")


def constant(net):
    match = re.match(r"\d+'b([01])$", net)
    return None if not match else (MASK if match.group(1) == "1" else 0)


# SIMULATION


class Simulation:
    def __init__(self, netlist, cells, seeds, held):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}         # net: (instance, pin) or ("port", name) or ("assign", net)
        self.loads = defaultdict(list)
        self.values = {}
        self.seeds = seeds
        self.held = held
        self.functions = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                continue
            inputs, outputs, _ = cells[cell]
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                elif pin in inputs:
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for left, right in netlist.assigns.items():
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))
        for port in netlist.outputs:
            self.loads[port].append(("output", port))

    def seed(self, key):
        if key not in self.seeds:
            self.seeds[key] = random.getrandbits(PATTERNS)
        return self.seeds[key]

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            inputs, outputs, _ = self.cells[cell]
            self.functions[key] = compile_function(outputs[pin], inputs)
        return self.functions[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            fixed = constant(current)
            if fixed is not None:
                self.values[current] = fixed
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = self.seed(("undriven", current))
                stack.pop()
                continue
            kind, pin = source
            if kind == "port":
                self.values[current] = self.held.get(pin, self.seed(("port", pin)))
                stack.pop()
                continue
            if kind == "assign":
                if pin in self.values or constant(pin) is not None:
                    self.values[current] = self.values.get(pin, constant(pin))
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            cell, pins = self.netlist.instances[kind]
            function = self.cells[cell][1][pin]
            if function is None:
                self.values[current] = self.seed(("instance", kind, pin))
                stack.pop()
                continue
            pending = [pins[p] for p in self.cells[cell][0] if p in pins and pins[p] not in self.values
                       and constant(pins[p]) is None]
            if pending:
                stack.extend(pending)
                continue
            inputs = {p: (self.values[pins[p]] if constant(pins[p]) is None else constant(pins[p]))
                      for p in self.cells[cell][0] if p in pins}
            self.values[current] = eval(self.function(cell, pin), {"MASK": MASK}, {"v": inputs})
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Inputs of cut cells and output ports, keyed by name, with their nets."""
        points = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if cell not in self.cells:
                continue
            inputs, outputs, clocks = self.cells[cell]
            if outputs and all(function is not None for function in outputs.values()):
                continue
            if not outputs:
                continue
            for pin in inputs:
                if pin in clocks or pin in ("SI", "SE") or pin not in pins:
                    continue
                points[("pin", name, pin)] = pins[pin]
        for port in self.netlist.outputs:
            points[("port", port)] = port
        return points

    def fanin(self, net):
        """Nets of the combinational cone of a net, itself included."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or source[0] == "port":
                continue
            if source[0] == "assign":
                stack.append(source[1])
                continue
            cell, pins = self.netlist.instances[source[0]]
            if self.cells[cell][1][source[1]] is None:
                continue
            stack.extend(pins[p] for p in self.cells[cell][0] if p in pins)
        return seen

    def fanout_order(self, net):
        """Nets driven combinationally from a net, in an order to evaluate them."""
        order = []
        seen = set()

        def visit(current):
            stack = [(current, False)]
            while stack:
                node, done = stack.pop()
                if done:
                    order.append(node)
                    continue
                if node in seen:
                    continue
                seen.add(node)
                stack.append((node, True))
                for instance, pin in self.loads.get(node, []):
                    if instance == "output":
                        continue
                    if instance == "assign":
                        stack.append((pin, False))
                        continue
                    cell, pins = self.netlist.instances[instance]
                    for output, function in self.cells[cell][1].items():
                        if function is not None and output in pins:
                            stack.append((pins[output], False))

        visit(net)
        order.reverse()
        return order

    def evaluate_driver(self, net, values):
        source = self.driver[net]
        if source[0] == "assign":
            return values.get(source[1], self.values.get(source[1]))
        cell, pins = self.netlist.instances[source[0]]
        inputs = {}
        for p in self.cells[cell][0]:
            if p in pins:
                fixed = constant(pins[p])
                inputs[p] = fixed if fixed is not None else values.get(pins[p], self.values.get(pins[p]))
        return eval(self.function(cell, source[1]), {"MASK": MASK}, {"v": inputs})


# MAIN


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--held", default="scan_en=0", help="inputs held in functional mode, NAME=0|1,...")
    parser.add_argument("--ignore", default="scan_out*", help="output ports not compared, as globs with commas")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    random.seed(20261221)
    cells = read_liberty(args.liberty)
    routed = Netlist(args.routed, cells)
    new = Netlist(args.new, cells)
    for label, netlist in (("routed", routed), ("new", new)):
        physical = {c for c in netlist.unknown if re.match(r"(FILLER|TAPCELL|DECAP)", c)}
        if netlist.unknown - physical:
            raise SystemExit(f"eco: {label} netlist has cells without Liberty: {sorted(netlist.unknown - physical)}")
    held = {}
    for item in args.held.split(","):
        if item:
            name, level = item.split("=")
            held[name] = MASK if level == "1" else 0
    seeds = {}
    old = Simulation(routed, cells, seeds, held)
    fresh = Simulation(new, cells, seeds, held)
    report = []

    # ENDPOINTS
    ignored = [pattern for pattern in args.ignore.split(",") if pattern]
    old_points = {k: v for k, v in old.endpoints().items()
                  if not (k[0] == "port" and any(fnmatch.fnmatchcase(k[1], p) for p in ignored))}
    new_points = {k: v for k, v in fresh.endpoints().items()
                  if not (k[0] == "port" and any(fnmatch.fnmatchcase(k[1], p) for p in ignored))}
    only_old = sorted(set(old_points) - set(new_points))
    only_new = sorted(set(new_points) - set(old_points))
    if only_new:
        raise SystemExit(f"eco: endpoints of the new netlist missing in the routed one: {only_new[:10]}")
    report.append(f"endpoints {len(new_points)} compared, {len(only_old)} only in the routed netlist")
    failing = []
    for key, net in new_points.items():
        if fresh.value(net) != old.value(old_points[key]):
            failing.append(key)
    report.append(f"endpoints differing {len(failing)}")
    for key in failing[:40]:
        report.append(f"  differs {' '.join(key[1:])}")
    if not failing:
        open(args.out, "w").write("set eco_added {}\nset eco_removed {}\n")
        report.append("no edit needed")
        open(args.report, "w").write("\n".join(report) + "\n")
        print("\n".join(report))
        return 0

    # CONE COPIES
    # Each differing endpoint is driven again from a copy of its new cone, cut
    # at nets whose function the routed netlist already has, or its inverse.
    # Endpoints are register, macro and clock gate inputs, so no loop can form.
    # Constant nets are never matched, since a net held in functional mode
    # (the scan enable) would look like one.
    # Random patterns seldom reach a condition such as a full address match,
    # so an endpoint behind one can look unchanged while it is not. Every net
    # of the new netlist downstream of a function that the routed netlist
    # lacks, in the cones of the endpoints that differ, is therefore taken
    # as changed: it is always copied, never matched, and every endpoint that
    # it reaches is driven again.
    old_signatures = set()
    for net in set(old.driver) | set(old.loads):
        if constant(net) is None:
            value = old.value(net)
            old_signatures.add(value)
            old_signatures.add(value ^ MASK)
    failing_cones = set()
    for key in failing:
        failing_cones |= fresh.fanin(new_points[key])
    fresh_only = sorted(net for net in failing_cones
                        if net in fresh.driver and fresh.driver[net][0] not in ("port", "assign")
                        and cells[new.instances[fresh.driver[net][0]][0]][1][fresh.driver[net][1]] is not None
                        and fresh.value(net) not in old_signatures)
    tainted = set()
    for net in fresh_only:
        if net not in tainted:
            tainted.update(fresh.fanout_order(net))
    suspect = sorted(key for key, net in new_points.items() if net in tainted and key not in failing)
    report.append(f"new functions {len(fresh_only)}, nets downstream {len(tainted)}, "
                  f"endpoints taken as changed {len(suspect)}")
    failing = sorted(set(failing) | set(suspect))

    port_nets = set(routed.inputs) | set(routed.outputs)
    by_signature = {}
    for net in sorted(set(old.driver) | set(old.loads)):
        if constant(net) is not None or net in port_nets:
            continue
        signature = old.value(net)
        if signature in (0, MASK):
            continue
        best = by_signature.get(signature)
        if best is None or len(old.loads.get(net, [])) < len(old.loads.get(best, [])):
            by_signature[signature] = net
    names = {}
    gates = []          # (name, cell, {pin: net})
    inverters = {}
    ties = {}

    def mapped(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            fixed = constant(current)
            signature = fresh.value(current) if fixed is None else fixed
            if signature in (0, MASK):
                level = "HI" if signature == MASK else "LO"
                if level not in ties:
                    ties[level] = f"{args.prefix}tie_{level.lower()}"
                    gates.append((f"{args.prefix}tie{level.lower()}", f"TIE{level}x1_ASAP7_75t_L", {level == "HI" and "H" or "L": ties[level]}))
                names[current] = ties[level]
                stack.pop()
                continue
            if signature in by_signature and current not in tainted:
                names[current] = by_signature[signature]
                stack.pop()
                continue
            if signature ^ MASK in by_signature and current not in tainted:
                source = by_signature[signature ^ MASK]
                if source not in inverters:
                    inverters[source] = f"{args.prefix}net_{len(gates)}"
                    gates.append((f"{args.prefix}{len(gates)}", "INVx1_ASAP7_75t_L", {"A": source, "Y": inverters[source]}))
                names[current] = inverters[source]
                stack.pop()
                continue
            driver = fresh.driver.get(current)
            if driver is None or driver[0] in ("port", "assign"):
                if driver and driver[0] == "assign":
                    if driver[1] in names:
                        names[current] = names[driver[1]]
                        stack.pop()
                    else:
                        stack.append(driver[1])
                    continue
                raise SystemExit(f"eco: new net {current} has no counterpart and no gate to copy")
            cell, pins = new.instances[driver[0]]
            if cells[cell][1][driver[1]] is None:
                raise SystemExit(f"eco: new net {current} comes from a register or macro that the routed netlist lacks")
            pending = [pins[p] for p in cells[cell][0] if p in pins and pins[p] not in names]
            if pending:
                stack.extend(pending)
                continue
            index = len(gates)
            connections = {p: names[pins[p]] for p in cells[cell][0] if p in pins}
            for output in cells[cell][1]:
                if output in pins:
                    own = f"{args.prefix}net_{index}_{output}"
                    connections[output] = own
                    names[pins[output]] = own
            gates.append((f"{args.prefix}{index}", cell, connections))
            stack.pop()
        return names[net]

    moves = []          # (instance, pin, net)
    for key in sorted(failing):
        net = mapped(new_points[key])
        if key[0] == "pin":
            moves.append((key[1], key[2], net))
            continue
        driver = old.driver.get(old_points[key])
        if driver is None or driver[0] in ("port", "assign"):
            raise SystemExit(f"eco: output {key[1]} has no buffer to drive again")
        cell, pins = routed.instances[driver[0]]
        if not cell.startswith("BUF") or "A" not in pins:
            raise SystemExit(f"eco: output {key[1]} is driven by {cell}, not by a port buffer")
        moves.append((driver[0], "A", net))
    report.append(f"gates added {len(gates)} ({len(inverters)} inverters on routed nets)")

    # DEAD GATES
    # Gates of the routed netlist left without a load after the moves go.
    loads = {net: set(entries) for net, entries in old.loads.items()}
    for instance, pin, net in moves:
        old_net = routed.instances[instance][1][pin]
        loads[old_net].discard((instance, pin))
    for _, cell, connections in gates:
        for pin, net in connections.items():
            if pin in cells[cell][0]:
                loads.setdefault(net, set()).add(("new", pin))
    removed = []
    work = sorted({routed.instances[i][1][p] for i, p, _ in moves})
    while work:
        net = work.pop()
        if loads.get(net) or net in port_nets:
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] in ("port", "assign"):
            continue
        instance = driver[0]
        cell, pins = routed.instances[instance]
        outputs = cells[cell][1]
        if any(function is None for function in outputs.values()) or cell.startswith("TIE"):
            continue
        if any(loads.get(pins[o]) for o in outputs if o in pins):
            continue
        if instance in removed:
            continue
        removed.append(instance)
        for pin in cells[cell][0]:
            if pin in pins:
                loads.get(pins[pin], set()).discard((instance, pin))
                work.append(pins[pin])
    report.append(f"gates removed {len(removed)}")
    report.append(f"endpoints driven again {len(moves)}")

    # TCL EDITS
    lines = ["set eco_block [ord::get_db_block]", "set eco_db [ord::get_db]",
             "set eco_added {}", "set eco_nets {}"]
    lines.append("proc eco_net {name} {")
    lines.append("  set net [$::eco_block findNet $name]")
    lines.append("  if {$net eq \"NULL\"} {")
    lines.append("    set net [odb::dbNet_create $::eco_block $name]")
    lines.append("  }")
    lines.append("  lappend ::eco_nets $net")
    lines.append("  return $net")
    lines.append("}")
    for name, cell, connections in gates:
        lines.append(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {cell}] {{{name}}}]")
        lines.append("lappend eco_added $inst")
        for pin, net in sorted(connections.items()):
            lines.append(f"[$inst findITerm {pin}] connect [eco_net {{{net}}}]")
    for instance, pin, net in moves:
        old_net = routed.instances[instance][1][pin]
        lines.append(f"set iterm [[$eco_block findInst {{{instance}}}] findITerm {pin}]")
        lines.append(f"lappend eco_nets [eco_net {{{old_net}}}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [eco_net {{{net}}}]")
    lines.append("set eco_removed {}")
    for instance in removed:
        lines.append(f"set inst [$eco_block findInst {{{instance}}}]")
        lines.append("foreach iterm [$inst getITerms] { if {[$iterm getNet] ne \"NULL\"} { lappend eco_nets [$iterm getNet] } }")
        lines.append("lappend eco_removed [$inst getName]")
        lines.append("odb::dbInst_destroy $inst")
    open(args.out, "w").write("\n".join(lines) + "\n")
    report.append("added: " + " ".join(f"{name}:{cell}" for name, cell, _ in gates))
    report.append("removed: " + " ".join(removed))
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:8]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
