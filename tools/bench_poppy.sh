#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${BENCH_WORK:-build/bench_poppy}
seed=${SEED:-1}
mkdir -p "$work"

# FILE LIST, RUNS AND CLOCK FROM design.json
python3 - "$work" <<'EOF'
import json, sys
work = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
files = design["files"] + bench["files"]
models = [f for f in bench["files"] if f.startswith("model/")]
others = [f for f in bench["files"] if not f.startswith("model/")]
ordered = models + design["files"] + others
with open(f"{work}/files.f", "w") as out:
    out.write("\n".join(ordered) + "\n")
with open(f"{work}/runs.txt", "w") as out:
    out.write("\n".join(bench["plusargs"]) + "\n")
with open(f"{work}/period.txt", "w") as out:
    out.write(str(design["clocks"][0]["period_ns"]) + "\n")
EOF
period=$(cat "$work/period.txt")

# RUNS
failed=0
while IFS= read -r plusargs; do
    [ -z "$plusargs" ] && continue
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',=')
    log="$work/${name//[^A-Za-z0-9_=,.-]/_}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    poppy sim -f "$work/files.f" --top decode_cluster_tb --seed "$seed" --timescale 1ns/1ps \
        --threads 4 --cache "$work/cache" $plusargs +period_ns="$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
    if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
        failed=1
        printf '%-28s FAIL (exit %d, %s) %6.2f s\n' "$plusargs" "$status" "${verdict:-no verdict}" "$seconds"
        grep -m 3 -E 'MISMATCH|rror' "$log" | sed 's/^/    /'
    else
        printf '%-28s PASS %6.2f s\n' "$plusargs" "$seconds"
    fi
done < "$work/runs.txt"

if [ "$failed" -ne 0 ]; then
    echo "bench under Poppy: FAIL"
    exit 1
fi
echo "bench under Poppy: PASS"
