#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

from pending_list import PendingError, read_pending

CLOCK_PORTS = {"bc_clk", "core_clk", "bc2x_clk", "hclk", "scan_clk"}
RESET_PORTS = {"rst_n", "hresetn"}
BUFFER_CELL = re.compile(r"__(clk)?buf_|__bufbuf_|__clkdlybuf|__dlygate|__dlymetal")
INVERTER_CELL = re.compile(r"__(clk)?inv_|__bufinv_|__clkinvlp_")
CLOCK_GATE_CELL = re.compile(r"__s?dlclkp_")
SCAN_FLOP_CELL = re.compile(r"^sky130_fd_sc_hd__sdf")
PLAIN_FLOP_CELL = re.compile(r"^sky130_fd_sc_hd__df")
FALLING_FLOP_CELL = re.compile(r"^sky130_fd_sc_hd__s?df\w*n_\d+$")
FIRST_STAGE = re.compile(r"sync\.stage1\b")
ITEMS = ("utilization", "utilization report", "outline", "macros", "placed", "keep-outs", "pin sides",
         "east edge", "digitizer columns", "serializer centre", "routing layers", "scan chains")
PENDING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"setting {name} missing from the flow configuration")
    value = settings[name]
    for _ in range(5):
        value = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), os.environ.get(m.group(1), "")), value)
    return value


def number(settings, name):
    try:
        return float(setting(settings, name))
    except ValueError as error:
        raise CheckError(f"setting {name} is not a number: {setting(settings, name)}") from error


def read_lef(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} not found")
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": None, "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"layout {path} not found")
    with open(path) as handle:
        text = handle.read()

    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise CheckError(f"{path}: no UNITS line")
    design["dbu"] = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise CheckError(f"{path}: no DIEAREA line")
    design["die"] = tuple(int(value) for value in match.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, count_x, count_y, step_x, step_y))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path}: no {name} section")
        return match.group(1)

    for item in statements(section("COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            raise CheckError(f"{path}: unread component: {item[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][plain(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }

    for item in statements(section("PINS")):
        match = re.match(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", item, re.S)
        if not match:
            raise CheckError(f"{path}: unread pin: {item[:80]}")
        name, net, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        design["pins"][plain(name)] = {
            "net": plain(net),
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "layers": layers,
            "special": "+ SPECIAL" in rest,
        }

    for item in statements(section("NETS")):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            raise CheckError(f"{path}: unread net: {item[:80]}")
        name, rest = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        routed = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest)
        design["nets"][plain(name)] = {
            "connections": [(plain(inst), pin) for inst, pin in connections],
            "layers": routed,
        }
    return design


class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.net_of = {}
        for net, data in design["nets"].items():
            for inst, pin in data["connections"]:
                self.net_of[(inst, pin)] = net
        self.port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        master = self.master(inst)
        if master not in self.cells:
            raise CheckError(f"cell {master} of {inst} is in no LEF")
        return self.cells[master]["pins"].get(pin, "INOUT")

    def driver(self, net):
        for inst, pin in self.design["nets"][net]["connections"]:
            if inst == "PIN":
                if pin in self.design["pins"]:
                    continue
            elif self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        result = []
        for inst, pin in self.design["nets"].get(net, {"connections": []})["connections"]:
            if inst != "PIN" and self.direction(inst, pin) == "INPUT":
                result.append((inst, pin))
        return result

    def clock_root(self, flop):
        inverted = bool(FALLING_FLOP_CELL.match(self.master(flop)))
        inst, pin = flop, "CLK"
        for _ in range(64):
            net = self.net_of.get((inst, pin))
            if net is None:
                return "unclocked", inverted
            driver = self.driver(net)
            if driver is None:
                ports = [p for p, n in self.port_net.items() if n == net]
                return (ports[0] if ports else "undriven"), inverted
            inst = driver[0]
            master = self.master(inst)
            if INVERTER_CELL.search(master):
                inverted = not inverted
                pin = "A"
            elif BUFFER_CELL.search(master):
                pin = "A"
            elif CLOCK_GATE_CELL.search(master):
                pin = "CLK"
            else:
                return inst, inverted
        raise CheckError(f"clock path of {flop} is deeper than 64 cells")

    def next_scan_input(self, net, seen):
        """The one scan data pin that a net reaches, through buffers and inverters."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                master = self.master(inst)
                if pin == "SCD" and SCAN_FLOP_CELL.match(master):
                    found.append(inst)
                elif (BUFFER_CELL.search(master) or INVERTER_CELL.search(master)) and pin == "A":
                    out = "Y" if INVERTER_CELL.search(master) else "X"
                    following = self.net_of.get((inst, out))
                    if following:
                        pending.append(following)
        return found

    def reaches_port(self, net, port):
        pending = [net]
        seen = set()
        target = self.port_net.get(port)
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == target:
                return True
            for inst, pin in self.loads(current):
                master = self.master(inst)
                # the exit gate that scan_mode opens passes its A input on
                exit_gate = inst.startswith("scan_out_gate_") and "__and2_" in master
                if (BUFFER_CELL.search(master) or INVERTER_CELL.search(master) or exit_gate) and pin == "A":
                    out = "Y" if INVERTER_CELL.search(master) else "X"
                    following = self.net_of.get((inst, out))
                    if following:
                        pending.append(following)
        return False


def key_of(item):
    return item.replace(" ", "_")


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.listed = 0

    def result(self, name, ok, detail):
        reason = self.pending.get(key_of(name))
        if ok:
            self.passed += 1
            print(f"PASS {name}: {detail}")
            if reason:
                print(f"    listed as pending, no longer needed: {reason}")
        elif reason:
            self.failed += 1
            self.listed += 1
            print(f"FAIL {name}: {detail}, listed as pending")
            print(f"    {reason}")
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}")

    def summary(self):
        print(f"{self.passed} passed, {self.failed} failed, {self.listed} of them listed")
        return 0 if self.failed == self.listed else 1


def box_of(component, cells, dbu):
    master = cells[component["master"]]
    if master["size"] is None:
        raise CheckError(f"cell {component['master']} has no SIZE")
    width, height = (round(value * dbu) for value in master["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design):
    if not design["rows"]:
        raise CheckError("layout has no rows")
    xs = [row[0] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]]
    ends = [row[0] + row[2] * row[4] for row in design["rows"]]
    tops = [row[1] for row in design["rows"]]
    return min(xs), min(ys), max(ends), max(tops)


def read_floorplan_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"floorplan report {path} not found")
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                values[words[0]] = words[1]
    for key in ("core_width_um", "core_height_um", "utilization_pct", "strip_set_by", "std_cell_area_um2"):
        if key not in values:
            raise CheckError(f"floorplan report lacks {key}")
    return values


def classify_macros(design, cells):
    lanes = {}
    mask = None
    for name, component in design["components"].items():
        if cells.get(component["master"], {}).get("class", "").startswith("BLOCK"):
            match = re.match(r"g_lane\[(\d+)\]\.u_lane\.u_(ped|avg)_ram\.", name)
            if match:
                lanes.setdefault(int(match.group(1)), {})[match.group(2)] = name
            elif name.startswith("u_train.u_mask_ram."):
                mask = name
            else:
                raise CheckError(f"macro {name} belongs to no lane and is not the mask memory")
    return lanes, mask


def check(arguments):
    try:
        pending = read_pending(arguments.pending, "check_floorplan", {key_of(name) for name in ITEMS},
                               "item of the floorplan check")
    except PendingError as error:
        raise CheckError(str(error)) from error
    report = Report(pending)
    settings = read_make_settings(arguments.config)
    design_name = arguments.design
    flow = arguments.flow
    lanes_expected = arguments.lanes

    pdk = os.environ.get("PDK_ROOT", setting(settings, "PDK_ROOT"))
    settings["PDK_ROOT"] = pdk
    lefs = [setting(settings, "TECH_LEF"), setting(settings, "SC_LEF")]
    lefs += [os.path.join(flow, "sram", f"{macro}.lef") for macro in setting(settings, "SRAMS").split()]
    cells = read_lef(lefs)

    floorplan = read_def(os.path.join(flow, "floorplan", f"{design_name}.def"))
    placed = read_def(os.path.join(flow, "place", f"{design_name}.def"))
    figures = read_floorplan_report(os.path.join(flow, "floorplan", "floorplan.rpt"))
    dbu = placed["dbu"]
    halo = number(settings, "MACRO_HALO")
    halo_dbu = round(halo * dbu)

    # synthesized cell area over the core outside macros and halos
    core = core_box(floorplan)
    row_height = round(2.72 * dbu)
    core = (core[0], core[1], core[2], core[3] + row_height)
    lanes, mask = classify_macros(floorplan, cells)
    keepouts = []
    cell_area = 0.0
    for name, component in floorplan["components"].items():
        master = cells.get(component["master"])
        if master is None:
            raise CheckError(f"cell {component['master']} is in no LEF")
        if master["class"].startswith("BLOCK"):
            if component["location"] is None:
                raise CheckError(f"macro {name} is not placed in the floorplan")
            box = box_of(component, cells, dbu)
            keepouts.append((name, (box[0] - halo_dbu, box[1] - halo_dbu, box[2] + halo_dbu, box[3] + halo_dbu)))
        else:
            cell_area += master["size"][0] * master["size"][1]
    blocked = 0.0
    for _, box in keepouts:
        left, bottom = max(box[0], core[0]), max(box[1], core[1])
        right, top = min(box[2], core[2]), min(box[3], core[3])
        blocked += max(0, right - left) * max(0, top - bottom) / dbu / dbu
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = 100.0 * cell_area / (core_area - blocked)
    target = number(settings, "CORE_UTILIZATION")
    bound = figures["strip_set_by"]
    if bound == "utilization":
        # the core is rounded to whole sites and rows, which takes the figure a little off the target
        limit = target - 1.5
        source = "utilization"
    elif bound == "macros":
        limit = target
        source = "the macro rows"
    else:
        raise CheckError(f"floorplan report names no known bound: {bound}")
    report.result("utilization", utilization >= limit,
                  f"synthesized cells {utilization:.2f}% of the core outside macros and halos, "
                  f"at least {limit:g}% (strip set by {source})")
    reported = float(figures["utilization_pct"])
    report.result("utilization report", abs(reported - utilization) <= 0.5,
                  f"report {reported:.2f}%, recomputed {utilization:.2f}%")

    die = placed["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    aspect = number(settings, "ASPECT_RATIO")
    report.result("outline", abs(width / height - aspect) <= 0.02 * aspect,
                  f"{width:.2f} x {height:.2f} um, aspect {width / height:.3f} against {aspect:.0f}:1")

    # macros
    lanes, mask = classify_macros(placed, cells)
    problems = []
    if sorted(lanes) != list(range(lanes_expected)):
        problems.append(f"lanes found {sorted(lanes)}, expected 0 to {lanes_expected - 1}")
    if mask is None:
        problems.append("no mask memory")
    boxes = {}
    for lane in sorted(lanes):
        for kind, orient in (("ped", "FS"), ("avg", "N")):
            name = lanes[lane].get(kind)
            if name is None:
                problems.append(f"lane {lane} has no {kind} memory")
                continue
            component = placed["components"][name]
            if component["orient"] != orient:
                problems.append(f"{name} is {component['orient']}, expected {orient}")
            boxes[(lane, kind)] = box_of(component, cells, dbu)
    for lane in sorted(lanes):
        if (lane, "ped") in boxes and (lane, "avg") in boxes:
            if boxes[(lane, "ped")][1] <= boxes[(lane, "avg")][3]:
                problems.append(f"lane {lane} pedestals are not north of its averages")
    for kind, minimum in (("ped", number(settings, "NORTH_CHANNEL")), ("avg", number(settings, "SOUTH_CHANNEL"))):
        for lane in sorted(lanes)[:-1]:
            if (lane, kind) in boxes and (lane + 1, kind) in boxes:
                gap = (boxes[(lane + 1, kind)][0] - boxes[(lane, kind)][2]) / dbu
                if gap < minimum - 0.005:
                    problems.append(f"channel between lanes {lane} and {lane + 1} ({kind}) is {gap:.2f} um, under {minimum:.0f}")
    for name, component in placed["components"].items():
        if cells.get(component["master"], {}).get("class", "").startswith("BLOCK"):
            x, y = component["location"]
            grid = round(0.005 * dbu)
            if x % grid or y % grid:
                problems.append(f"{name} is off the manufacturing grid")
            if component["status"] not in ("FIXED", "FIRM"):
                problems.append(f"{name} is {component['status']}, not fixed")
    if mask is not None and boxes:
        if box_of(placed["components"][mask], cells, dbu)[2] > min(box[0] for box in boxes.values()):
            problems.append("mask memory is not west of the lanes")
    report.result("macros", not problems, "; ".join(problems) if problems else
                  f"{len(lanes)} lanes west to east, pedestals FS north, averages N south, channels kept")

    # keep-outs
    keepouts = []
    for name, component in placed["components"].items():
        if cells.get(component["master"], {}).get("class", "").startswith("BLOCK"):
            box = box_of(component, cells, dbu)
            keepouts.append((name, (box[0] - halo_dbu, box[1] - halo_dbu, box[2] + halo_dbu, box[3] + halo_dbu)))
    intruders = []
    unplaced = []
    for name, component in placed["components"].items():
        master = cells.get(component["master"])
        if master is None:
            raise CheckError(f"cell {component['master']} is in no LEF")
        if master["class"].startswith("BLOCK"):
            continue
        if component["location"] is None:
            unplaced.append(name)
            continue
        box = box_of(component, cells, dbu)
        for macro, keepout in keepouts:
            if overlap(box, keepout):
                intruders.append(f"{name} in the halo of {macro}")
                break
    report.result("placed", not unplaced, f"{len(unplaced)} cells unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))
    report.result("keep-outs", not intruders, f"{len(intruders)} cells inside a {halo:.0f} um macro halo" +
                  (f", such as {intruders[0]}" if intruders else ""))

    # pin sides
    wrong = []
    east = []
    dig_columns = []
    ser_xs = []
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if distances[side] > round(2 * dbu):
            side = "inside"
        if side == "east":
            east.append(name)
        if name.startswith("dig_"):
            expected = "north"
            match = re.match(r"dig_sample\[(\d+)\]", name)
            if match and (int(match.group(1)) // 48, "ped") in boxes:
                column = boxes[(int(match.group(1)) // 48, "ped")]
                if not column[0] <= x <= column[2]:
                    dig_columns.append(name)
        elif name.startswith("ser_"):
            expected = "south"
            ser_xs.append(x)
        elif name.startswith(("ahb_", "scan_")) or name in CLOCK_PORTS or name in RESET_PORTS:
            expected = "west"
        else:
            expected = None
            wrong.append(f"{name} has no assigned side")
        if expected and side != expected:
            wrong.append(f"{name} on the {side} edge, expected {expected}")
        if "met5" in pin["layers"]:
            wrong.append(f"{name} on met5")
    report.result("pin sides", not wrong, "; ".join(wrong[:5]) if wrong else
                  "dig north, ser south, clocks, resets, ahb and scan west")
    report.result("east edge", not east, f"{len(east)} pins on the east edge")
    report.result("digitizer columns", not dig_columns, f"{len(dig_columns)} dig_sample pins outside their lane's column")
    if ser_xs:
        centre = (sum(ser_xs) / len(ser_xs) - (die[0] + die[2]) / 2) / dbu
        report.result("serializer centre", abs(centre) <= 0.05 * width, f"ser_* pins centred {centre:+.1f} um from the middle")
    else:
        report.result("serializer centre", False, "no ser_* pins")

    # routing layers
    top_layer = setting(settings, "MAX_ROUTING_LAYER")
    high = [name for name, net in placed["nets"].items() if "met5" in net["layers"]]
    report.result("routing layers", top_layer == "met4" and not high,
                  f"signal layers up to {top_layer}, {len(high)} signal nets on met5")

    # scan chains
    netlist = Netlist(placed, cells)
    chains = int(number(settings, "SCAN_CHAINS"))
    scan_flops = {name for name, c in placed["components"].items() if SCAN_FLOP_CELL.match(c["master"])}
    plain_flops = sorted(name for name, c in placed["components"].items() if PLAIN_FLOP_CELL.match(c["master"]))
    stitched = set()
    problems = []
    domains_seen = []
    for index in range(chains):
        port_in = f"scan_in[{index}]"
        port_out = f"scan_out[{index}]"
        if port_in not in netlist.port_net or port_out not in netlist.port_net:
            problems.append(f"chain {index}: ports missing")
            continue
        seen = set()
        found = netlist.next_scan_input(netlist.port_net[port_in], seen)
        chain = []
        while len(found) == 1 and found[0] not in chain:
            chain.append(found[0])
            out_net = netlist.net_of.get((found[0], "Q"))
            if out_net is None:
                break
            found = netlist.next_scan_input(out_net, seen)
        if len(found) > 1:
            problems.append(f"chain {index} forks after {len(chain)} flops")
        if not chain:
            problems.append(f"chain {index} is empty")
            continue
        last_net = netlist.net_of.get((chain[-1], "Q"))
        if last_net is None or not netlist.reaches_port(last_net, port_out):
            problems.append(f"chain {index} does not end at {port_out}")
        roots = {netlist.clock_root(flop) for flop in chain}
        if len(roots) != 1:
            problems.append(f"chain {index} crosses clock domains {sorted(roots)}")
        root = sorted(roots)[0]
        if root[0] in ("unclocked", "undriven"):
            problems.append(f"chain {index} has a flop without a clock")
        if FIRST_STAGE.search(chain[-1]):
            problems.append(f"chain {index} ends on synchronizer first stage {chain[-1]}")
        stitched.update(chain)
        domains_seen.append((index, root, len(chain)))
    missing = scan_flops - stitched
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    unscanned_ok = len(plain_flops) == 2 and all(name.startswith("u_clocks.enable_") for name in plain_flops)
    if not unscanned_ok:
        problems.append(f"flops outside scan: {plain_flops[:4]}{' ...' if len(plain_flops) > 4 else ''}")
    detail = "; ".join(problems) if problems else \
        f"{chains} chains, {len(stitched)} flops, {len({root for _, root, _ in domains_seen})} domains, " \
        f"2 switch enables unscanned"
    report.result("scan chains", not problems, detail)
    for index, root, length in domains_seen:
        edge = "falling" if root[1] else "rising"
        print(f"  chain {index:2d} {root[0]} {edge} {length}")

    return report.summary()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="build folder of the flow")
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--design", default="kingaroy_tpp")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--pending", default=PENDING, help="list of known misses")
    arguments = parser.parse_args()
    try:
        if not os.path.isfile(arguments.config):
            raise CheckError(f"settings {arguments.config} not found")
        return check(arguments)
    except CheckError as error:
        print(f"FAIL check_floorplan: {error}")
        print("0 passed, 1 failed, 0 of them listed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
