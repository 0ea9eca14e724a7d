#!/usr/bin/env python3
"""Pin order of each edge of the block, read from the DEF of its layout."""

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

# interfaces by edge, as the floorplan places them; the clocks, the bus,
# the resets and the test pins take the west edge
EDGES = ["north", "south", "west"]
INTERFACES = {
    "north": ["dig_sample[*]", "dig_bcr"],
    "south": ["ser_word[*]", "ser_valid", "ser_first"],
}

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_pins(def_path):
    units = None
    die = None
    declared = None
    pins = []
    current = None
    in_pins = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
            if not in_pins:
                match = re.match(r"PINS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
            if match:
                current = {"name": match.group(1), "shapes": [], "placed": None, "direction": "", "use": "SIGNAL"}
                pins.append(current)
            if current is None:
                continue
            match = re.search(r"\+ DIRECTION (\w+)", line)
            if match:
                current["direction"] = match.group(1).lower()
            match = re.search(r"\+ USE (\w+)", line)
            if match:
                current["use"] = match.group(1)
            match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                current["shapes"].append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                current["placed"] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if units is None or die is None or declared is None:
        raise SystemExit(f"pin_order: {def_path} has no units, die area or PINS section")
    if len(pins) != declared:
        raise SystemExit(f"pin_order: {def_path} declares {declared} pins and lists {len(pins)}")
    return units, die, pins


def pin_box(pin):
    if pin["placed"] is None:
        return None
    x, y, orientation = pin["placed"]
    if orientation not in ORIENTATIONS or len(pin["shapes"]) != 1:
        return None
    layer, xlo, ylo, xhi, yhi = pin["shapes"][0]
    corners = [ORIENTATIONS[orientation](cx, cy) for cx, cy in ((xlo, ylo), (xhi, yhi))]
    xs = sorted(x + cx for cx, _ in corners)
    ys = sorted(y + cy for _, cy in corners)
    return layer, xs[0], ys[0], xs[1], ys[1]


def edge_of(box, die):
    _, xlo, ylo, xhi, yhi = box
    die_xlo, die_ylo, die_xhi, die_yhi = die
    touching = []
    if ylo <= die_ylo:
        touching.append("south")
    if yhi >= die_yhi:
        touching.append("north")
    if xlo <= die_xlo:
        touching.append("west")
    if xhi >= die_xhi:
        touching.append("east")
    return touching


def interface_edge(name):
    for edge, patterns in INTERFACES.items():
        if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns):
            return edge
    return "west"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    rows = {edge: [] for edge in EDGES}
    problems = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin_box(pin)
        if box is None:
            problems.append(f"{pin['name']} is not placed as one shape")
            continue
        touching = edge_of(box, die)
        wanted = interface_edge(pin["name"])
        if touching != [wanted]:
            problems.append(f"{pin['name']} lies on {' and '.join(touching) or 'no edge'}, its interface on the {wanted} edge")
            continue
        layer, xlo, ylo, xhi, yhi = box
        rows[wanted].append({
            "pin": pin["name"],
            "direction": pin["direction"],
            "layer": layer,
            "x_um": (xlo + xhi) / 2 / units,
            "y_um": (ylo + yhi) / 2 / units,
            "xlo_um": xlo / units,
            "ylo_um": ylo / units,
            "xhi_um": xhi / units,
            "yhi_um": yhi / units,
        })
    for edge, members in rows.items():
        if not members:
            problems.append(f"no pin on the {edge} edge")
    if problems:
        for problem in problems[:20]:
            print(f"pin_order: {problem}", file=sys.stderr)
        raise SystemExit(f"pin_order: {len(problems)} problems in {args.def_file}")

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    columns = ["order", "pin", "direction", "layer", "x_um", "y_um", "xlo_um", "ylo_um", "xhi_um", "yhi_um"]
    for edge, members in rows.items():
        # north and south count from west to east, west from south to north
        key = "y_um" if edge == "west" else "x_um"
        members.sort(key=lambda row: row[key])
        with open(out_dir / f"{edge}.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(columns)
            for order, row in enumerate(members, start=1):
                writer.writerow([order] + [row[column] if isinstance(row[column], str) else f"{row[column]:.3f}"
                                           for column in columns[1:]])
        print(f"pin_order: {edge} edge, {len(members)} pins, {members[0]['pin']} to {members[-1]['pin']}")


if __name__ == "__main__":
    main()
