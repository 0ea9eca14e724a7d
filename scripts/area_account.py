#!/usr/bin/env python3
"""Cells and area that each layout stage adds, from per-stage role counts."""
import sys

stages = sys.argv[1:]
if not stages:
    sys.exit("usage: area_account.py STAGE=FILE ...")

tables = []
for item in stages:
    name, path = item.split("=", 1)
    counts = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}: unreadable line {line!r}")
            counts[fields[0]] = (int(fields[1]), float(fields[2]))
    tables.append((name, counts))

roles = sorted({role for _, counts in tables for role in counts if role not in ("macro", "fill")})
print(f"{'stage':<14} {'role':<22} {'cells':>8} {'area_um2':>11} {'added':>7} {'added_um2':>10}")
previous = {}
for name, counts in tables:
    for role in roles:
        count, area = counts.get(role, (0, 0.0))
        last_count, last_area = previous.get(role, (0, 0.0))
        if (count, round(area, 1)) != (last_count, round(last_area, 1)) or not previous:
            print(f"{name:<14} {role:<22} {count:>8} {area:>11.1f} {count - last_count:>+7} {area - last_area:>+10.1f}")
    total = [sum(counts.get(role, (0, 0.0))[i] for role in roles) for i in (0, 1)]
    last = [sum(previous.get(role, (0, 0.0))[i] for role in roles) for i in (0, 1)] if previous else [0, 0.0]
    print(f"{name:<14} {'total, no fill':<22} {total[0]:>8} {total[1]:>11.1f} {total[0] - last[0]:>+7} {total[1] - last[1]:>+10.1f}")
    previous = counts
