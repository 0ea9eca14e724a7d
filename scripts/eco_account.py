#!/usr/bin/env python3
"""Accounts for an ECO's change of a routed layout: the cells that it added,
by the stage and kind that their names give, and the nets whose wiring
differs from the start, by cause. A net is the ECO's own where a stage listed
it for routing, its pins changed where its connections differ, and otherwise
a neighbour that the router moved; each neighbour is given with the distance
from its changed wiring to the nearest added cell.

usage: eco_account.py --start START.def --final FINAL.def --touched T.rpt..
                      [--stages NAME=ADDED.rpt..] [--out REPORT]"""
import argparse
import bisect
import collections
import re
import sys


def read_def(path):
    """Components with their places, and each net's pins and wiring."""
    text = open(path).read()
    components = {}
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", text[start:end], re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", match.group(3))
        components[match.group(1)] = (match.group(2), tuple(int(v) for v in place.groups()) if place else None)
    nets = {}
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.M | re.S):
        body = match.group(2)
        head, _, wiring = body.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        wiring = re.split(r"\+ (?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|SHIELDNET)\b", wiring)[0]
        segments = tuple(sorted(" ".join(s.split()) for s in re.split(r"\bNEW\b", wiring) if s.strip()))
        nets[match.group(1)] = (pins, segments)
    return components, nets


def wiring_points(segments):
    points = []
    for segment in segments:
        last = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", segment):
            x = last[0] if x == "*" and last else x
            y = last[1] if y == "*" and last else y
            if x == "*" or y == "*":
                continue
            last = (x, y)
            points.append((int(x), int(y)))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", nargs="+", required=True)
    parser.add_argument("--stages", nargs="*", default=[])
    parser.add_argument("--out")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)
    if not start_nets or not final_nets:
        raise SystemExit("eco_account: a DEF without nets")
    filler = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|fakediode|diode)")
    added = {n: v for n, v in final_cells.items() if n not in start_cells and not filler.match(v[0])}
    removed = [n for n, v in start_cells.items() if n not in final_cells and not filler.match(v[0])]

    touched = set()
    for path in args.touched:
        touched |= {line.strip().replace("\\", "") for line in open(path) if line.strip()}

    lines = []
    lines.append(f"cells_added {len(added)}")
    lines.append(f"cells_removed {len(removed)}")

    # added cells by stage (the stages' own lists) and by master
    staged = set()
    for item in args.stages:
        name, _, path = item.partition("=")
        listed = {line.strip() for line in open(path) if line.strip()}
        here = [n for n in added if n in listed]
        staged |= set(here)
        kinds = collections.Counter(added[n][0].replace("sky130_fd_sc_hd__", "") for n in here)
        lines.append(f"stage {name}: {len(here)} cells: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
    rest = [n for n in added if n not in staged]
    if args.stages:
        kinds = collections.Counter(re.sub(r"\d+$", "", n) for n in rest)
        lines.append(f"stage later (router and repairs after routing): {len(rest)} cells: "
                     + ", ".join(f"{k}* {v}" for k, v in sorted(kinds.items())))

    # nets by cause
    changed = []
    for name, (pins, segments) in final_nets.items():
        if name not in start_nets:
            continue
        old_pins, old_segments = start_nets[name]
        if old_pins != pins or old_segments != segments:
            changed.append(name)
    new_nets = [n for n in final_nets if n not in start_nets]
    own = [n for n in changed if n.replace("\\", "") in touched]
    pins_changed = [n for n in changed if n not in own and start_nets[n][0] != final_nets[n][0]]
    neighbours = [n for n in changed if n not in own and n not in pins_changed]
    lines.append(f"nets_changed {len(changed)} (of {len(start_nets)} nets of the start), new nets {len(new_nets)}")
    lines.append(f"  listed for routing by an ECO stage: {len(own)}")
    lines.append(f"  pins changed, not listed: {len(pins_changed)}")
    lines.append(f"  neighbours moved by the router: {len(neighbours)}")

    # distance of each neighbour's wiring to the nearest added cell
    places = sorted(v[1] for v in added.values() if v[1])
    xs = [p[0] for p in places]
    histogram = collections.Counter()
    for name in neighbours:
        best = None
        for x, y in wiring_points(final_nets[name][1])[:200]:
            index = bisect.bisect_left(xs, x - 200000)
            while index < len(places) and places[index][0] <= x + 200000:
                px, py = places[index]
                distance = abs(px - x) + abs(py - y)
                best = distance if best is None else min(best, distance)
                index += 1
        bucket = "over 200 um" if best is None else f"{(best // 1000) // 25 * 25:>3}-{(best // 1000) // 25 * 25 + 25} um"
        histogram[bucket] += 1
    for bucket in sorted(histogram):
        lines.append(f"  neighbours with wiring {bucket} from an added cell: {histogram[bucket]}")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
