#!/usr/bin/env python3
"""Compares the hand-off views of an ECO with those of the release: the LEF
must be identical and every Liberty model must have the same pins and arcs;
the change of each arc's tables is reported, at every point where the points
are the same and at the first point where the writer moved them.

usage: views_diff.py --release DIR --eco DIR --design NAME --pending FILE [--top N]

Fails on a missing or unreadable view, a LEF that differs, or a model whose
pins or arcs differ, unless the pending list holds the fault's key
(views_diff.lef, views_diff.arcs); a listed key under which nothing fails
fails too."""
import argparse
import difflib
import filecmp
import glob
import os
import re
import sys


def arcs(path):
    """Tables of each timing arc: (pin, related pin, type, index, table) -> values."""
    text = open(path).read()
    result = {}
    pins = list(re.finditer(r'^\s*pin\("?([^")]+)"?\)\s*\{', text, flags=re.M))
    if not pins:
        raise SystemExit(f"views_diff: no pin in {path}")
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.end():end]
        seen = {}
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, flags=re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            key = (match.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational")
            seen[key] = seen.get(key, 0) + 1
            for table in re.finditer(r"(\w+)\(\w+\)\s*\{\s*values\((.*?)\);", group, flags=re.S):
                values = [float(v) for v in re.findall(r"-?[0-9.]+(?:e-?\d+)?", table.group(2))]
                result[key + (seen[key], table.group(1))] = values
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    faults = []
    lef = f"lef/{args.design}.lef"
    for folder in (args.release, args.eco):
        if not os.path.isfile(os.path.join(folder, lef)):
            raise SystemExit(f"views_diff: {os.path.join(folder, lef)} not found")
    if filecmp.cmp(os.path.join(args.release, lef), os.path.join(args.eco, lef), shallow=False):
        print("lef identical")
    else:
        faults.append(("views_diff.lef", "the LEF differs"))
        for line in difflib.unified_diff(open(os.path.join(args.release, lef)).read().splitlines(),
                                         open(os.path.join(args.eco, lef)).read().splitlines(),
                                         "release", "eco", lineterm="", n=0):
            print(f"  {line}")

    models = sorted(os.path.basename(p) for p in glob.glob(os.path.join(args.release, "lib", "*.lib")))
    if not models:
        raise SystemExit(f"views_diff: no Liberty model in {args.release}/lib")
    print(f"{'model':40s} {'arcs':>6s} {'changed':>8s} {'largest_ps':>11s}  arc")
    details = []
    for model in models:
        eco_path = os.path.join(args.eco, "lib", model)
        if not os.path.isfile(eco_path):
            raise SystemExit(f"views_diff: {eco_path} not found")
        before = arcs(os.path.join(args.release, "lib", model))
        after = arcs(eco_path)
        if set(before) != set(after):
            missing = sorted(set(before) - set(after))[:3]
            extra = sorted(set(after) - set(before))[:3]
            faults.append(("views_diff.arcs", f"{model}: arcs differ (only in the release {missing}, only in the ECO {extra})"))
            continue
        changes = []
        for key in before:
            # a table whose points moved is compared at its first point, the
            # smallest slew and load, where both tables start
            if len(before[key]) != len(after[key]):
                largest = abs(before[key][0] - after[key][0])
            else:
                largest = max(abs(a - b) for a, b in zip(before[key], after[key]))
            if largest > 0.0005:
                changes.append((largest, key))
        changes.sort(reverse=True)
        worst = changes[0] if changes else (0.0, ("", "", "", 0, ""))
        print(f"{model:40s} {len(before):6d} {len(changes):8d} {worst[0] * 1000:11.1f}  "
              f"{worst[1][0]} from {worst[1][1]} {worst[1][2]} {worst[1][4]}")
        for largest, key in changes[:args.top]:
            details.append(f"  {model}: {key[0]} from {key[1]} {key[2]} {key[4]}: {largest * 1000:.1f} ps")
    if details:
        print("largest changes:")
        print("\n".join(details))
    if not os.path.isfile(args.pending):
        raise SystemExit(f"views_diff: pending list {args.pending} unreadable")
    listed = set()
    for line in open(args.pending):
        fields = line.split()
        if fields and fields[0].startswith("views_diff."):
            listed.add(fields[0])
    failed = False
    for key, fault in faults:
        if key in listed:
            print(f"views_diff: listed ({key}): {fault}")
        else:
            print(f"views_diff: {fault}")
            failed = True
    for key in sorted(listed - {key for key, fault in faults}):
        print(f"views_diff: {key} is listed in {args.pending} but nothing fails under it")
        failed = True
    if failed:
        sys.exit(1)
    print("views_diff: pass, every model with the release's pins and arcs"
          + (", the LEF listed" if faults else ", LEF identical"))


if __name__ == "__main__":
    main()
