#!/usr/bin/env bash
set -u
results=${1:-${RESULTS_DIR:-build/flow}}
root=$(cd "$(dirname "$0")/../.." && pwd)
check="python3 $root/scripts/check_floorplan.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [ ! -f "$results/3_place.def" ] || [ ! -f "$results/reports/floorplan.rpt" ]; then
    echo "FAIL setup: no placed layout in $results"
    exit 1
fi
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

# BROKEN LAYOUT
# Bank 0 turned to R0, so its pins face the west strip, and one tap moved
# into the monitor keep-out.
mkdir -p "$work/bad/reports"
cp "$results/reports/floorplan.rpt" "$work/bad/reports/"
read -r die_x die_y < <(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' "$results/3_place.def")
sed -e '/gen_bank\\\[0\\\]\.u_bank\.u_ram\.u_sram /s/) FN ;/) N ;/' \
    -e "0,/TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( [0-9]* [0-9]* )/s//TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( $((die_x - 10000)) $((die_y - 10000)) )/" \
    "$results/3_place.def" > "$work/bad/3_place.def"
expect_failure macro_orientation "FAIL macros" $check --def "$work/bad/3_place.def" --reports "$work/bad/reports"
expect_failure keepout_cell "FAIL keepout cells" $check --def "$work/bad/3_place.def" --reports "$work/bad/reports"

# MISSING REPORT
mkdir -p "$work/empty"
expect_failure missing_report "FAIL inputs" $check --def "$results/3_place.def" --reports "$work/empty"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
