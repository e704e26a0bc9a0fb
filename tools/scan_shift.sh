#!/usr/bin/env bash
# Usage: tools/scan_shift.sh [NETLIST] [CHAIN_LIST]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/flow/3_place.v}
chains=${2:-build/flow/reports/scan_chains.list}
work=${SCAN_WORK:-build/verif/scan_shift}

for input in "$netlist" "$chains"; do
    if [ ! -s "$input" ]; then
        echo "scan shift: $input is missing or empty"
        echo "SCAN SHIFT FAIL"
        exit 1
    fi
done
mkdir -p "$work"

# CHAIN LENGTHS
# Eleven chains are expected, numbered 0 to 10, each with one or more flops.
lengths=$(awk '
    $1 ~ /^[0-9]+$/ { count[$1]++; next }
    NF > 0 { bad = 1 }
    END {
        if (bad) { print "malformed"; exit }
        for (chain = 0; chain < 11; chain++) {
            if (!(chain in count)) { print "missing"; exit }
            printf "+length%d=%d ", chain, count[chain]
        }
        for (chain in count) if (chain + 0 > 10) { print "extra"; exit }
    }' "$chains")
case "$lengths" in
    *malformed*|*missing*|*extra*)
        echo "scan shift: $chains does not list exactly chains 0 to 10 ($lengths)"
        echo "SCAN SHIFT FAIL"
        exit 1
        ;;
esac

# CELL MODELS
python3 tools/sim_cells.py --out "$work/cells" --skip ICGx1_ASAP7_75t_L || exit 1
{
    echo "model/ICGx1_ASAP7_75t_L.v"
    echo "model/fakeram7_128x64.v"
    sed 's/^/-v /' "$work/cells/cells.f"
    echo "$netlist"
    echo "tests/scan/scan_shift_tb.sv"
} > "$work/files.f"

# SIMULATION
# shellcheck disable=SC2086
poppy sim -f "$work/files.f" --top scan_shift_tb -nospecify --timescale 1ns/1ps \
    --threads 4 --cache "$work/cache" $lengths > "$work/scan_shift.log" 2>&1
status=$?
grep -E '^chain|SCAN SHIFT' "$work/scan_shift.log"
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/scan_shift.log"; then
    grep -q '^SCAN SHIFT ' "$work/scan_shift.log" || tail -n 20 "$work/scan_shift.log"
    echo "SCAN SHIFT FAIL (log in $work/scan_shift.log)"
    exit 1
fi
