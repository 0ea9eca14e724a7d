#!/usr/bin/env python3
"""Power of the sign-off workload by role, and of the memories with gated port clocks."""
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

GROUPS = [
    ("clock trees and gates", ["clock trunk and spine", "clock tap", "clock tree", "clock pad", "clock gate",
                               "clock switch", "clock enable delay"]),
    ("registers", ["scan flop", "flop"]),
    ("logic", ["logic", "scan chain gate"]),
    ("repair", ["timing repair", "slew and load repair", "hold buffer", "antenna buffer"]),
    ("ports", ["port buffer"]),
    ("physical", ["tie", "diode", "tap", "fill"]),
]
FIGURES = {
    "memories": "macro_power_mw",
    "clock trees and gates": "clock_power_mw",
    "registers": "sequential_power_mw",
}

# selected slots of each port in a frame of five: those of the running update,
# and one more taken by an AHB access or a pedestal refresh
SLOTS = {
    ("u_avg_ram", 0): (4, 1),
    ("u_avg_ram", 1): (4, 0),
    ("u_ped_ram", 0): (0, 1),
    ("u_ped_ram", 1): (4, 1),
    ("u_mask_ram", 0): (0, 1),
    ("u_mask_ram", 1): (2, 0),
}


def fail(message):
    sys.exit(f"power_account: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_roles(path):
    roles = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields):
            fail(f"{path}:{number}: unparsed line {line!r}")
        if fields[0] in roles:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        roles[fields[0]] = (fields[1], fields[2])
    if not roles:
        fail(f"{path}: no instances")
    return roles


def read_instances(path):
    lines = read_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path}: header is not {header!r}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
            fail(f"{path}:{number}: total is not the sum of its parts in {line!r}")
        if fields[0] in power:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        power[fields[0]] = (fields[1], values[:3])
    return power


def read_activity(path):
    """Toggle rate and duty of each pin, by instance."""
    activity = defaultdict(dict)
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = pattern.fullmatch(line)
        try:
            if not match:
                raise ValueError
            rate, duty = float(match[2]), float(match[3])
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line!r}")
        instance, _, pin = match[1].replace("\\", "").rpartition(".")
        activity[instance][pin] = (rate, duty)
    return activity


def block(text, start):
    """Text between the brace at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[opening + 1:index]
    raise ValueError("unbalanced braces")


def scalar(text, name, path):
    match = re.search(name + r'\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^",]+)"\s*\)\s*;?\s*\}', text)
    if not match:
        fail(f"{path}: no scalar {name} in an internal_power group")
    return float(match[1])


def read_liberty(path):
    """Clock pins of each cell, as lists of (when, energy per transition in pJ)."""
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)', text) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        fail(f"{path}: energy unit is not pF V^2")
    cells = {}
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        body = block(text, cell.end())
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
            pin_body = block(body, pin.end())
            if not re.search(r"\bclock\s*:\s*true\s*;", pin_body):
                continue
            arcs = []
            for group in re.finditer(r"\binternal_power\s*\(\s*\)", pin_body):
                group_body = block(pin_body, group.end())
                when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group_body)
                energy = (scalar(group_body, "rise_power", path) + scalar(group_body, "fall_power", path)) / 2
                arcs.append((when[1] if when else "", energy))
            if not arcs:
                fail(f"{path}: clock pin {pin[1]} of {cell[1]} has no internal power")
            pins[pin[1]] = arcs
        cells[cell[1]] = pins
    return cells


def probability(when, duties, path):
    """Probability of a when condition of and-ed pins, the pins taken as independent."""
    result = 1.0
    for term in when.split("&") if when.strip() else []:
        match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", term)
        if not match:
            fail(f"{path}: when condition {when!r} is not a conjunction of pins")
        if match[2] not in duties:
            fail(f"{path}: no activity for pin {match[2]} of when condition {when!r}")
        duty = duties[match[2]]
        result *= 1 - duty if match[1] else duty
    return result


def energy(arcs, duties, path):
    return sum(probability(when, duties, path) * value for when, value in arcs)


parser = argparse.ArgumentParser()
parser.add_argument("--roles", required=True, help="instance, master and role, tab separated")
parser.add_argument("--instances", required=True, help="power of each instance")
parser.add_argument("--activity", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--limits", required=True)
parser.add_argument("--liberty", required=True, nargs="+", help="the memories' views")
parser.add_argument("--predict", action="store_true", help="memory power with each port clocked only when selected")
arguments = parser.parse_args()

roles = read_roles(arguments.roles)
power = read_instances(arguments.instances)
activity = read_activity(arguments.activity)
try:
    figures = json.loads(read_text(arguments.report))["figures"]
    allowances = tomllib.loads(read_text(arguments.limits))["power"]["macro_mw"]
except (ValueError, KeyError) as error:
    fail(f"report or limits unreadable: {error}")
views = {}
for path in arguments.liberty:
    try:
        cells = read_liberty(path)
    except ValueError:
        fail(f"{path}: unbalanced braces")
    for cell, pins in cells.items():
        views[cell] = (path, pins)

# every instance has a role, and both lists hold the same instances
missing = sorted(set(power) - set(roles))
if missing:
    fail(f"{len(missing)} instances have no role, first {missing[0]}")
extra = sorted(set(roles) - set(power))
if extra:
    fail(f"{len(extra)} instances of the role table have no power, first {extra[0]}")
for name, (cell, _) in power.items():
    if roles[name][0] != cell:
        fail(f"{name} is {cell} in the power table but {roles[name][0]} in the role table")
group_of = {role: group for group, members in GROUPS for role in members}
group_of["macro"] = "memories"
unknown = sorted({role for _, role in roles.values()} - set(group_of))
if unknown:
    fail(f"roles without a group: {', '.join(unknown)}")

# memory ports: each clock pin's internal power from its energy and toggle rate
rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
ports = []
for name, (cell, (internal, switching, leakage)) in sorted(power.items()):
    role = roles[name][1]
    if role != "macro":
        row = rows[(group_of[role], role)]
        row[0] += 1
        for index, value in enumerate((internal, switching, leakage), 1):
            row[index] += value
        continue
    if cell not in views:
        fail(f"no Liberty view of {cell} ({name})")
    if cell not in allowances:
        fail(f"no fixed allowance for {cell} in {arguments.limits}")
    path, pins = views[cell]
    duties = {pin: duty for pin, (_, duty) in activity[name].items()}
    clocks = 0.0
    for pin, arcs in sorted(pins.items()):
        port = int(re.search(r"(\d+)$", pin)[1])
        select = f"csb{port}"
        if pin not in activity[name] or select not in duties:
            fail(f"no activity for {name}.{pin} or {name}.{select}")
        rate = activity[name][pin][0]
        now = energy(arcs, duties, path) * 1e-12 * rate
        every_cycle = energy(arcs, dict(duties, **{select: 0.0}), path) * 1e-12 * rate
        ports.append((name, port, duties[select], now, every_cycle))
        row = rows[("memories", f"port {port} clocks ({pin})")]
        row[0] += 1
        row[1] += now
        clocks += now
    row = rows[("memories", "pins, leakage and rest")]
    row[0] += 1
    for index, value in enumerate((internal - clocks, switching, leakage), 1):
        row[index] += value
    row = rows[("memories", "fixed allowance of the limits")]
    row[0] += 1
    row[4] += allowances[cell] * 1e-3

# account by group
order = ["memories"] + [group for group, _ in GROUPS]
total = sum(sum(row[1:]) for row in rows.values()) * 1e3
print(f"{'group':<22} {'row':<30} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total_mw':>9} {'share':>6}")
sums = {}
for group in order:
    keys = sorted((key for key in rows if key[0] == group), key=lambda key: -sum(rows[key][1:]))
    for key in keys:
        count, *parts = rows[key]
        parts = [value * 1e3 for value in parts]
        split = f"{parts[0]:>9.3f} {parts[1]:>9.3f} {parts[2]:>8.3f}" if not parts[3] else f"{'':>9} {'':>9} {'':>8}"
        print(f"{group:<22} {key[1]:<30} {count:>7} {split} {sum(parts):>9.3f} {100 * sum(parts) / total:>5.1f}%")
    sums[group] = sum(sum(rows[key][1:]) for key in keys) * 1e3
    print(f"{group:<22} {'total':<30} {'':>7} {'':>9} {'':>9} {'':>8} {sums[group]:>9.3f} {100 * sums[group] / total:>5.1f}%")
print(f"{'all':<22} {'total':<30} {len(power):>7} {'':>9} {'':>9} {'':>8} {total:>9.3f}")

# against the report's figures
print()
print(f"{'figure':<24} {'account':>9} {'report':>9} {'difference':>10}")
account = {figure: sums[group] for group, figure in FIGURES.items()}
account["combinational_power_mw"] = total - sum(account.values())
account["power_mw"] = total
for figure in ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]:
    if figure not in figures:
        fail(f"{arguments.report}: no figure {figure}")
    print(f"{figure:<24} {account[figure]:>9.3f} {figures[figure]:>9.3f} {account[figure] - figures[figure]:>+10.3f}")
for figure in ["power_mw", "macro_power_mw"]:
    if abs(account[figure] - figures[figure]) > 0.001:
        fail(f"{figure} of the account differs from the report by more than 0.001 mW")

if not arguments.predict:
    sys.exit(0)

# memory ports clocked only in the cycles that select them
print()
print(f"{'memory':<38} {'port':>4} {'csb duty':>8} {'selected':>8} {'slots/5':>7} {'clock_mw':>8} {'gated_mw':>8} {'bound_mw':>8}")
columns = [0.0, 0.0, 0.0]
for name, port, duty, now, every_cycle in ports:
    memory = name.split(".")[-2]
    if (memory, port) not in SLOTS:
        fail(f"no slot table entry for port {port} of {memory}")
    base, access = SLOTS[(memory, port)]
    figures_mw = [now * 1e3, every_cycle * (1 - duty) * 1e3, every_cycle * (base + access) / 5 * 1e3]
    columns = [column + figure for column, figure in zip(columns, figures_mw)]
    slots = f"{base}+{access}" if access else f"{base}"
    print(f"{name:<38} {port:>4} {duty:>8.4f} {1 - duty:>8.4f} {slots:>7} " + " ".join(f"{figure:>8.3f}" for figure in figures_mw))
rest = sum(rows[("memories", "pins, leakage and rest")][1:]) * 1e3
allowance = rows[("memories", "fixed allowance of the limits")][4] * 1e3
blank = f"{'':>4} {'':>8} {'':>8} {'':>7}"
print(f"{'port clocks':<38} {blank} " + " ".join(f"{column:>8.3f}" for column in columns))
print(f"{'pins, leakage and rest, unchanged':<38} {blank} " + " ".join(f"{rest:>8.3f}" for _ in columns))
print(f"{'fixed allowance of the limits':<38} {blank} " + " ".join(f"{allowance:>8.3f}" for _ in columns))
print(f"{'macro_power_mw':<38} {blank} " + " ".join(f"{column + rest + allowance:>8.3f}" for column in columns))
gates = rows[("clock trees and gates", "clock gate")]
if gates[0]:
    each = gates[1] / gates[0] * 1e3
    print(f"\nthe {len(ports)} port gates, at the mean internal power of the block's {gates[0]} clock gates "
          f"({each * 1e3:.2f} uW), add {len(ports) * each:.3f} mW of clock power")
