#!/usr/bin/env bash
# Runs with PNR_RUN (the layout tool's command line) and the flow's
# environment, as make check-flow sets them.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=${RESULTS_DIR:-build/flow}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$root"

if [ -z "${PNR_RUN:-}" ] || [ ! -f "$results/3_place.odb" ]; then
    echo "FAIL setup: needs PNR_RUN and a placed database in $results"
    exit 1
fi
mkdir -p "$work/flow"
ln -s "$(cd "$results" && pwd)/3_place.odb" "$work/flow/3_place.odb"
passed=0
failed=0

verdict() {
    local label=$1 pattern=$2 status=$3
    if [ $status -ne 0 ] && grep -q "$pattern" "$work/$label.log"; then
        echo "PASS $label: the flow stopped with '$pattern'"
        grep -m 3 -A 2 "$pattern" "$work/$label.log" | sed 's/^/    /'
        passed=$((passed + 1))
    else
        echo "FAIL $label: exit $status"
        tail -n 20 "$work/$label.log"
        failed=$((failed + 1))
    fi
}

expect_failure() {
    local label=$1 pattern=$2 sdc=$3 flow_case=$4
    RESULTS_DIR="$work/flow" SDC_FUNC="$sdc" FLOW_CASE="$flow_case" \
        $PNR_RUN tests/cases/flow_checks.tcl > "$work/$label.log" 2>&1
    verdict "$label" "$pattern" $?
}

# A port arc table is loaded at FF on the placed database, with propagated
# clocks as the hold repair of the inputs loads it. With ideal clocks an
# input's path against its clock ties with the path against the clock's copy.
port_arcs=${PORT_ARCS:-constraints/port_arcs_release_1_1_edges.tsv}
cat > "$work/port_arcs.tcl" <<'EOF'
set corners {ff}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage 3_place
load_port_arcs {output_min_delay input_hold}
puts "port arcs loaded"
EOF

run_port_arcs() {
    local label=$1 table=$2
    RESULTS_DIR="$work/flow" SDC_FUNC=constraints/func.sdc PORT_ARCS="$table" \
        $PNR_RUN "$work/port_arcs.tcl" > "$work/$label.log" 2>&1
}

expect_table_failure() {
    local label=$1 pattern=$2 table=$3
    run_port_arcs "$label" "$table"
    verdict "$label" "$pattern" $?
}

# GOOD INPUT
RESULTS_DIR="$work/flow" SDC_FUNC=constraints/func.sdc FLOW_CASE=sdc \
    $PNR_RUN tests/cases/flow_checks.tcl > "$work/good.log" 2>&1
if grep -q "passed every check" "$work/good.log"; then
    echo "PASS good: the committed constraints and placed database pass"
    passed=$((passed + 1))
else
    echo "FAIL good: the committed inputs do not pass"
    tail -n 20 "$work/good.log"
    failed=$((failed + 1))
fi

run_port_arcs port_arcs_good "$port_arcs"
if grep -q "^port arcs loaded" "$work/port_arcs_good.log"; then
    echo "PASS port_arcs_good: $port_arcs loads"
    grep -m 1 "port arcs of the reference views" "$work/port_arcs_good.log" | sed 's/^/    /'
    passed=$((passed + 1))
else
    echo "FAIL port_arcs_good: $port_arcs does not load"
    tail -n 20 "$work/port_arcs_good.log"
    failed=$((failed + 1))
fi

# BAD INPUTS
expect_failure missing_port "port .fill_spare_valid. not found" tests/cases/func_missing_port.sdc sdc
expect_failure open_output "check_setup is not clean" tests/cases/func_open_output.sdc sdc
expect_failure macro_overlap "illegal macros" constraints/func.sdc macro
expect_failure port_buffer "ports meet more than a buffer" constraints/func.sdc port_buffer
expect_failure stray_supply "unconnected supply pins" constraints/func.sdc supply
expect_failure tied_clock "check_setup is not clean" constraints/func.sdc clock_tied

# Port arc tables: a row for a port that the block lacks, no input rows at
# FF, redirect_valid without its falling figure at 0 ps data and a 310 ps
# clock, and a table of one figure a pin
{ cat "$port_arcs"; printf 'redirect_spare\tinput_hold_rise_ff\tcore_clk\t80.00\tdriver\tdriver\n'; } > "$work/no_port.tsv"
grep -v -P '\tinput_hold_(rise|fall)_ff\t' "$port_arcs" > "$work/no_corner.tsv"
grep -v -P '^redirect_valid\tinput_hold_fall_ff\t.*\t0\t310$' "$port_arcs" > "$work/no_edge.tsv"
sed -E 's/\tinput_hold_(rise|fall)_(ss|ff)\t/\tinput_hold_\2\t/' "$port_arcs" > "$work/one_figure.tsv"
expect_table_failure port_arcs_no_port "port arcs: no port redirect_spare" "$work/no_port.tsv"
expect_table_failure port_arcs_no_corner "port arcs: no input_hold figures for ff" "$work/no_corner.tsv"
expect_table_failure port_arcs_no_edge "port arcs: redirect_valid has no fall figure at transitions 0 310" "$work/no_edge.tsv"
expect_table_failure port_arcs_one_figure "port arcs: unknown kind input_hold_" "$work/one_figure.tsv"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
