#!/usr/bin/env python3
"""Seeded regression of the bench in Verilator and in Poppy.

The table names Poppy "simulator", as the project's files outside tools/ do.

Every run of the bench of design.json, or of the design file that --design
names, is repeated over a list of seeds in each simulator. A seed sets the
bench's own generator (+seed=N), so one seed gives the same stimulus in both
simulators, and also each simulator's own seed.
A run passes when it exits 0 and prints BENCH PASS with no BENCH FAIL or
error; a time-out, a crash or a missing verdict is a failure.
"""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAILURE = re.compile(r"MISMATCH|BENCH FAIL|%Error|%Fatal|Error|error|Assertion|assertion|Segmentation|Aborted")
# The bench's main process becomes one C++ function of about 18 MB, which
# takes the compiler some ten minutes to optimize. Unoptimized, the bench
# builds in under three minutes and runs about ten times slower, which the
# short runs can afford.
VERILATOR_OPTIONS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
    "--output-split", "20000", "--output-split-cfuncs", "1000",
    "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
    "--top-module", "decode_cluster_tb", "-o", "bench",
]


def seed_list(text):
    seeds = []
    if text in ("", "none"):
        return seeds
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    return seeds


def source_tree(work, design_file, patch):
    """The bench and RTL of a design file, or with a fault patch applied, in a copy.

    Files are copied under their names relative to the design file's folder,
    so that a patch made against the project's root applies to an ECO's copy
    of the sources as well.
    """
    source = work / "source"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    design_file = (ROOT / design_file).resolve()
    design = json.loads(design_file.read_text())
    shutil.copy2(design_file, source / "design.json")

    def local(name):
        path = (ROOT / name).resolve()
        try:
            return path.relative_to(design_file.parent).as_posix()
        except ValueError:
            return path.relative_to(ROOT).as_posix()

    files = [local(name) for name in design["files"]]
    bench_files = [local(name) for name in design["bench"]["files"]]
    for name, copied in zip(design["files"] + design["bench"]["files"], files + bench_files):
        (source / copied).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, source / copied)
    if patch:
        result = subprocess.run(["patch", "-p1", "--batch", "-i", str(Path(patch).resolve())],
                                cwd=source, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"regress: patch {patch} does not apply:\n{result.stdout}{result.stderr}")
    models = [f for f in bench_files if f.startswith("model/")]
    others = [f for f in bench_files if not f.startswith("model/")]
    ordered = models + files + others
    (source / "files.f").write_text("".join(f"{source / f}\n" for f in ordered))
    runs = [entry.lstrip("+").split("=", 1)[1] for entry in design["bench"]["plusargs"]]
    period = design["clocks"][0]["period_ns"]
    return source, ordered, runs, period


def build_verilator(work, source, ordered, jobs):
    """Build the bench once; a build with the same sources is kept."""
    digest = hashlib.sha256()
    for name in ordered:
        digest.update(name.encode())
        digest.update((source / name).read_bytes())
    digest.update(" ".join(VERILATOR_OPTIONS).encode())
    stamp = work / "verilator.sum"
    binary = work / "verilator" / "bench"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print(f"regress: Verilator bench unchanged, {binary}")
        return binary
    shutil.rmtree(work / "verilator", ignore_errors=True)
    stamp.unlink(missing_ok=True)
    log = work / "verilator_build.log"
    command = ["verilator"] + VERILATOR_OPTIONS + ["--Mdir", str(work / "verilator"), "-j", str(jobs)] + \
        [str(source / f) for f in ordered]
    start = time.monotonic()
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        sys.exit(f"regress: Verilator build failed, see {log}")
    stamp.write_text(digest.hexdigest())
    print(f"regress: Verilator bench built in {time.monotonic() - start:.0f} s")
    return binary


def command_for(simulator, run, seed, binary, source, work, period):
    plusargs = [f"+test={run}", f"+seed={seed}", f"+period_ns={period}"]
    if simulator == "verilator":
        return [str(binary), f"+verilator+seed+{seed + 1}"] + plusargs
    return ["poppy", "sim", "-f", str(source / "files.f"), "--top", "decode_cluster_tb", "--seed", str(seed + 1),
            "--timescale", "1ns/1ps", "--threads", "1", "--cache", str(work / "poppy_cache")] + plusargs


def run_one(job, binary, source, work, period, timeouts):
    simulator, run, seed = job
    log = work / "logs" / simulator / f"{run}.{seed}.log"
    command = command_for(simulator, run, seed, binary, source, work, period)
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=timeouts[simulator])
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    lines = text.splitlines()
    message = next((line.strip() for line in lines if FAILURE.search(line)), "")
    if status is None:
        outcome = "TIMEOUT"
        message = message or f"no verdict after {timeouts[simulator]} s"
    elif status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in text and not message:
        outcome = "PASS"
    else:
        outcome = "FAIL"
        if not message:
            message = f"exit {status}, no BENCH PASS" if "BENCH PASS" not in lines else f"exit {status}"
    return simulator, run, seed, outcome, seconds, message[:200].replace("\t", " ")


def main():
    parser = argparse.ArgumentParser(description="seeded regression of the bench")
    parser.add_argument("--work", default="build/regress")
    parser.add_argument("--table", default=None, help="table to write, default WORK/regression.tsv")
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--verilator-seeds", default="0-199")
    parser.add_argument("--simulator-seeds", default="0-49")
    parser.add_argument("--runs", default="all", help="runs by name, with commas, or all")
    parser.add_argument("--design", default="design.json",
                        help="design file whose RTL and bench are run, such as an ECO's build/eco/src/design.json")
    parser.add_argument("--patch", default=None, help="a fault patch to apply to a copy of the RTL")
    parser.add_argument("--timeout-verilator", type=float, default=120)
    parser.add_argument("--timeout-simulator", type=float, default=300)
    args = parser.parse_args()

    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    table = Path(args.table).resolve() if args.table else work / "regression.tsv"
    source, ordered, runs, period = source_tree(work, args.design, args.patch)
    if args.runs != "all":
        chosen = args.runs.split(",")
        unknown = [r for r in chosen if r not in runs]
        if unknown:
            sys.exit(f"regress: unknown runs {unknown}")
        runs = chosen
    timeouts = {"verilator": args.timeout_verilator, "simulator": args.timeout_simulator}
    jobs = [("verilator", run, seed) for seed in seed_list(args.verilator_seeds) for run in runs]
    jobs += [("simulator", run, seed) for seed in seed_list(args.simulator_seeds) for run in runs]
    if not jobs:
        sys.exit("regress: no seeds to run")

    # BUILDS
    binary = None
    if any(job[0] == "verilator" for job in jobs):
        binary = build_verilator(work, source, ordered, args.jobs)
    for simulator in ("verilator", "simulator"):
        shutil.rmtree(work / "logs" / simulator, ignore_errors=True)
        (work / "logs" / simulator).mkdir(parents=True)

    # RUNS
    # The first Poppy run fills its cache alone, so the parallel runs only read it.
    start = time.monotonic()
    results = []
    poppy_jobs = [job for job in jobs if job[0] == "simulator"]
    if poppy_jobs:
        results.append(run_one(poppy_jobs[0], binary, source, work, period, timeouts))
        jobs.remove(poppy_jobs[0])
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results += list(pool.map(lambda job: run_one(job, binary, source, work, period, timeouts), jobs))
    elapsed = time.monotonic() - start
    order = {name: index for index, name in enumerate(runs)}
    results.sort(key=lambda r: (r[0] != "verilator", order[r[1]], r[2]))

    # TABLE
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True).stdout.strip() or "unknown"
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                               capture_output=True, text=True).stdout.strip()
    except FileNotFoundError:
        commit, dirty = "unknown", ""
    with open(table, "w") as out:
        out.write(f"# written by tools/regress.py (make regress) on commit {commit}"
                  f"{' with uncommitted changes' if dirty else ''}"
                  f"{', design ' + args.design if args.design != 'design.json' else ''}"
                  f"{', fault patch ' + args.patch if args.patch else ''}, {args.jobs} jobs\n")
        out.write("run\ttool\tseed\tresult\tseconds\tfirst failure message\n")
        for simulator, run, seed, outcome, seconds, message in results:
            out.write(f"{run}\t{simulator}\t{seed}\t{outcome}\t{seconds:.2f}\t{message}\n")

    # SUMMARY
    failed = [r for r in results if r[3] != "PASS"]
    for simulator in ("verilator", "simulator"):
        mine = [r for r in results if r[0] == simulator]
        if mine:
            passed = sum(1 for r in mine if r[3] == "PASS")
            print(f"regress: {simulator}: {passed} of {len(mine)} runs passed")
    for simulator, run, seed, outcome, seconds, message in failed:
        print(f"  {outcome:7s} {simulator:9s} {run:11s} seed {seed:3d}  {message}")
    print(f"regress: {len(results)} runs in {elapsed:.0f} s at {args.jobs} jobs, table {table}")
    if failed:
        print(f"regress: FAIL, {len(failed)} runs failed")
        return 1
    print("regress: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
