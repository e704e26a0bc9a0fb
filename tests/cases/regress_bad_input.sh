#!/usr/bin/env bash
# The regression must fail with a fault patch of the configuration applied.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/regress_bad
patch=tests/faults/credit_pool_halved.patch

python3 tools/regress.py --work $work --jobs 2 --verilator-seeds none --simulator-seeds 0-1 \
    --runs credits,workload --patch $patch > $work.log 2>&1
status=$?
failing=$(awk -F'\t' 'NR > 2 && $1 == "credits" && $4 != "PASS"' $work/regression.tsv 2>/dev/null | wc -l)
if [ $status -ne 0 ] && [ "$failing" -eq 2 ] && grep -q "regress: FAIL" $work.log; then
    echo "PASS regress_bad_input: exit $status, $failing failing credits rows with $patch"
    exit 0
fi
echo "FAIL regress_bad_input: exit $status, $failing failing credits rows with $patch"
cat $work.log
exit 1
