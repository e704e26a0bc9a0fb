#!/usr/bin/env bash
set -u
results=${1:-${RESULTS_DIR:-build/flow}}
spares_used=${2:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# LAYOUT UNDER TEST
# An ECO's folder holds only its final DEF. Its floorplan is that of the
# release it starts from, whose report FLOORPLAN_REPORT names, else the one
# in build/flow.
layout=$results/3_place.def
[ -f "$layout" ] || layout=$results/6_final.def
floorplan=${FLOORPLAN_REPORT:-$results/reports/floorplan.rpt}
[ -f "$floorplan" ] || [ -n "${FLOORPLAN_REPORT:-}" ] || floorplan=$root/build/flow/reports/floorplan.rpt
if [ ! -f "$layout" ] || [ ! -f "$floorplan" ]; then
    echo "FAIL setup: no placed layout or floorplan report for $results"
    exit 1
fi
if [ -n "$spares_used" ] && [ ! -f "$spares_used" ]; then
    echo "FAIL setup: list of spares used $spares_used not found"
    exit 1
fi
check="python3 $root/scripts/check_floorplan.py${spares_used:+ --spares-used $spares_used}"
echo "layout $layout, floorplan report $floorplan, spares used ${spares_used:-none}"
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

expect_pass() {
    local label=$1
    shift
    local patterns=()
    while [ "$1" != "--" ]; do
        patterns+=("$1")
        shift
    done
    shift
    "$@" > "$work/$label.log" 2>&1
    local pattern
    for pattern in "${patterns[@]}"; do
        if ! grep -q "$pattern" "$work/$label.log"; then
            echo "FAIL $label: no '$pattern'"
            cat "$work/$label.log"
            failed=$((failed + 1))
            return
        fi
    done
    echo "PASS $label: check gave ${patterns[*]}"
    passed=$((passed + 1))
}

# BROKEN LAYOUT
# Bank 0 turned to R0, so its pins face the west strip, and one tap moved
# into the monitor keep-out.
mkdir -p "$work/bad/reports"
cp "$floorplan" "$work/bad/reports/"
read -r die_x die_y < <(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' "$layout")
sed -e '/gen_bank\\\[0\\\]\.u_bank\.u_ram\.u_sram /s/) FN ;/) N ;/' \
    -e "0,/TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( [0-9]* [0-9]* )/s//TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( $((die_x - 10000)) $((die_y - 10000)) )/" \
    "$layout" > "$work/bad/3_place.def"
expect_failure macro_orientation "FAIL macros" $check --def "$work/bad/3_place.def" --reports "$work/bad/reports"
expect_failure keepout_cell "FAIL keepout cells" $check --def "$work/bad/3_place.def" --reports "$work/bad/reports"

# PIN ON THE WRONG EDGE
# The first fill pin moves to the middle of the south edge, where no fill
# pin belongs in either layout.
mkdir -p "$work/pin/reports"
cp "$floorplan" "$work/pin/reports/"
python3 - "$layout" "$work/pin/3_place.def" > "$work/pin.log" 2>&1 <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
die_x = int(re.search(r"^DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text, re.M).group(1))
start = text.index("\nPINS ")
end = text.index("\nEND PINS", start)
pin = re.search(r"^\s*- (fill_\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", text[start:end], re.M | re.S)
if not pin:
    sys.exit("no placed fill pin")
moved = re.sub(r"\( -?\d+ -?\d+ \) \S+ ;$", f"( {die_x // 2} 0 ) N ;", pin.group(0))
text = text[:start] + text[start:end].replace(pin.group(0), moved, 1) + text[end:]
open(sys.argv[2], "w").write(text)
print(f"moved {pin.group(1)} from ({pin.group(2)}, {pin.group(3)}) to ({die_x // 2}, 0)")
PYTHON
if [ ! -s "$work/pin/3_place.def" ]; then
    echo "FAIL pin_edge: $(cat "$work/pin.log")"
    failed=$((failed + 1))
else
    cat "$work/pin.log"
    expect_failure pin_edge "FAIL pin sides: 1 on the wrong side" $check --def "$work/pin/3_place.def" --reports "$work/pin/reports"
fi

# FLOP OFF ITS CHAIN
# One functional flop is bypassed, its chain neighbours joined around it,
# while the spare flops stay in the layout. The check must count exactly one
# flop on no chain, and no spare among them.
mkdir -p "$work/bypass/reports"
cp "$floorplan" "$work/bypass/reports/"
python3 - "$layout" "$work/bypass/3_place.def" > "$work/bypass.log" 2>&1 <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = re.findall(r"^\s*- \S+.*?;\s*$", text[start:end], re.M | re.S)
flops = set(re.findall(r"^\s*- (\S+) SDF\S+ ", text, re.M))
spares = {name for name in flops if name.startswith("spare_")}
members = {net: re.findall(r"\( (\S+) (\S+) \)", net) for net in nets}
net_of = {member: net for net, found in members.items() for member in found}
for net, found in members.items():
    drivers = [name for name, pin in found if pin == "QN" and name in flops]
    loads = [name for name, pin in found if pin == "SI" and name in flops]
    if len(drivers) != 1 or len(loads) != 1 or loads[0] in spares:
        continue
    flop = loads[0]
    after = net_of.get((flop, "QN"))
    following = [name for name, pin in members.get(after, []) if pin == "SI" and name in flops]
    if after == net or len(following) != 1:
        continue
    joined = net.replace(f"( {flop} SI )", f"( {following[0]} SI )")
    kept = after.replace(f"( {following[0]} SI )", "")
    text = text.replace(net, joined).replace(after, kept)
    print(f"bypassed {flop} ({len(spares)} spare flops in the layout)")
    break
else:
    sys.exit("no flop to bypass")
open(sys.argv[2], "w").write(text)
PYTHON
if [ ! -s "$work/bypass/3_place.def" ]; then
    echo "FAIL flop_off_chain: $(cat "$work/bypass.log")"
    failed=$((failed + 1))
elif ! grep -q '^ *- spare_[0-9_]*flop SDF' "$work/bypass/3_place.def"; then
    echo "FAIL flop_off_chain: no spare flop in the layout"
    failed=$((failed + 1))
else
    cat "$work/bypass.log"
    expect_failure flop_off_chain "FAIL scan chains: 1 scan flops on no chain" \
        $check --def "$work/bypass/3_place.def" --reports "$work/bypass/reports"
fi

# BROKEN SPARES
# An island loses its buffer, a spare inverter moves into the channel and a
# spare NAND2 input comes off its tie.
mkdir -p "$work/spares/reports"
cp "$floorplan" "$work/spares/reports/"
read -r channel_x < <(python3 -c 'import re, sys
columns = sorted({int(x) for x in re.findall(r"fakeram7_128x64 \+ \S+ \( (\d+) \d+ \)", open(sys.argv[1]).read())})
print((columns[0] + 16720 + columns[-1]) // 2)' "$layout")
sed -e '/^ *- spare_0_0_buf /d' \
    -e "/^ *- spare_0_1_inv_0 /s/( [0-9]* \([0-9]*\) )/( $channel_x \1 )/" \
    -e 's/ ( spare_1_0_nand_0 A )//' \
    "$layout" > "$work/spares/3_place.def"
expect_failure spare_island "FAIL spare islands: spare_0_0_ lacks BUF" $check --def "$work/spares/3_place.def" --reports "$work/spares/reports"
expect_failure spare_place "FAIL spare places: 1 spare cells" $check --def "$work/spares/3_place.def" --reports "$work/spares/reports"
expect_failure spare_tie "FAIL spare ties: spare_1_0_nand_0/A is not tied" $check --def "$work/spares/3_place.def" --reports "$work/spares/reports"

# SPARE FLOP TAKEN
# A spare flop joins a chain between the two nearest flops that share a
# clock net, with its clock and scan enable from the first of them. Left off
# the list of spares used, it must fail the scan check. Listed, it counts as
# a functional flop. A listed spare that stays unused must fail too.
mkdir -p "$work/taken/reports"
cp "$floorplan" "$work/taken/reports/"
grep -v '^#' "${spares_used:-/dev/null}" > "$work/listed.tsv"
python3 - "$layout" "$work/listed.tsv" "$work/taken/3_place.def" "$work/names" > "$work/taken.log" 2>&1 <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
listed = {line.split("\t")[0] for line in open(sys.argv[2]) if line.strip()}
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
components = {name: (master, int(x), int(y)) for name, master, x, y in
              re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M)}
flops = {name for name, (master, _, _) in components.items() if master.startswith("SDF")}
spares = sorted(name for name in flops if name.startswith("spare_") and name not in listed)
idle = sorted(name for name in components if re.match(r"spare_\d+_\d+_nand_1$", name) and name not in listed)
if not spares or not idle:
    sys.exit("no unlisted spare flop or NAND2")
spare = spares[len(spares) // 2]
nets = {net: re.findall(r"\( (\S+) (\S+) \)", body)
        for net, body in re.findall(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", text[start:end], re.M)}
net_of = {member: net for net, members in nets.items() for member in members}

def distance(name):
    return abs(components[name][1] - components[spare][1]) + abs(components[name][2] - components[spare][2])

pairs = []
for members in nets.values():
    drivers = [name for name, pin in members if pin == "QN" and name in flops and not name.startswith("spare_")]
    loads = [name for name, pin in members if pin == "SI" and name in flops and not name.startswith("spare_")]
    if len(drivers) == 1 and len(loads) == 1 and net_of.get((drivers[0], "CLK")) == net_of.get((loads[0], "CLK")):
        pairs.append((distance(drivers[0]), drivers[0], loads[0]))
if not pairs:
    sys.exit("no two flops in a row on a chain with one clock net")
_, before, after = min(pairs)

def add_pin(text, net, inst, pin):
    header = re.search(rf"^\s*- {re.escape(net)}\s", text, re.M)
    return text[:header.end()] + f"( {inst} {pin} ) " + text[header.end():]

for pin in ("CLK", "SE", "SI"):
    text = text.replace(f"( {spare} {pin} )", "", 1)
text = add_pin(text, net_of[(before, "CLK")], spare, "CLK")
text = add_pin(text, net_of[(before, "SE")], spare, "SE")
text = text.replace(f"( {after} SI )", f"( {spare} SI )", 1)
text = text.replace("\nEND NETS", f"\n    - spare_scan_test ( {spare} QN ) ( {after} SI ) + USE SIGNAL ;\nEND NETS", 1)
open(sys.argv[3], "w").write(text)
open(sys.argv[4], "w").write(f"{spare} {idle[0]}\n")
print(f"{spare} spliced between {before} and {after}, clock {net_of[(before, 'CLK')]}")
PYTHON
if [ ! -s "$work/names" ]; then
    echo "FAIL spare_flop_unlisted: $(cat "$work/taken.log")"
    failed=$((failed + 1))
else
    cat "$work/taken.log"
    read -r spare idle < "$work/names"
    spare_flops=$(grep -c '^ *- spare_[0-9_]*flop SDF' "$layout")
    checked="python3 $root/scripts/check_floorplan.py --def $work/taken/3_place.def --reports $work/taken/reports"
    expect_failure spare_flop_unlisted "FAIL scan chains: 1 spare flops on a chain but not listed as used (first $spare" \
        $checked --spares-used "$work/listed.tsv"
    { cat "$work/listed.tsv"; printf '%s\tscan test\n' "$spare"; } > "$work/taken.tsv"
    expect_pass spare_flop_listed "PASS scan flops: .* $((spare_flops - 1)) spare flops left out" "PASS scan chains: .*, $spare on chain" \
        "PASS spares used" "PASS spare ties" -- $checked --spares-used "$work/taken.tsv"
    { cat "$work/listed.tsv"; printf '%s\tnothing\n' "$idle"; } > "$work/idle.tsv"
    expect_failure spare_listed_unused "FAIL spares used: $idle is listed but unused" \
        python3 "$root/scripts/check_floorplan.py" --def "$layout" --reports "$work/taken/reports" --spares-used "$work/idle.tsv"
fi

# MISSING REPORT
mkdir -p "$work/empty"
expect_failure missing_report "FAIL inputs" $check --def "$layout" --reports "$work/empty"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
