#!/usr/bin/env bash
# Usage: tests/cases/own_checks_bad_inputs.sh [scan] [reset]
# The simulations run only when named, since they need the simulator.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cases=tests/cases
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
python=${PYTHON_EXE:-python3}
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
passed=0
failed=0

expect_failure() {
    local label=$1 pattern=$2
    shift 2
    "$@" > "$work/$label.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$pattern" "$work/$label.log"; then
        echo "PASS $label: check exited $status with '$pattern'"
        passed=$((passed + 1))
    else
        echo "FAIL $label: check exited $status"
        cat "$work/$label.log"
        failed=$((failed + 1))
    fi
}

# VT SHARE
expect_failure vt_share "FAIL vt share: 2 SLVT of 4" python3 scripts/check_vt_share.py $cases/vt_share_bad.v
expect_failure vt_share_missing "FAIL inputs" python3 scripts/check_vt_share.py $cases/missing.def

# STRAPS
expect_failure straps_m6 "FAIL M6" python3 scripts/check_straps.py $cases/straps_bad.def --lef "$lef"
expect_failure straps_m7 "FAIL M7" python3 scripts/check_straps.py $cases/straps_bad.def --lef "$lef"
expect_failure straps_missing "FAIL inputs" python3 scripts/check_straps.py $cases/missing.def --lef "$lef"

# GDS LAYERS
"$python" $cases/make_gds_layers_bad.py "$work/gds_layers_bad.gds"
expect_failure gds_layers "V7 (75/0): 1 shapes" "$python" scripts/check_gds_layers.py "$work/gds_layers_bad.gds"
expect_failure gds_layers_missing "FAIL inputs" "$python" scripts/check_gds_layers.py $cases/missing.gds

# VIEWS AGAINST THE REFERENCE
# Each copy of the committed views differs from them in one view
views_copy() {
    mkdir -p "$work/views_$1"
    cp views/decode_cluster.lef views/decode_cluster_*.lib "$work/views_$1/"
    echo "$work/views_$1"
}
compare_views() {
    python3 scripts/compare_views.py --reference views --built "$1"
}
copy=$(views_copy hold)
python3 $cases/make_handoff_bad.py hold views/decode_cluster_ff.lib "$copy/decode_cluster_ff.lib"
expect_failure views_hold "FAIL ff: 1 input hold arcs worse" compare_views "$copy"
printf 'ff\tfill_data[0] hold_rising core_clk\t0.5\tbad input: listed below its change\n' > "$work/listed_misses.tsv"
expect_failure views_listed "FAIL ff: 1 input hold arcs worse" \
    python3 scripts/compare_views.py --reference views --built "$copy" --allowed "$work/listed_misses.tsv"
copy=$(views_copy min_delay)
python3 $cases/make_handoff_bad.py liberty views/decode_cluster_ss.lib "$copy/decode_cluster_ss.lib" --scale 0.99
expect_failure views_min_delay "FAIL ss: 1 output min delay arcs worse" compare_views "$copy"
copy=$(views_copy insertion)
python3 $cases/make_handoff_bad.py insertion views/decode_cluster_ss.lib "$copy/decode_cluster_ss.lib"
expect_failure views_insertion "FAIL ss: core_clk latest insertion delay at the rising edge moved -21.00 ps" \
    python3 scripts/compare_views.py --reference views --built "$copy" --insertion-bound 20 --insertion-corners ss ff
copy=$(views_copy pin_layer)
python3 $cases/make_handoff_bad.py lef views/decode_cluster.lef "$work/views_lef"
cp "$work/views_lef/pin_layer.lef" "$copy/decode_cluster.lef"
expect_failure views_pin_layer "FAIL pin .*: layers \['M6'\], reference \['M4'\]" compare_views "$copy"
copy=$(views_copy missing)
rm "$copy/decode_cluster_tt.lib"
expect_failure views_missing "FAIL inputs" compare_views "$copy"

# SIMULATIONS
for name in "$@"; do
    case $name in
        scan)
            expect_failure scan_shift "chain  4: .* [1-9][0-9]* wrong" env SCAN_WORK="$work/scan" \
                bash tools/scan_shift.sh $cases/scan_shift_bad/decode_cluster.v $cases/scan_shift_bad/scan_chains.list
            expect_failure scan_shift_missing "is missing" env SCAN_WORK="$work/scan" \
                bash tools/scan_shift.sh $cases/missing.v $cases/scan_shift_bad/scan_chains.list
            ;;
        reset)
            expect_failure reset_known "cycles checked, [1-9][0-9]* with an unknown" env RESET_KNOWN_WORK="$work/reset" \
                bash tools/reset_known.sh $cases/reset_known_bad/decode_cluster.v
            expect_failure reset_known_missing "is missing" env RESET_KNOWN_WORK="$work/reset" \
                bash tools/reset_known.sh $cases/missing.v
            ;;
        *)
            echo "unknown case group $name"
            failed=$((failed + 1))
            ;;
    esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
