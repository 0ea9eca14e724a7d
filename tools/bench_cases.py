#!/usr/bin/env python3
"""Runs the testbench on the broken designs of tests/cases/bench/cases.py
with poppy, and on the unchanged RTL with the same tests. Passes only where
every broken design fails with its expected message and the unchanged RTL
passes every test used. A case whose edit does not apply, or a simulation
that crashes, times out or prints neither verdict, fails.

usage: bench_cases.py OUT [--threads N] [--only NAME..]"""
import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases", "bench"))
from cases import CASES  # noqa: E402

TIMEOUT_S = 600


def source_list(folder):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    models = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-nospecify",
             os.path.join(models, "primitives.v"), os.path.join(models, "sky130_fd_sc_hd.v")]
    for f in design["files"] + design["bench"]["files"]:
        lines.append(os.path.join(folder, f))
    return lines, design


def prepare(folder, edits):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    design = json.load(open(os.path.join(ROOT, "design.json")))
    for f in design["files"] + design["bench"]["files"]:
        dst = os.path.join(folder, f)
        os.makedirs(os.path.dirname(dst), exist_ok=True)
        shutil.copy(os.path.join(ROOT, f), dst)
    for path, old, new in edits:
        target = os.path.join(folder, path)
        text = open(target).read()
        count = text.count(old)
        if count != 1:
            return f"the edit of {path} matches {count} times, not once"
        open(target, "w").write(text.replace(old, new))
    lines, _ = source_list(folder)
    open(os.path.join(folder, "files.f"), "w").write("\n".join(lines) + "\n")
    return None


def simulate(folder, test, threads, log):
    cmd = ["poppy", "sim", "-f", os.path.join(folder, "files.f"), "--top", "tpp_tb",
           "--seed", "1", "--threads", str(threads)] + test + ["+period_ns=9.98"]
    start = time.time()
    try:
        with open(log, "w") as out:
            status = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return "timeout", [], time.time() - start
    except FileNotFoundError:
        return "no poppy", [], 0.0
    lines = open(log, errors="replace").read().splitlines()
    verdicts = [l for l in lines if l.startswith("BENCH PASS") or l.startswith("BENCH FAIL")]
    if not verdicts:
        return f"no verdict (exit {status})", lines, time.time() - start
    if any(l.startswith("BENCH FAIL") for l in verdicts):
        return "fail", lines, time.time() - start
    if status != 0:
        return f"exit {status}", lines, time.time() - start
    return "pass", lines, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    if shutil.which("poppy") is None:
        print("error: poppy not found")
        return 1
    cases = [c for c in CASES if not args.only or c["name"] in args.only]
    if not cases:
        print("error: no case to run")
        return 1
    os.makedirs(args.out, exist_ok=True)
    bad = 0

    # the unchanged RTL passes every test that a case uses
    reference = os.path.join(args.out, "reference")
    prepare(reference, [])
    for test in sorted({tuple(c["test"]) for c in cases}):
        name = "_".join(t.lstrip("+").replace("=", "-") for t in test)
        verdict, _, seconds = simulate(reference, list(test), args.threads,
                                       os.path.join(args.out, f"reference_{name}.log"))
        ok = verdict == "pass"
        bad += not ok
        print(f"{'ok ' if ok else 'BAD'} reference {' '.join(test)}: {verdict} ({seconds:.0f} s)")

    for case in cases:
        folder = os.path.join(args.out, case["name"])
        problem = prepare(folder, case["edits"])
        if problem:
            bad += 1
            print(f"BAD {case['name']}: {problem}")
            continue
        verdict, lines, seconds = simulate(folder, case["test"], args.threads,
                                           os.path.join(folder, "sim.log"))
        hits = [l for l in lines if l.startswith("BENCH FAIL") and case["expect"] in l]
        if verdict == "fail" and hits:
            print(f"ok  {case['name']}: fails as expected ({seconds:.0f} s): {case['what']}")
            print(f"      {hits[0][:220]}")
        else:
            bad += 1
            first = next((l for l in lines if l.startswith("BENCH FAIL")), "")
            print(f"BAD {case['name']}: {verdict}, expected a failure with '{case['expect']}' "
                  f"({seconds:.0f} s); first failure: {first[:200]}")
    print(f"bench_bad: {len(cases)} cases, {bad} not as expected")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
