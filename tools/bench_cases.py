#!/usr/bin/env python3
"""Runs the testbench on the broken designs of tests/cases/bench/cases.py
with poppy, and on the unchanged RTL with the same tests. Passes only where
every broken design fails with its expected message and the unchanged RTL
passes every test used. A case whose edit does not apply, or a simulation
that crashes, times out or prints neither verdict, fails. The expected text
may also stand in the indented lines that follow a BENCH FAIL line. Cases with
"source": "eco" are built from the patched copy of --eco-source, whose
design.json lists its files from the repository root, and have a reference
run of their own. Such a case fails where that copy is missing.

usage: bench_cases.py OUT [--threads N] [--eco-source FOLDER] [--only NAME..]"""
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


# design and bench files of a source folder, each as its path and its
# path inside the folder
def design_files(source):
    design = json.load(open(os.path.join(source, "design.json")))
    files = []
    for f in design["files"] + design["bench"]["files"]:
        path = os.path.join(ROOT, f)
        inside = os.path.relpath(path, source)
        if inside.startswith(".."):
            raise ValueError(f"{f} lies outside {source}")
        files.append((path, inside))
    return files


def source_list(folder, files):
    models = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-nospecify",
             os.path.join(models, "primitives.v"), os.path.join(models, "sky130_fd_sc_hd.v")]
    for _, inside in files:
        lines.append(os.path.join(folder, inside))
    return lines


def prepare(folder, edits, source=ROOT):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    if source is None:
        return "no source folder given"
    if not os.path.isfile(os.path.join(source, "design.json")):
        return f"no design.json in {source}"
    try:
        files = design_files(source)
    except ValueError as error:
        return str(error)
    for path, inside in files:
        dst = os.path.join(folder, inside)
        os.makedirs(os.path.dirname(dst), exist_ok=True)
        shutil.copy(path, dst)
    for path, old, new in edits:
        target = os.path.join(folder, path)
        text = open(target).read()
        count = text.count(old)
        if count != 1:
            return f"the edit of {path} matches {count} times, not once"
        open(target, "w").write(text.replace(old, new))
    lines = source_list(folder, files)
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


# each failure message with its indented lines, such as the towers that
# differ in a frame
def failures(lines):
    messages = []
    current = None
    for line in lines:
        if line.startswith("BENCH FAIL"):
            current = [line]
            messages.append(current)
        elif current and line.startswith("  "):
            current.append(line)
        else:
            current = None
    return messages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--eco-source")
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

    sources = {"": ROOT, "eco": os.path.join(ROOT, args.eco_source) if args.eco_source else None}

    # the unchanged RTL of each source passes every test that its cases use
    for kind in sorted({c.get("source", "") for c in cases}):
        reference = os.path.join(args.out, "reference" + (f"_{kind}" if kind else ""))
        label = "reference" + (f" ({kind})" if kind else "")
        problem = prepare(reference, [], sources.get(kind))
        if problem:
            bad += 1
            print(f"BAD {label}: {problem}")
            continue
        for test in sorted({tuple(c["test"]) for c in cases if c.get("source", "") == kind}):
            name = "_".join(t.lstrip("+").replace("=", "-") for t in test)
            verdict, _, seconds = simulate(reference, list(test), args.threads,
                                           f"{reference}_{name}.log")
            ok = verdict == "pass"
            bad += not ok
            print(f"{'ok ' if ok else 'BAD'} {label} {' '.join(test)}: {verdict} ({seconds:.0f} s)")

    for case in cases:
        folder = os.path.join(args.out, case["name"])
        problem = prepare(folder, case["edits"], sources.get(case.get("source", "")))
        if problem:
            bad += 1
            print(f"BAD {case['name']}: {problem}")
            continue
        verdict, lines, seconds = simulate(folder, case["test"], args.threads,
                                           os.path.join(folder, "sim.log"))
        hits = [m for m in failures(lines) if any(case["expect"] in l for l in m)]
        if verdict == "fail" and hits:
            print(f"ok  {case['name']}: fails as expected ({seconds:.0f} s): {case['what']}")
            print(f"      {hits[0][0][:220]}")
            if case["expect"] not in hits[0][0]:
                print(f"      {next(l for l in hits[0] if case['expect'] in l)[:220]}")
        else:
            bad += 1
            first = next((l for l in lines if l.startswith("BENCH FAIL")), "")
            print(f"BAD {case['name']}: {verdict}, expected a failure with '{case['expect']}' "
                  f"({seconds:.0f} s); first failure: {first[:200]}")
    print(f"bench_bad: {len(cases)} cases, {bad} not as expected")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
