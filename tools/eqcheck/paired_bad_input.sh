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
differs=$(grep -h "diagnosis: points that differ" "$bad/work/release.log" 2>/dev/null | sed -n 's/.*(\([0-9]*\)):.*/\1/p' | tail -n 1)
in_place=$(grep -c "drop_here | (request_wanted" rtl/thread_table.v)

# The proof must not pass, and the checker must find points that differ
# (128 with this patch, as many as the bits of the 32 threads' outstanding
# counts). It ends NOT-EQUIVALENT, or INCONCLUSIVE
# (exit 2) where it finds no trace with the new gates' latches unpaired.
if [ $status -ne 0 ] && [[ "$link" == *"Verdict: EQUIVALENT"* ]] && [ "${differs:-0}" -gt 0 ] && [ "$in_place" -eq 1 ] &&
   { [[ "$verdict" == *NOT-EQUIVALENT* ]] || [[ "$verdict" == *INCONCLUSIVE* ]]; }; then
    echo "PASS equiv_paired_bad_input: exit $status, '${verdict#*Verdict: }' with $patch, $differs points that differ (${seconds} s)" | cut -c1-300
    exit 0
fi
echo "FAIL equiv_paired_bad_input: exit $status, verdict '${verdict#*Verdict: }' with $patch (${seconds} s, rtl/ intact: $in_place)"
grep -h "diagnosis: points that differ\|no trace" "$bad/work/release.log" 2>/dev/null | cut -c1-400
exit 1
