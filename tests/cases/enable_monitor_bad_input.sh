#!/usr/bin/env bash
# The enable monitor must fail when complete_here is left out of the thread
# entries' enables, and on monitor logs with a broken line, no table, no
# counted cycles or a missing count. The good log of the same build must
# pass first, so that each failure is the bad input's own.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/enable_monitor/bad_input
build=${ENABLE_MONITOR_BUILD:-build/enable_monitor/bench}
script=scripts/enable_monitor.py

rm -rf $work
mkdir -p $work
failed=0

pass() { echo "PASS enable_monitor_bad_input: $*"; }
fail() { echo "FAIL enable_monitor_bad_input: $*"; failed=1; }

# GOOD RUN
python3 $script --out $work/good --build "$build" --grades 900m > $work/good.log 2>&1
status=$?
good=$work/good/workload_900m.log
if [ $status -eq 0 ] && grep -q "^enable_monitor: PASS" $work/good.log; then
    pass "the workload passes as it is"
else
    fail "the workload without a bad input failed (exit $status)"
    cat $work/good.log
    exit 1
fi

# TERM LEFT OUT
python3 $script --out $work/drop --build "$build" --grades 900m --drop complete_here > $work/drop.log 2>&1
status=$?
early=$(grep -c '^FAIL u_threads\.gen_thread\[[0-9]*\]: changed .* with a new value and enable_early low' $work/drop.log)
grant=$(grep -c '^FAIL u_threads\.gen_thread\[[0-9]*\]: changed .* with a new value and enable_grant low' $work/drop.log)
if [ $status -ne 0 ] && [ "$early" -gt 0 ] && [ "$grant" -gt 0 ] && grep -q "^enable_monitor: FAIL" $work/drop.log; then
    pass "complete_here left out: exit $status, $early threads fail on enable_early and $grant on enable_grant"
    grep -m 2 '^FAIL u_threads' $work/drop.log | sed 's/^/    /'
else
    fail "complete_here left out: exit $status, $early threads fail on enable_early and $grant on enable_grant"
fi

# BROKEN LOGS
# case name, sed program on the good log, message expected
broken() {
    local name=$1 program=$2 expected=$3
    sed -e "$program" $good > $work/$name.log
    python3 $script --out $work/$name --parse $work/$name.log > $work/$name.out 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "^FAIL parsed: .*$expected" $work/$name.out; then
        pass "$name: exit $status, $(grep -m 1 '^FAIL' $work/$name.out | cut -c1-110)"
    else
        fail "$name: exit $status, expected a FAIL line with '$expected'"
        head -n 5 $work/$name.out
    fi
}

python3 $script --out $work/parse_good --parse $good > $work/parse_good.out 2>&1
status=$?
if [ $status -eq 0 ] && ! grep -q '^FAIL' $work/parse_good.out; then
    pass "the good log parses and passes"
else
    fail "the good log does not parse (exit $status)"
    head -n 5 $work/parse_good.out
fi

broken unparsed '/^ENABLE_MONITOR COUNT core_clk u_threads.gen_thread\[5\] changed /s/ \([0-9]*\)$/ \1x/' \
    "not understood: ENABLE_MONITOR COUNT"
broken no_table '/^ENABLE_MONITOR/d' "no table of core_clk"
broken zero_cycles 's/^ENABLE_MONITOR TABLE core_clk cycles [0-9]*/ENABLE_MONITOR TABLE core_clk cycles 0/' \
    "no core_clk cycles counted"
broken missing_count '/^ENABLE_MONITOR COUNT core_clk u_fill.u_line_channel.pin_data changed /d' \
    "1 measures missing"

if [ $failed -ne 0 ]; then
    echo "FAIL enable_monitor_bad_input"
    exit 1
fi
echo "PASS enable_monitor_bad_input: every bad input failed the monitor"
