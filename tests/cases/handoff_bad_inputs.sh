#!/usr/bin/env bash
# Runs after make handoff, with PNR_RUN (the layout tool's command line) and
# the flow's environment, as make check-handoff-cases sets them.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cases=tests/cases
handoff=${HANDOFF_DIR:-build/handoff}
results=${RESULTS_DIR:-build/flow}
platform=${PLATFORM_DIR:-build/platform}
python=${PYTHON_EXE:-python3}
design=decode_cluster
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [ -z "${PNR_RUN:-}" ] || [ -z "${HANDOFF_SIGNOFF_CONFIG:-}" ] || [ -z "${HANDOFF_SIGNOFF_CONFIG_900MHZ:-}" ]; then
    echo "FAIL setup: needs PNR_RUN, HANDOFF_SIGNOFF_CONFIG and HANDOFF_SIGNOFF_CONFIG_900MHZ"
    exit 1
fi
for file in $design.lef $design.v ${design}_lvs.v $design.gds ${design}_func.sdc ${design}_func_900mhz.sdc \
    ${design}_ss.lib ${design}_ss.spef work/probes_ss.txt work/handoff_top.v reports/handoff_timing_func.rpt \
    reports/handoff_timing_func_900mhz.rpt; do
    if [ ! -f "$handoff/$file" ]; then
        echo "FAIL setup: $handoff/$file is missing, run make handoff first"
        exit 1
    fi
done
passed=0
failed=0

expect_failure() {
    local label=$1 pattern=$2
    shift 2
    "$@" > "$work/$label.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$pattern" "$work/$label.log"; then
        echo "PASS $label: check exited $status with '$pattern'"
        grep -m 2 -A 1 -e "FAIL" -e "$pattern" "$work/$label.log" | sed 's/^/    /'
        passed=$((passed + 1))
    else
        echo "FAIL $label: check exited $status"
        tail -n 20 "$work/$label.log"
        failed=$((failed + 1))
    fi
}

# A copy of the package, linked file by file, in which a case replaces one view
package() {
    local copy=$work/$1
    mkdir -p "$copy/work" "$copy/reports"
    for file in "$handoff"/* "$handoff"/work/*; do
        [ -f "$file" ] && ln -s "$(realpath "$file")" "$copy/${file#$handoff/}"
    done
    cp "$handoff"/reports/handoff_timing_*.rpt "$copy/reports/"
    echo "$copy"
}

handoff_step() {
    local copy=$1 step=$2 corner=$3 mode=$4
    HANDOFF_DIR=$copy HANDOFF_STEP=$step HANDOFF_CORNER=$corner HANDOFF_MODE=$mode \
        HANDOFF_SIGNOFF_REPORT=${signoff_report:-${HANDOFF_SIGNOFF_REPORT:-}} \
        HANDOFF_SIGNOFF_REPORT_900MHZ=${signoff_report:-${HANDOFF_SIGNOFF_REPORT_900MHZ:-}} \
        $PNR_RUN flow/handoff.tcl
}

# A sign-off report of the DEF that a configuration names, keyed by that
# path, with the reference's SS slacks of a mode and the setup slack moved
# by an offset in ps. A digest other than "real" replaces the DEF's.
fake_report() {
    local config=$1 mode=$2 offset=$3 digest=$4 out=$5
    python3 - "$config" "$handoff/reports/handoff_timing_$mode.rpt" "$mode" "$offset" "$digest" "$out" <<'END'
import hashlib, json, re, sys
config, timing, mode, offset, digest, out = sys.argv[1:]
def_key = re.search(r'^def\s*=\s*"([^"]+)"', open(config).read(), re.M).group(1)
if digest == "real":
    digest = hashlib.sha256(open(def_key, "rb").read()).hexdigest()
setup, hold = next(line.split()[3:6:2] for line in open(timing) if line.startswith(f"{mode} ss "))
name = "func" if mode == "func_900mhz" else mode
figures = {f"setup_slack_{name}_SS_ns": (float(setup) + float(offset)) / 1000, f"hold_slack_{name}_SS_ns": float(hold) / 1000}
json.dump({"figures": figures, "inputs": {def_key: digest}}, open(out, "w"))
END
}

# CONSTRAINTS
copy=$(package period)
rm "$copy/${design}_func.sdc"
sed 's/^\(create_clock -name core_clk -period \)[0-9.]* /\1900.000 /' \
    "$handoff/${design}_func.sdc" > "$copy/${design}_func.sdc"
expect_failure constraints_period "differ from the reference" handoff_step "$copy" constraints ss func

copy=$(package unconstrained)
rm "$copy/${design}_func.sdc"
grep -v '^set_output_delay .*\[get_ports {issue_valid\[0\]}\]$' "$handoff/${design}_func.sdc" > "$copy/${design}_func.sdc"
expect_failure constraints_unconstrained "check_setup is not clean" handoff_step "$copy" constraints ss func

copy=$(package sourced)
rm "$copy/${design}_func.sdc"
{ echo "source constraints/$design.sdc"; cat "$handoff/${design}_func.sdc"; } > "$copy/${design}_func.sdc"
expect_failure constraints_sourced "reads another file" handoff_step "$copy" constraints ss func

# Sign-off reports of this DEF with the setup slack 100 ps above the
# reference, at each grade
copy=$(package signoff)
fake_report "$HANDOFF_SIGNOFF_CONFIG" func 100 real "$copy/report.json"
signoff_report=$copy/report.json
expect_failure constraints_signoff "setup_wns hand-off .* signoff .* FAIL" handoff_step "$copy" constraints ss func
unset signoff_report

copy=$(package signoff_900mhz)
fake_report "$HANDOFF_SIGNOFF_CONFIG_900MHZ" func_900mhz 100 real "$copy/report.json"
signoff_report=$copy/report.json
expect_failure constraints_signoff_900mhz "setup_wns hand-off .* signoff .* FAIL" handoff_step "$copy" constraints ss func_900mhz
unset signoff_report

# A sign-off report of another DEF, and none at all
copy=$(package signoff_other)
fake_report "$HANDOFF_SIGNOFF_CONFIG" func 0 "$(printf '0%.0s' {1..64})" "$copy/report.json"
signoff_report=$copy/report.json
expect_failure constraints_signoff_other "signoff report .* is not of this .* FAIL" handoff_step "$copy" constraints ss func
unset signoff_report

copy=$(package signoff_absent)
signoff_report=$copy/absent.json
expect_failure constraints_signoff_absent "signoff report .* absent FAIL" handoff_step "$copy" constraints ss func
unset signoff_report

copy=$(package missing)
rm "$copy/${design}_ss.spef"
expect_failure constraints_missing "not found: write the views" handoff_step "$copy" constraints ss func

# LIBERTY
copy=$(package liberty)
rm "$copy/${design}_ss.lib"
python3 $cases/make_handoff_bad.py liberty "$handoff/${design}_ss.lib" "$copy/${design}_ss.lib"
expect_failure liberty_arc "probe paths differ" handoff_step "$copy" liberty ss ""

# MINIMUM PERIOD
# The SS view's core_clk minimum period 1 ps past the limit
sed '/related_pin : "core_clk";/{n;/timing_type : minimum_period;/{n;n;s/values("[^"]*")/values("1001.0")/}}' \
    "$handoff/${design}_ss.lib" > "$work/period_ss.lib"
expect_failure view_minimum_period "core_clk minimum period 1001.0 ps, limit 1000.0 ps" \
    python3 scripts/check_view_periods.py "$work/period_ss.lib" --limit core_clk=1000 --limit reg_clk=2000

# ABSTRACT
abstract() {
    "$python" scripts/check_abstract.py --lef "$1" --def "$results/6_final.def" --gds "$2" \
        --tech-lef "$platform/lef/asap7_tech_1x_m7.lef" --map "$platform/layers.map"
}
python3 $cases/make_handoff_bad.py lef "$handoff/$design.lef" "$work/lef"
expect_failure abstract_pin_layer "pin .*: LEF west M6 .*, DEF west M4" abstract "$work/lef/pin_layer.lef" "$handoff/$design.gds"
expect_failure abstract_pin_edge "pin .*: LEF north M5 .*, DEF south M5" abstract "$work/lef/pin_edge.lef" "$handoff/$design.gds"
expect_failure abstract_outline "outline: LEF" abstract "$work/lef/outline.lef" "$handoff/$design.gds"
expect_failure abstract_corner "M2 blocks the monitor corner" abstract "$work/lef/corner_blocked.lef" "$handoff/$design.gds"
expect_failure abstract_above_top "layer M8: above M7" abstract "$work/lef/above_top.lef" "$handoff/$design.gds"
"$python" $cases/make_handoff_bad.py gds "$handoff/$design.gds" "$work/label.gds"
expect_failure abstract_gds_label "GDS label on M5 outside the DEF shape on M4" abstract "$handoff/$design.lef" "$work/label.gds"
expect_failure abstract_missing "FAIL inputs" abstract "$cases/missing.lef" "$handoff/$design.gds"

# NETLISTS
netlists() {
    python3 scripts/check_netlists.py --def "$results/6_final.def" \
        --lef $(cat "$platform/cell_lef.list" "$platform/macro_lef.list") --timing "$1" --lvs "$2"
}
python3 $cases/make_handoff_bad.py timing "$handoff/$design.v" "$work/timing.v"
python3 $cases/make_handoff_bad.py lvs "$handoff/${design}_lvs.v" "$work/lvs.v"
expect_failure netlist_timing_filler "timing: 1 FILLER" netlists "$work/timing.v" "$handoff/${design}_lvs.v"
expect_failure netlist_lvs_tap "lvs: .* TAPCELL_.*, the DEF gives" netlists "$handoff/$design.v" "$work/lvs.v"
expect_failure netlist_missing "FAIL inputs" netlists "$cases/missing.v" "$handoff/${design}_lvs.v"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
