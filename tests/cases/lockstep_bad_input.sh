#!/usr/bin/env bash
# The lockstep run must fail, with the checker's MISMATCH naming issue_valid,
# when a scratch patch delays issue_valid by one core_clk cycle. The patch
# goes to tools/regress.py's copy of the current RTL, never to rtl/; the
# reference copy keeps the RTL of LOCKSTEP_REFERENCE with the changes of
# LOCKSTEP_REFERENCE_DIFF.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/lockstep_bad
patch=tests/cases/lockstep_one_cycle.patch
reference=${LOCKSTEP_REFERENCE:-58cf428}
reference_diff=${LOCKSTEP_REFERENCE_DIFF:?needs LOCKSTEP_REFERENCE_DIFF}
jobs=${LOCKSTEP_JOBS:-2}

rm -rf $work
mkdir -p $work
python3 scripts/lockstep.py --reference "$reference" --reference-diff "$reference_diff" --out $work/src > $work.log 2>&1 || {
    echo "FAIL lockstep_bad_input: the lockstep tree was not written"; cat $work.log; exit 1; }
python3 tools/regress.py --design $work/src/design.json --work $work --jobs "$jobs" \
    --verilator-seeds 0 --simulator-seeds 0 --runs workload,registers --patch $patch >> $work.log 2>&1
status=$?

rows=$(awk -F'\t' 'NR > 2' $work/regression.tsv 2>/dev/null | wc -l)
failing=$(awk -F'\t' 'NR > 2 && $4 == "FAIL" && $6 ~ /^LOCKSTEP MISMATCH issue_valid /' $work/regression.tsv 2>/dev/null | wc -l)
patched=$(grep -c lane_valid_late $work/source/rtl/issue_merge.v 2>/dev/null)
reference_patched=$(grep -rl lane_valid_late $work/source/ref 2>/dev/null | wc -l)
in_place=$(grep -c lane_valid_late rtl/issue_merge.v)
if [ $status -ne 0 ] && [ "$rows" -eq 4 ] && [ "$failing" -eq "$rows" ] && grep -q "regress: FAIL" $work.log \
    && [ "${patched:-0}" -gt 0 ] && [ "$reference_patched" -eq 0 ] && [ "$in_place" -eq 0 ]; then
    echo "PASS lockstep_bad_input: exit $status, $failing of $rows runs fail on LOCKSTEP MISMATCH issue_valid with $patch"
    grep -h -m 1 "LOCKSTEP MISMATCH" $work/logs/*/*.log | sed 's/^/    /'
    exit 0
fi
echo "FAIL lockstep_bad_input: exit $status, $failing of $rows runs fail on LOCKSTEP MISMATCH issue_valid with $patch" \
    "(patched copy ${patched:-0}, reference copies patched $reference_patched, rtl/issue_merge.v patched in place $in_place)"
cat $work.log
exit 1
