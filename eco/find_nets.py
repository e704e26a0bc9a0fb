#!/usr/bin/env python3
"""Find, in each thread's eligibility logic, the net that carries the end of a FENCE.I.

The gate-level netlist keeps register names but not the names of the logic
between them. For each thread, every net in the fan-in of the eligible flag's
D pin is evaluated over all values of the six registers that define the end
of a FENCE.I (fence_pending, waiting and outstanding[3:0]), with every other
input of its cone drawn at random, and the net that always equals
fence_pending & ~waiting & (outstanding == 0), or its complement, is taken.
"""

import argparse
import random
import re
import sys
from pathlib import Path

THREADS = 32
SAMPLES = 24


def liberty_functions(paths):
    """Output pin functions of every cell, as Python expressions of the input pins."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function:
                    outputs[pin.group(1)] = function.group(1)
            cells[name] = outputs
    return cells


def python_expression(function):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return compile(expression.strip(), function, "eval")


def netlist(path):
    text = Path(path).read_text()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, ports = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", ports))
        instances[name.lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\").strip() for pin, net in pins.items()})
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--libs", required=True, help="file listing the Liberty files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libs = [line for line in Path(args.libs).read_text().split() if line]
    functions = liberty_functions(libs)
    compiled = {cell: {pin: python_expression(f) for pin, f in outputs.items()} for cell, outputs in functions.items()}
    instances = netlist(args.netlist)

    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if cell in compiled and pin in compiled[cell]:
                driver[net] = (name, cell, pin)

    random.seed(1)
    rows = []
    for thread in range(THREADS):
        prefix = f"u_threads.gen_thread[{thread}]."
        flag = instances.get(prefix + "eligible_flag$_DFF_P_")
        if flag is None:
            sys.exit(f"find_nets: no eligible flag of thread {thread}")
        d_net = flag[1]["D"]
        registers = {"fence_pending": prefix + "fence_pending$_DFF_P_", "waiting": prefix + "waiting$_DFF_P_"}
        for bit in range(4):
            registers[f"outstanding{bit}"] = prefix + f"outstanding[{bit}]$_DFF_P_"
        variables = {}
        for key, register in registers.items():
            if register not in instances:
                sys.exit(f"find_nets: no register {register}")
            variables[instances[register][1]["QN"]] = key

        # Nets of the cone, up to registers, ports and ties
        cone = []
        seen = set()
        stack = [d_net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in driver and net not in variables:
                name, cell, pin = driver[net]
                if not cell.startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "TIE")):
                    cone.append(net)
                    stack.extend(n for p, n in instances[name][1].items() if p not in compiled[cell])

        def evaluate(net, values, memo):
            if net in memo:
                return memo[net]
            if net in values:
                return values[net]
            if net in driver and net in cone_set:
                name, cell, pin = driver[net]
                inputs = {p: evaluate(n, values, memo) for p, n in instances[name][1].items() if p not in compiled[cell]}
                value = bool(eval(compiled[cell][pin], {}, inputs))
            else:
                value = random_leaves.setdefault(net, random.random() < 0.5)
            memo[net] = value
            return value

        cone_set = set(cone)
        same = {net: True for net in cone}
        opposite = {net: True for net in cone}
        for sample in range(SAMPLES):
            random_leaves = {}
            for code in range(64):
                q = {key: bool(code >> index & 1) for index, key in enumerate(
                    ["fence_pending", "waiting", "outstanding0", "outstanding1", "outstanding2", "outstanding3"])}
                fence_end = q["fence_pending"] and not q["waiting"] and not any(q[f"outstanding{b}"] for b in range(4))
                values = {net: not q[key] for net, key in variables.items()}
                memo = {}
                for net in cone:
                    if not (same[net] or opposite[net]):
                        continue
                    value = evaluate(net, values, memo)
                    same[net] = same[net] and value == fence_end
                    opposite[net] = opposite[net] and value != fence_end
        found = [(net, "fence_end") for net in cone if same[net]] + [(net, "not_fence_end") for net in cone if opposite[net]]

        d_driver = driver.get(d_net, ("", "", ""))
        for net, sense in found:
            rows.append((thread, d_net, d_driver[0], d_driver[1], net, sense, driver[net][0], driver[net][1]))

    with open(args.out, "w") as out:
        out.write(f"# Written by eco/find_nets.py from {args.netlist}\n")
        out.write("# thread\teligible_d_net\td_driver\td_driver_cell\tnet\tsense\tnet_driver\tnet_driver_cell\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")
    print(f"find_nets: {len(rows)} nets for {THREADS} threads in {args.out}")


if __name__ == "__main__":
    main()
