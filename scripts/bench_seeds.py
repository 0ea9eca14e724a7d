#!/usr/bin/env python3
"""Runs one test of the testbench over a range of seeds, from the simulation
builds that a sign-off run leaves (its bench folder for the RTL, its gatesim
folders for the netlists), repeating the command line of each start that the
run used with another +seed. Prints each build's failures and, for every seed
and start, whether the stimulus digest is the same on every build.

usage: bench_seeds.py --test random_resets --seeds 1 30 --jobs 8 --out DIR
                      [--no-digest] LABEL=FOLDER [LABEL=FOLDER..]

A run passes when it exits 0, prints BENCH PASS and no BENCH FAIL, %Error or
failed assertion. A missing command file, a run without a verdict or without
a digest counts as a failure, never as a pass."""
import argparse
import collections
import concurrent.futures
import glob
import os
import re
import subprocess
import sys


def starts_of(folder, test):
    """The command line of each start of the test's first seed in a folder."""
    pattern = os.path.join(folder, f"run.test={test},seed=1*.log.cmd")
    found = {}
    for cmd_file in sorted(glob.glob(pattern)):
        m = re.search(r"seed=1(\.(\w+))?\.log\.cmd$", cmd_file)
        start = m.group(2) or "rtl"
        found[start] = open(cmd_file).read().strip()
    return found


def run(cmd, seed, log, need_digest):
    line = re.sub(r"\+seed=1\b", f"+seed={seed}", cmd)
    if line == cmd and seed != 1:
        return "no +seed=1 in the command", None
    with open(log, "w") as out:
        status = subprocess.run(["bash", "-c", line], stdout=out, stderr=subprocess.STDOUT,
                                timeout=600).returncode
    text = open(log, errors="replace").read()
    digest = re.search(r"stimulus digest ([0-9a-f]{16})", text)
    digest = digest.group(1) if digest else None
    bad = [l for l in text.splitlines()
           if l.startswith("BENCH FAIL") or l.startswith("%Error") or "Assertion failed" in l]
    if bad:
        return bad[0][:200], digest
    if status != 0:
        return f"exit {status}", digest
    if "BENCH PASS" not in text:
        return "no verdict", digest
    if digest is None and need_digest:
        return "no digest", digest
    return "pass", digest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", required=True)
    parser.add_argument("--seeds", nargs=2, type=int, required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-digest", action="store_true",
                        help="for a bench that prints no digest: judge the verdicts alone")
    parser.add_argument("builds", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    jobs = []
    failed = 0
    for spec in args.builds:
        label, folder = spec.split("=", 1)
        starts = starts_of(folder, args.test)
        if not starts:
            print(f"error: {label}: no command file for test={args.test},seed=1 in {folder}")
            failed += 1
            continue
        for start, cmd in starts.items():
            for seed in range(args.seeds[0], args.seeds[1] + 1):
                jobs.append((label, start, seed, cmd))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {pool.submit(run, cmd, seed, os.path.join(args.out, f"{label}.{start}.seed{seed}.log"),
                               not args.no_digest):
                   (label, start, seed) for label, start, seed, cmd in jobs}
        for f in concurrent.futures.as_completed(futures):
            try:
                results[futures[f]] = f.result()
            except Exception as e:  # a crash of the harness is a failure too
                results[futures[f]] = (f"harness: {e}", None)
    per_build = collections.defaultdict(lambda: [0, 0])
    for (label, start, seed), (verdict, _) in sorted(results.items()):
        per_build[(label, start)][0] += 1
        if verdict != "pass":
            per_build[(label, start)][1] += 1
            failed += 1
            print(f"FAIL {label} {start} seed {seed}: {verdict}")
    for (label, start), (runs, bad) in sorted(per_build.items()):
        print(f"{label:8s} {start:6s} {runs - bad} of {runs} seeds passed")
    if args.no_digest:
        print(f"bench_seeds: {len(results)} runs, {failed} failures (digests not compared)")
        return 1 if failed else 0
    # one stimulus per seed: the digest of every build and start agrees
    digests = collections.defaultdict(set)
    for (label, start, seed), (_, digest) in results.items():
        digests[seed].add(digest)
    differ = [seed for seed, d in sorted(digests.items()) if len(d) != 1 or None in d]
    for seed in differ:
        failed += 1
        print(f"FAIL seed {seed}: digests differ: {sorted(str(d) for d in digests[seed])}")
    print(f"digests: {len(digests) - len(differ)} of {len(digests)} seeds give one digest on every build and start")
    sample = min(digests) if digests else None
    if sample is not None and len(digests[sample]) == 1:
        print(f"digest of seed {sample}: {next(iter(digests[sample]))}")
    print(f"bench_seeds: {len(results)} runs, {failed} failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
