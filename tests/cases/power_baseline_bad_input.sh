#!/usr/bin/env bash
# Runs with PNR_RUN (the layout tool's command line), the flow's environment
# and the workload's POWER_ACTIVITY and POWER_SPEF, as make
# power-baseline-cases sets them.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=${RESULTS_DIR:-build/flow}
activity=${POWER_ACTIVITY:-}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$root"

if [ -z "${PNR_RUN:-}" ] || [ ! -f "$results/6_final.odb" ] || [ ! -f "$activity" ]; then
    echo "FAIL setup: needs PNR_RUN, a final database in $results and an activity file ('$activity')"
    exit 1
fi
passed=0
failed=0

expect_failure() {
    local label=$1 pattern=$2 file=$3
    POWER_ACTIVITY="$file" POWER_REPORTS="$work/$label" $PNR_RUN flow/power_baseline.tcl > "$work/$label.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$pattern" "$work/$label.log" && [ ! -f "$work/$label/power_baseline.rpt" ]; then
        echo "PASS $label: the script stopped with '$pattern'"
        grep -m 1 "$pattern" "$work/$label.log" | cut -c 1-200 | sed 's/^/    /'
        passed=$((passed + 1))
    else
        echo "FAIL $label: exit $status"
        tail -n 20 "$work/$label.log"
        failed=$((failed + 1))
    fi
}

# BAD ACTIVITY FILES
# Every gate without its GCLK line, one gate without its CLK line, and the
# u_threads pins dropped but for the gates and SRAMs, which leaves less than
# 95% of the pins annotated
grep -v '\.GCLK)"' "$activity" > "$work/no_gclk.tcl"
grep -v -F 'u_threads.gen_thread\[7\].u_entry_gate.u_icg.CLK)"' "$activity" > "$work/no_clk.tcl"
grep -v -E '^set "::so::activity\(u_threads\.' "$activity" > "$work/sparse.tcl"
grep -E '^set "::so::activity\(u_threads\..*(u_icg|clockgate\\\$_[0-9]+)\.' "$activity" >> "$work/sparse.tcl"
# Every gate of the design, RTL and inferred, has one GCLK line
gates=$(grep -c '\.GCLK)"' "$activity")

expect_failure no_gclk "no activity for $gates clock gate or SRAM pins" "$work/no_gclk.tcl"
expect_failure no_clk "no activity for 1 clock gate or SRAM pins.*gen_thread\[7\].u_entry_gate.u_icg.CLK" "$work/no_clk.tcl"
expect_failure sparse "% of the pins take activity from" "$work/sparse.tcl"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
