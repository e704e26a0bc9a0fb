#!/usr/bin/env bash
set -u
if [ $# -lt 4 ]; then
    echo "enable_monitor_run.sh DESIGN_JSON BUILD_DIR LOG PERIOD_NS [PLUSARG...]"
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=$1
build=$2
log=$3
period=$4
shift 4
jobs=${ENABLE_MONITOR_JOBS:-4}
mkdir -p "$build" "$(dirname "$log")"

# BUILD
# The bench is built as tools/regress.py builds it, and kept while its
# sources are unchanged.
python3 - "$design" "$build" "$jobs" > "$build/build.out" 2>&1 <<'EOF'
import sys
from pathlib import Path
sys.dont_write_bytecode = True
sys.path.insert(0, "tools")
import regress
design, build, jobs = sys.argv[1], Path(sys.argv[2]).resolve(), int(sys.argv[3])
source, ordered, runs, period = regress.source_tree(build, design, None)
binary = regress.build_verilator(build, source, ordered, jobs)
(build / "binary.txt").write_text(f"{binary}\n")
EOF
status=$?
cat "$build/build.out"
if [ $status -ne 0 ] || [ ! -x "$(cat "$build/binary.txt" 2>/dev/null)" ]; then
    echo "enable_monitor_run: bench build failed, see $build/verilator_build.log"
    exit 1
fi
binary=$(cat "$build/binary.txt")

# RUN
# The power run's workload: the bench's own seed for the workload test,
# Verilator seed 1.
start=$(date +%s)
timeout 1800 "$binary" +verilator+seed+1 +test=workload +period_ns="$period" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    echo "enable_monitor_run: workload at $period ns FAIL (exit $status, ${verdict:-no verdict}) after $seconds s, log $log"
    exit 1
fi
echo "enable_monitor_run: workload at $period ns PASS in $seconds s, log $log"
