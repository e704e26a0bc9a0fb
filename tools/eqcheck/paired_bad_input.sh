#!/bin/bash
set -u
work=$1
reference=$2
shift 2
patch=tests/faults/count_gate_drop_missed.patch
bad=$work/bad

# The patch goes to a copy of rtl/, never to rtl/ itself.
rm -rf "$bad" "$bad.log"
mkdir -p "$bad"
cp -r rtl "$bad/"
(cd "$bad" && patch -p1 -s < "$OLDPWD/$patch") || { echo "FAIL equiv_paired_bad_input: $patch does not apply"; exit 1; }

start=$(date +%s)
bash tools/eqcheck/paired.sh "$bad/work" "$reference" "$bad" "$@" > "$bad.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

link=$(grep -h "Verdict" "$bad/work/link.log" 2>/dev/null | tail -n 1)
verdict=$(grep -h "Verdict" "$bad/work/release.log" 2>/dev/null | tail -n 1)
in_place=$(grep -c "drop_here | (request_wanted" rtl/thread_table.v)
if [ $status -ne 0 ] && [[ "$link" == *"Verdict: EQUIVALENT"* ]] && [[ "$verdict" == *NOT-EQUIVALENT* ]] && [ "$in_place" -eq 1 ]; then
    echo "PASS equiv_paired_bad_input: exit $status, NOT-EQUIVALENT with $patch (${seconds} s)"
    exit 0
fi
echo "FAIL equiv_paired_bad_input: exit $status, verdict '${verdict#*Verdict: }' with $patch (${seconds} s, rtl/ intact: $in_place)"
grep -h "diagnosis: points that differ\|no trace" "$bad/work/release.log" 2>/dev/null | cut -c1-400
exit 1
