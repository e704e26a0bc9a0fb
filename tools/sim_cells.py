#!/usr/bin/env python3
"""Write simulation models of the ASAP7 cells in the L and SL flavours."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder for the generated model files")
parser.add_argument("--skip", action="append", default=[], help="cell that has a model of its own")
args = parser.parse_args()

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
source = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
kit_files = sorted(
    os.path.join(source, name) for name in os.listdir(source) if name.startswith("asap7sc7p5t_") and name.endswith(".v")
) if os.path.isdir(source) else []
if not kit_files:
    sys.exit(f"no cell models found in {source}")

# The kit describes the R flavour only. L and SL share its functions, so the
# module names are rewritten, and the tap and filler cells get empty modules.
os.makedirs(args.out, exist_ok=True)
skip = set(args.skip)
module_pattern = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)
written = []
for flavour in ("L", "SL"):
    for path in kit_files:
        text = open(path).read().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
        text = module_pattern.sub(lambda match: "" if match.group(1) in skip else match.group(0), text)
        target = os.path.join(args.out, os.path.basename(path).replace("RVT", f"{flavour}VT"))
        with open(target, "w") as out:
            out.write(text)
        written.append(target)
    target = os.path.join(args.out, f"physical_{flavour}.v")
    with open(target, "w") as out:
        for cell in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
            out.write(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n")
    written.append(target)

with open(os.path.join(args.out, "cells.f"), "w") as out:
    out.write("\n".join(written) + "\n")
