#!/usr/bin/env python3
"""Cycles with each clock-gate enable high and each register group written, on the bench's workload."""

import argparse
import json
import os
import re
import shutil
import statistics
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MONITOR = "enable_monitor"
THREADS = 32
STATE_BITS = 256

# Both grades, each with the period of its design file
GRADES = {"900m": "design.json", "1g": "design_1g.json"}


@dataclass
class Group:
    """One RTL register group, or one per instance where instances is given.

    Names in the expressions belong to scope, except those in outer, which
    belong to the module that holds the generate block of scope. {i} is the
    instance. Each term and union is counted on its own; a union is the OR of
    terms. covers lists (change, enable) pairs where every cycle with a new
    value must have the enable high; notes lists pairs that are only counted.
    """
    row: str
    scope: str
    clock: str = "core_clk"
    instances: tuple = ()
    outer: tuple = ()
    changes: dict = field(default_factory=dict)
    terms: dict = field(default_factory=dict)
    unions: dict = field(default_factory=dict)
    covers: tuple = ()
    notes: tuple = ()
    gate: tuple = ()                    # (module, clock_gate instance) for an existing gate


# THREAD ENTRIES
THREAD_REGISTERS = ["residue_valid", "path", "waiting", "in_flight", "fence_pending", "start_pending",
                    "enable_seen", "running", "outstanding", "behind", "ahead", "valid"]

THREAD_TERMS = {
    "rst": "rst",
    "redirect_here": "redirect_here",
    "wb_here": "|wb_here",
    "selected": "selected",
    "request": "request_wanted[{i}] & request_room",
    "drop_here": "drop_here",
    "complete_here": "complete_here",
    "start": "start",
    "fence_end": "fence_end",
    "enable_toggle": "thread_enable[{i}] ^ enable_seen",
    "grant": "request_grant[{i}]",
    "pc_load": "pc_load",
}

EARLY = ["rst", "redirect_here", "wb_here", "selected", "request", "drop_here", "complete_here", "start",
         "fence_end", "enable_toggle"]
GRANT = [term if term != "request" else "grant" for term in EARLY]

GROUPS = [
    Group(row="u_threads.gen_thread[{i}]", scope="u_threads.gen_thread[{i}]", instances=tuple(range(THREADS)),
          outer=("rst", "request_wanted", "request_room", "request_grant", "thread_enable"),
          changes={"changed": THREAD_REGISTERS, "changed_with_eligible": THREAD_REGISTERS + ["eligible_flag"]},
          terms=THREAD_TERMS,
          unions={"enable_early": EARLY, "enable_grant": GRANT},
          covers=(("changed", "enable_early"), ("changed", "enable_grant")),
          notes=(("changed_with_eligible", "enable_early"),)),

    # The same entries split by writer: the pick moves only the request
    # counts, and a selection only in_flight, which stays on the free clock
    Group(row="u_threads.gen_thread[{i}].counts", scope="u_threads.gen_thread[{i}]", instances=tuple(range(THREADS)),
          outer=("rst", "request_wanted", "request_room", "request_grant", "thread_enable"),
          changes={"changed": ["ahead", "outstanding"]},
          terms=THREAD_TERMS,
          unions={"enable_counts": ["rst", "redirect_here", "wb_here", "request", "drop_here", "complete_here",
                                    "start", "fence_end"]},
          covers=(("changed", "enable_counts"),)),
    Group(row="u_threads.gen_thread[{i}].control", scope="u_threads.gen_thread[{i}]", instances=tuple(range(THREADS)),
          outer=("rst", "request_wanted", "request_room", "request_grant", "thread_enable"),
          changes={"changed": ["residue_valid", "path", "waiting", "fence_pending", "start_pending",
                               "enable_seen", "running", "behind", "valid"]},
          terms=THREAD_TERMS,
          unions={"enable_control": ["rst", "redirect_here", "wb_here", "complete_here", "start", "fence_end",
                                     "enable_toggle"]},
          covers=(("changed", "enable_control"),)),

    # Line channel of the fill port
    Group(row="u_fill.u_line_channel.entry[0]", scope="u_fill.u_line_channel",
          changes={"changed": ["entry[0]"]}, terms={"enable": "push & (tail == 1'b0)"},
          covers=(("changed", "enable"),)),
    Group(row="u_fill.u_line_channel.entry[1]", scope="u_fill.u_line_channel",
          changes={"changed": ["entry[1]"]}, terms={"enable": "push & (tail == 1'b1)"},
          covers=(("changed", "enable"),)),
    Group(row="u_fill.u_line_channel.pin_data", scope="u_fill.u_line_channel",
          changes={"changed": ["pin_data"]}, terms={"enable": "in_valid & in_ready"},
          covers=(("changed", "enable"),)),

    # Request address stage and arbiters
    Group(row="u_threads.request_thread/request_ahead", scope="u_threads",
          changes={"changed": ["request_thread", "request_ahead"]}, terms={"enable": "request_pick"},
          covers=(("changed", "enable"),)),
    Group(row="u_threads.u_request_arbiter.priority_mask", scope="u_threads.u_request_arbiter",
          changes={"changed": ["priority_mask"]}, terms={"enable": "rst | advance"},
          covers=(("changed", "enable"),)),
    Group(row="u_select.gen_bank[{i}].u_arbiter.priority_mask", scope="u_select.gen_bank[{i}].u_arbiter",
          instances=tuple(range(8)),
          changes={"changed": ["priority_mask"]}, terms={"enable": "rst | advance"},
          covers=(("changed", "enable"),)),

    # Select state written every cycle. The candidate enables are not in the
    # RTL: each is high whenever the register's next value can differ.
    Group(row="u_select.second_address", scope="u_select",
          changes={"changed": ["second_address"]}),
    Group(row="u_select.second_address[bank{i}]", scope="u_select", instances=tuple(range(8)),
          changes={"changed": ["second_address[7*{i} +: 7]"]}, terms={"first_bank": "first_bank[{i}]"}),
    Group(row="u_select.selected_last", scope="u_select",
          changes={"changed": ["selected_last"]},
          terms={"candidate": "rst | (|grant_vector) | (|selected_last)"},
          covers=(("changed", "candidate"),)),
    Group(row="u_select.hold_bank", scope="u_select",
          changes={"changed": ["hold_bank"]},
          terms={"candidate": "rst | (|first_bank) | (|hold_bank)"},
          covers=(("changed", "candidate"),)),
    Group(row="u_select.gen_slot[{i}].control_valid/mode/hold", scope="u_select.gen_slot[{i}]",
          instances=tuple(range(4)), outer=("rst", "load_slot"),
          changes={"changed": ["control_valid", "control_mode", "control_hold"]},
          terms={"candidate": "rst | control_hold | load_slot[{i}] | control_valid"},
          covers=(("changed", "candidate"),)),
]

# EXISTING CLOCK GATES
# Instance, module, instance name in the module, instances and clock
GATES = [
    ("u_return.u_target_gate", "return_input", "u_target_gate", (), "core_clk"),
    ("u_threads.gen_thread[{i}].u_entry_gate", "thread_table", "u_entry_gate", tuple(range(THREADS)), "core_clk"),
    ("u_threads.gen_thread[{i}].u_control_gate", "thread_table", "u_control_gate", tuple(range(THREADS)), "core_clk"),
    ("u_threads.gen_thread[{i}].u_count_gate", "thread_table", "u_count_gate", tuple(range(THREADS)), "core_clk"),
    ("u_select.gen_slot[{i}].u_slot_gate", "thread_select", "u_slot_gate", tuple(range(4)), "core_clk"),
    ("u_fill.gen_engine[{i}].u_line_gate", "fill_port", "u_line_gate", tuple(range(2)), "core_clk"),
    ("u_fill.gen_entry[{i}].u_entry_gate", "fill_port", "u_entry_gate", tuple(range(2)), "core_clk"),
    ("u_fill.u_output_gate", "fill_port", "u_output_gate", (), "core_clk"),
    ("gen_slot[{i}].u_slot.u_capture_gate", "decode_slot", "u_capture_gate", tuple(range(4)), "core_clk"),
    ("gen_slot[{i}].u_slot.u_top_gate", "decode_slot", "u_top_gate", tuple(range(4)), "core_clk"),
    ("gen_slot[{i}].u_slot.u_result_gate", "decode_slot", "u_result_gate", tuple(range(4)), "core_clk"),
    ("u_issue.u_output_gate", "issue_merge", "u_output_gate", (), "core_clk"),
    ("u_regs.u_enable_gate", "axi_regs", "u_enable_gate", (), "reg_clk"),
    ("u_regs.g_start[{i}].u_start_gate", "axi_regs", "u_start_gate", tuple(range(THREADS)), "reg_clk"),
]

GROUPS += [Group(row=path, scope=path, clock=clock, instances=instances, terms={"enable": "enable"},
                 gate=(module, name)) for path, module, name, instances, clock in GATES]

RESETS = {"core_clk": "core_rst_n", "reg_clk": "reg_rst_n"}


# EXPRESSIONS
TOKEN = re.compile(r"(?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(?P<ident>[A-Za-z_]\w*)|(?P<other>.)", re.S)


def resolve(expression, scope, outer, index):
    """An expression of the group's scope as a path from decode_cluster."""
    expression = expression.replace("{i}", str(index))
    scope = scope.replace("{i}", str(index))
    parent = scope.rsplit(".", 1)[0] if "." in scope else ""
    words = []
    previous = ""
    for match in TOKEN.finditer(expression):
        word = match.group()
        if match.lastgroup == "ident" and previous != ".":
            where = parent if word in outer else scope
            word = f"{where}.{word}" if where else word
        words.append(word)
        if match.lastgroup != "other" or not word.isspace():
            previous = word
    return "".join(words)


def union_text(group, name):
    return " | ".join(f"({group.terms[t]})" if " " in group.terms[t] else group.terms[t] for t in group.unions[name])


def rows_of(group):
    if group.instances:
        return [(group.row.replace("{i}", str(i)), i) for i in group.instances]
    return [(group.row, None)]


@dataclass
class Measure:
    clock: str
    row: str
    name: str
    kind: str                           # term, union, change or uncovered
    text: str                           # RTL expression or register list
    group: Group = None
    instance: int = None


def measures():
    """Every counted measure in table order."""
    found = []
    for group in GROUPS:
        for row, index in rows_of(group):
            def add(name, kind, text):
                found.append(Measure(group.clock, row, name, kind, text, group, index))
            for name, registers in group.changes.items():
                add(name, "change", ", ".join(r.replace("{i}", str(index)) for r in registers))
            for name, expression in group.terms.items():
                add(name, "term", expression.replace("{i}", str(index)))
            for name in group.unions:
                add(name, "union", union_text(group, name).replace("{i}", str(index)))
            for change, enable in group.covers + group.notes:
                add(f"{change}_without_{enable}", "uncovered", f"{change} & ~{enable}")
    return found


# MONITOR SOURCE
def monitor_source():
    lines = []
    add = lines.append
    add("// Generated by scripts/enable_monitor.py: do not edit.")
    add("`timescale 1ns/1ps")
    add("")
    add(f"module {MONITOR} (")
    add("    input wire core_clk,")
    add("    input wire reg_clk,")
    add("    input wire core_rst_n,")
    add("    input wire reg_rst_n")
    add(");")
    add("")
    add("    string drop_term = \"\";")
    add("")
    add("    initial begin")
    add("        if ($value$plusargs(\"enable_monitor_drop=%s\", drop_term))")
    add("            $display(\"ENABLE_MONITOR DROP %s\", drop_term);")
    add("    end")

    for clock in ("core_clk", "reg_clk"):
        mine = [m for m in measures() if m.clock == clock]
        prefix = clock.split("_")[0]
        terms, unions, changes = {}, {}, {}
        term_names = {}
        for m in mine:
            key = (m.row, m.name)
            if m.kind == "term":
                terms[key] = len(terms)
                term_names.setdefault(m.name, []).append(terms[key])
            elif m.kind == "union":
                unions[key] = len(unions)
            elif m.kind == "change":
                changes[key] = len(changes)

        add("")
        add(f"    // {clock.upper()} TERMS")
        add(f"    wire [{max(len(terms), 1) - 1}:0] {prefix}_term;")
        for m in mine:
            if m.kind == "term":
                group = m.group
                expression = resolve(group.terms[m.name], group.scope, group.outer, m.instance)
                add(f"    assign {prefix}_term[{terms[(m.row, m.name)]}] = {expression};    // {m.row} {m.name}")
        if unions:
            add("")
            add(f"    // {clock.upper()} UNIONS")
            add(f"    // A term named by +enable_monitor_drop= is left out of every union.")
            add(f"    bit [{len(terms) - 1}:0] {prefix}_kept = '1;")
            add("")
            add("    initial begin")
            for name, indexes in term_names.items():
                add(f"        if (drop_term == \"{name}\") begin")
                for index in indexes:
                    add(f"            {prefix}_kept[{index}] = 1'b0;")
                add("        end")
            add("    end")
            add("")
            add(f"    wire [{len(unions) - 1}:0] {prefix}_union;")
            for m in mine:
                if m.kind == "union":
                    members = [terms[(m.row, t)] for t in m.group.unions[m.name]]
                    body = " | ".join(f"({prefix}_term[{t}] & {prefix}_kept[{t}])" for t in members)
                    add(f"    assign {prefix}_union[{unions[(m.row, m.name)]}] = {body};    // {m.row} {m.name}")
        if changes:
            add("")
            add(f"    // {clock.upper()} REGISTER GROUPS")
            for m in mine:
                if m.kind == "change":
                    group = m.group
                    registers = [resolve(r, group.scope, group.outer, m.instance) for r in group.changes[m.name]]
                    number = changes[(m.row, m.name)]
                    add(f"    // {m.row} {m.name}")
                    add(f"    wire  [{STATE_BITS - 1}:0] {prefix}_state_{number} = {{{', '.join(registers)}}};")
                    add(f"    logic [{STATE_BITS - 1}:0] {prefix}_state_last_{number};")

        add("")
        add(f"    // {clock.upper()} SAMPLES")
        add(f"    // At each edge the state holds what the previous edge wrote, so the")
        add(f"    // previous edge is counted: its enables against the change it made.")
        add(f"    // Only edges with {RESETS[clock]} released are counted.")
        add(f"    longint {prefix}_cycles = 0;")
        add(f"    longint {prefix}_count [{len(mine)}];")
        add(f"    bit     {prefix}_armed = 1'b0;")
        add(f"    logic [{max(len(terms), 1) - 1}:0] {prefix}_term_last;")
        if unions:
            add(f"    logic [{len(unions) - 1}:0] {prefix}_union_last;")
        if changes:
            add(f"    bit   [{len(changes) - 1}:0] {prefix}_changed;")
        add("")
        add("    initial begin")
        add(f"        foreach ({prefix}_count[m]) {prefix}_count[m] = 0;")
        add("    end")
        add("")
        add(f"    always @(posedge {clock}) begin")
        add(f"        if ({prefix}_armed) begin")
        add(f"            {prefix}_cycles++;")
        for (row, name), number in changes.items():
            add(f"            {prefix}_changed[{number}] = ({prefix}_state_{number} !== {prefix}_state_last_{number});")

        def value(row, name):
            if (row, name) in terms:
                return f"({prefix}_term_last[{terms[(row, name)]}] === 1'b1)"
            if (row, name) in unions:
                return f"({prefix}_union_last[{unions[(row, name)]}] === 1'b1)"
            return f"{prefix}_changed[{changes[(row, name)]}]"

        for number, m in enumerate(mine):
            if m.kind == "uncovered":
                change, enable = m.name.split("_without_")
                condition = f"{value(m.row, change)} && !{value(m.row, enable)}"
            else:
                condition = value(m.row, m.name)
            add(f"            if ({condition}) {prefix}_count[{number}]++;")
        add("        end")
        add(f"        {prefix}_armed = ({RESETS[clock]} === 1'b1);")
        add(f"        {prefix}_term_last = {prefix}_term;")
        if unions:
            add(f"        {prefix}_union_last = {prefix}_union;")
        for number in changes.values():
            add(f"        {prefix}_state_last_{number} = {prefix}_state_{number};")
        add("    end")
        add("")
        add("    final begin")
        add(f"        $display(\"ENABLE_MONITOR TABLE {clock} cycles %0d measures {len(mine)}\", {prefix}_cycles);")
        for number, m in enumerate(mine):
            add(f"        $display(\"ENABLE_MONITOR COUNT {clock} {m.row} {m.name} %0d\", {prefix}_count[{number}]);")
        add(f"        $display(\"ENABLE_MONITOR END {clock}\");")
        add("    end")

    add("")
    add("endmodule")
    add("")
    add(f"bind decode_cluster {MONITOR} u_{MONITOR} (")
    add("    .core_clk   (core_clk),")
    add("    .reg_clk    (reg_clk),")
    add("    .core_rst_n (core_rst_n),")
    add("    .reg_rst_n  (reg_rst_n)")
    add(");")
    return "\n".join(lines) + "\n"


def gates_in_rtl(design):
    """(module, instance) of every clock_gate instance that the design's files hold."""
    found = set()
    for name in design["files"]:
        text = (ROOT / name).read_text()
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        for instance in re.findall(r"^\s*clock_gate\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M | re.S):
            found.add((modules[0] if modules else name, instance))
    return found


# TREE
def write_tree(out, design_name):
    design_file = ROOT / design_name
    design = json.loads(design_file.read_text())
    listed = {g.gate for g in GROUPS if g.gate}
    present = gates_in_rtl(design)
    if listed != present:
        sys.exit(f"enable_monitor: FAIL clock gates of the RTL not in the monitor {sorted(present - listed)}, "
                 f"in the monitor but not the RTL {sorted(listed - present)}")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    monitor = out / f"{MONITOR}.sv"
    monitor.write_text(monitor_source())
    tree = dict(design)
    tree["files"] = list(design["files"]) + [monitor.relative_to(ROOT).as_posix()]
    tree["enable_monitor"] = {"design": design_name, "monitor": monitor.relative_to(ROOT).as_posix()}
    (out / "design.json").write_text(json.dumps(tree, indent=2) + "\n")
    return out / "design.json"


# PARSE
LINE = re.compile(r"^ENABLE_MONITOR (?:"
                  r"TABLE (?P<table_clock>\w+) cycles (?P<cycles>\d+) measures (?P<measures>\d+)"
                  r"|COUNT (?P<clock>\w+) (?P<row>\S+) (?P<name>\w+) (?P<count>\d+)"
                  r"|END (?P<end_clock>\w+)"
                  r"|DROP (?P<drop>\S+))$")


def parse(log):
    """Counts of a monitor log, {(clock, row, name): count} and {clock: cycles}; a list of problems."""
    problems = []
    counts, cycles, ended, drop = {}, {}, set(), None
    if not log.exists():
        return counts, cycles, drop, [f"no log {log}"]
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if "ENABLE_MONITOR" not in line:
            continue
        match = LINE.match(line.strip())
        if not match:
            problems.append(f"line {number} not understood: {line.strip()[:120]}")
            continue
        if match["table_clock"]:
            if match["table_clock"] in cycles:
                problems.append(f"line {number}: a second table of {match['table_clock']}")
            cycles[match["table_clock"]] = int(match["cycles"])
        elif match["clock"]:
            key = (match["clock"], match["row"], match["name"])
            if match["clock"] not in cycles or match["clock"] in ended:
                problems.append(f"line {number}: count outside the table of {match['clock']}")
            if key in counts:
                problems.append(f"line {number}: {' '.join(key)} given twice")
            counts[key] = int(match["count"])
        elif match["end_clock"]:
            ended.add(match["end_clock"])
        else:
            drop = match["drop"]

    expected = {(m.clock, m.row, m.name) for m in measures()}
    for clock in RESETS:
        if clock not in cycles:
            problems.append(f"no table of {clock}")
        elif cycles[clock] == 0:
            problems.append(f"no {clock} cycles counted")
        if clock in cycles and clock not in ended:
            problems.append(f"the table of {clock} has no end")
    missing = sorted(expected - counts.keys())
    extra = sorted(counts.keys() - expected)
    if missing:
        problems.append(f"{len(missing)} measures missing, first {' '.join(missing[0])}")
    if extra:
        problems.append(f"{len(extra)} measures not known, first {' '.join(extra[0])}")
    for key, count in counts.items():
        if key[0] in cycles and count > cycles[key[0]]:
            problems.append(f"{' '.join(key)} counts {count} of {cycles[key[0]]} cycles")
    return counts, cycles, drop, problems


# TABLES
def share(count, cycles):
    return count / cycles if cycles else 0.0


def table_rows(counts, cycles):
    """TSV rows: one per measure, then the mean, min and max over each group's instances."""
    rows = []
    for m in measures():
        count = counts[(m.clock, m.row, m.name)]
        rows.append([m.row, m.name, m.clock, cycles[m.clock], count, f"{share(count, cycles[m.clock]):.4f}",
                     "-", "-", m.kind, m.text])
    for group in GROUPS:
        if not group.instances:
            continue
        names = [m for m in measures() if m.group is group and m.instance == group.instances[0]]
        for first in names:
            values = [counts[(group.clock, row, first.name)] for row, _ in rows_of(group)]
            shares = [share(v, cycles[group.clock]) for v in values]
            if first.kind == "term":
                text = group.terms[first.name]
            elif first.kind == "union":
                text = union_text(group, first.name)
            elif first.kind == "change":
                text = ", ".join(group.changes[first.name])
            else:
                text = first.text
            rows.append([group.row.replace("{i}", "*"), first.name, group.clock, cycles[group.clock],
                         f"{statistics.mean(values):.1f}", f"{statistics.mean(shares):.4f}",
                         f"{min(shares):.4f}", f"{max(shares):.4f}", f"{first.kind} mean of {len(values)}",
                         text.replace("{i}", "i")])
    return rows


def checks(counts, cycles):
    """FAIL lines where a cycle with a new value had no enable."""
    failures = []
    for group in GROUPS:
        for row, _ in rows_of(group):
            for change, enable in group.covers:
                changed = counts[(group.clock, row, change)]
                enabled = counts[(group.clock, row, enable)]
                outside = counts[(group.clock, row, f"{change}_without_{enable}")]
                if changed > enabled or outside > 0:
                    failures.append(f"FAIL {row}: {change} {changed} cycles, {enable} {enabled}, "
                                    f"{outside} cycles with a new value and {enable} low")
    return failures


def report(grade, period, counts, cycles, drop, failures):
    def pct(value):
        return f"{100 * value:6.2f}"

    core = cycles["core_clk"]
    lines = [f"Enable monitor, grade {grade}, period {period} ns, workload",
             f"core_clk cycles counted: {core}, reg_clk cycles counted: {cycles['reg_clk']}"
             + (f", term {drop} left out of the unions" if drop else ""), ""]

    # Thread entries
    thread = GROUPS[0]
    columns = ["changed", "changed_with_eligible", "enable_early", "enable_grant", "pc_load"]
    lines.append("Thread entries, % of core_clk cycles")
    lines.append(f"{'thread':>8} " + " ".join(f"{c:>22}" for c in columns))
    per_thread = {c: [] for c in columns}
    for row, index in rows_of(thread):
        values = [share(counts[("core_clk", row, c)], core) for c in columns]
        for c, v in zip(columns, values):
            per_thread[c].append(v)
        lines.append(f"{index:>8} " + " ".join(f"{pct(v):>22}" for v in values))
    for label, function in (("mean", statistics.mean), ("min", min), ("max", max)):
        lines.append(f"{label:>8} " + " ".join(f"{pct(function(per_thread[c])):>22}" for c in columns))
    lines.append("")
    lines.append("Terms of enable_early, % of core_clk cycles over the threads")
    lines.append(f"{'term':<16} {'mean':>7} {'min':>7} {'max':>7}  expression")
    for term, expression in thread.terms.items():
        values = [share(counts[("core_clk", row, term)], core) for row, _ in rows_of(thread)]
        lines.append(f"{term:<16} {pct(statistics.mean(values)):>7} {pct(min(values)):>7} {pct(max(values)):>7}  "
                     f"{expression.replace('{i}', 't')}")
    outside = [counts[("core_clk", row, "changed_with_eligible_without_enable_early")] for row, _ in rows_of(thread)]
    lines.append(f"eligible_flag written with enable_early low: mean {statistics.mean(outside):.1f} cycles a thread, "
                 f"max {max(outside)}")
    lines.append("")

    # Other register groups
    lines.append("Other register groups, % of core_clk cycles")
    lines.append(f"{'register group':<48} {'changed':>8} {'enable':>8}  enable expression")
    for group in GROUPS[1:]:
        if group.gate:
            continue
        for row, index in rows_of(group):
            changed = share(counts[("core_clk", row, "changed")], core)
            enables = [(name, share(counts[("core_clk", row, name)], core)) for name in group.terms]
            text = ", ".join(f"{name}: {group.terms[name].replace('{i}', str(index))}" for name, _ in enables)
            lines.append(f"{row:<48} {pct(changed):>8} {pct(enables[0][1]) if enables else '-':>8}  {text}")
    lines.append("")

    # Existing gates
    lines.append("Existing clock gates, % of cycles with the enable high")
    lines.append(f"{'gate':<42} {'clock':<9} {'count':>5} {'mean':>7} {'min':>7} {'max':>7}")
    gate_count = 0
    for group in GROUPS:
        if not group.gate:
            continue
        values = [share(counts[(group.clock, row, "enable")], cycles[group.clock]) for row, _ in rows_of(group)]
        gate_count += len(values)
        lines.append(f"{group.row.replace('{i}', '*'):<42} {group.clock:<9} {len(values):>5} "
                     f"{pct(statistics.mean(values)):>7} {pct(min(values)):>7} {pct(max(values)):>7}")
    lines.append(f"{gate_count} gates")
    lines.append("")
    lines.extend(failures or ["PASS every cycle with a new value had its enable high"])
    return "\n".join(lines) + "\n"


def write_results(out, grade, period, log):
    """Tables of one log; the failures, or the problems that kept the table from being read."""
    counts, cycles, drop, problems = parse(log)
    if problems:
        return [f"FAIL {grade}: {problem} ({log})" for problem in problems]
    rows = table_rows(counts, cycles)
    failures = checks(counts, cycles)
    tsv = out / f"enables_{grade}.tsv"
    with open(tsv, "w") as handle:
        handle.write(f"# written by scripts/enable_monitor.py from {log}, workload at {period} ns"
                     + (f", term {drop} left out of the unions" if drop else "") + "\n")
        handle.write("row\tmeasure\tclock\tcycles\tcount\tshare\tshare_min\tshare_max\tkind\texpression\n")
        for row in rows:
            handle.write("\t".join(str(v) for v in row) + "\n")
    text = report(grade, period, counts, cycles, drop, failures)
    (out / f"enables_{grade}.rpt").write_text(text)
    print(f"enable_monitor: {grade}: {cycles['core_clk']} core_clk cycles, tables {tsv} and "
          f"{out / f'enables_{grade}.rpt'}")
    return failures


# RUNS
def run_grade(design_file, build, log, period, drop, jobs):
    command = ["bash", "tools/enable_monitor_run.sh", str(design_file), str(build), str(log), str(period)]
    if drop:
        command.append(f"+enable_monitor_drop={drop}")
    result = subprocess.run(command, cwd=ROOT, env=dict(os.environ, ENABLE_MONITOR_JOBS=str(jobs)))
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="enable and write counts of register groups on the workload")
    parser.add_argument("--out", default="build/enable_monitor", help="folder of the tree, logs and tables")
    parser.add_argument("--build", default=None, help="folder of the bench build, default OUT/bench")
    parser.add_argument("--grades", default=",".join(GRADES), help="grades to run, of " + ", ".join(GRADES))
    parser.add_argument("--drop", default=None, metavar="TERM",
                        help="leave TERM out of every union (a bad input for the checks)")
    parser.add_argument("--seeds", default=None,
                        help="also run the regression's seeds of the workload through tools/regress.py")
    parser.add_argument("--simulator-seeds", default="none", help="seeds of the regression's second simulator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--parse", default=None, metavar="LOG", help="only read a monitor log and check it")
    args = parser.parse_args()

    out = Path(os.path.abspath(ROOT / args.out))
    build_root = Path(os.path.realpath(ROOT / "build"))
    if not Path(os.path.realpath(out)).is_relative_to(build_root) or Path(os.path.realpath(out)) == build_root:
        sys.exit(f"enable_monitor: --out {args.out} must be a folder under build/")
    out.mkdir(parents=True, exist_ok=True)

    if args.parse:
        failures = write_results(out, "parsed", "-", Path(args.parse).resolve())
        for line in failures:
            print(line)
        return 1 if failures else 0

    grades = args.grades.split(",")
    unknown = [g for g in grades if g not in GRADES]
    if unknown:
        sys.exit(f"enable_monitor: unknown grades {unknown}")
    design_file = write_tree(out / "src", "design.json")
    build = Path(os.path.abspath(ROOT / args.build)) if args.build else out / "bench"
    print(f"enable_monitor: {len(measures())} measures, monitor {design_file.parent / (MONITOR + '.sv')}")

    failures = []
    for grade in grades:
        period = json.loads((ROOT / GRADES[grade]).read_text())["clocks"][0]["period_ns"]
        log = out / f"workload_{grade}.log"
        status = run_grade(design_file, build, log, period, args.drop, args.jobs)
        if status != 0:
            failures.append(f"FAIL {grade}: the bench run failed (exit {status}), see {log}")
        failures += write_results(out, grade, period, log)

    if args.seeds:
        work = out / "regress"
        result = subprocess.run(["python3", "tools/regress.py", "--design", str(design_file), "--work", str(work),
                                 "--jobs", str(args.jobs), "--runs", "workload", "--verilator-seeds", args.seeds,
                                 "--simulator-seeds", args.simulator_seeds], cwd=ROOT)
        if result.returncode != 0:
            failures.append(f"FAIL regression seeds: tools/regress.py exit {result.returncode}")
        for log in sorted((work / "logs").glob("*/workload.*.log")):
            tool, seed = log.parent.name, log.name.split(".")[1]
            (out / "seeds").mkdir(exist_ok=True)
            failures += write_results(out / "seeds", f"{tool}_seed{seed}", "regression", log)

    for line in failures:
        print(line)
    if failures:
        print(f"enable_monitor: FAIL, {len(failures)} failures")
        return 1
    print("enable_monitor: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
