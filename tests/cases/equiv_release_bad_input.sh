#!/usr/bin/env bash
# The proof against the last release's RTL must fail on the fault patch that
# drops the drop term from the request count gates' enable. The patch goes
# to a copy of the project in the build folder, never to rtl/.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/equiv_release_bad
patch=tests/faults/count_gate_drop_missed.patch
reference=build/eq_release/reference

if [ ! -d $reference/rtl ]; then
    echo "FAIL equiv_release_bad_input: no reference sources in $reference, run make equiv-release"
    exit 1
fi
rm -rf $work
mkdir -p $work/build/eq_release
cp -r Makefile design.json design_1g.json rtl constraints tools $work/
cp -r $reference $work/build/eq_release/
(cd $work && patch -p1 -s < "$root/$patch") || { echo "FAIL equiv_release_bad_input: $patch does not apply"; exit 1; }
(cd $work && make --no-print-directory equiv-release) > $work.log 2>&1
status=$?

verdict=$(grep -h "Verdict" $work/build/logs/equiv_release.log 2>/dev/null | tail -n 1)
in_place=$(grep -c "drop_here | (request_wanted" rtl/thread_table.v)
if [ $status -ne 0 ] && [[ "$verdict" == *NOT-EQUIVALENT* ]] && [ "$in_place" -eq 1 ]; then
    echo "PASS equiv_release_bad_input: exit $status, NOT-EQUIVALENT with $patch"
    exit 0
fi
echo "FAIL equiv_release_bad_input: exit $status, verdict '${verdict:-none}' with $patch (rtl/ intact: $in_place)"
tail -n 20 $work.log
exit 1
