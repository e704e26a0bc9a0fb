#!/usr/bin/env bash
# Usage: tools/reset_known.sh [NETLIST]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/synth/decode_cluster.v}
work=${RESET_KNOWN_WORK:-build/verif/reset_known}

if [ ! -s "$netlist" ]; then
    echo "reset known: $netlist is missing or empty"
    echo "RESET KNOWN FAIL"
    exit 1
fi
mkdir -p "$work"

# CELL MODELS
python3 tools/sim_cells.py --out "$work/cells" --skip ICGx1_ASAP7_75t_L || exit 1
{
    echo "model/ICGx1_ASAP7_75t_L.v"
    echo "model/fakeram7_128x64.v"
    sed 's/^/-v /' "$work/cells/cells.f"
    echo "$netlist"
    echo "tests/xprop/reset_known_tb.sv"
} > "$work/files.f"

# SIMULATION
# Four states, every register and memory starting at X.
poppy sim -f "$work/files.f" --top reset_known_tb -nospecify --timescale 1ns/1ps \
    --threads 4 --cache "$work/cache" > "$work/reset_known.log" 2>&1
status=$?
grep -E '^cycle|checked|RESET KNOWN' "$work/reset_known.log"
if [ "$status" -ne 0 ] || ! grep -q '^RESET KNOWN PASS' "$work/reset_known.log"; then
    grep -q '^RESET KNOWN ' "$work/reset_known.log" || tail -n 20 "$work/reset_known.log"
    echo "RESET KNOWN FAIL (log in $work/reset_known.log)"
    exit 1
fi
