#!/usr/bin/env python3
"""Takes the input cones of named registers from a resynthesized netlist into
a routed database, as a list of edits for the ECO's import stage.

A gate of a new cone whose function, back to registers, ports and macros,
is that of a net of the released layout's netlist is taken from the layout:
random values of the leaves propose the pair and an SMT solver proves it.
Every other gate, and every register that the layout lacks, is added.

usage: eco_cones.py --old LAYOUT.v --new NEW.v --def RELEASED.def --liberty LIB..
                    --registers PATTERN.. --prefix NAME --out EDITS.tsv"""
import argparse
import hashlib
import re
import subprocess
import sys

sys.setrecursionlimit(1000000)


def to_prefix(expression):
    """A Liberty function (with ~ & ^ | and parentheses) as an SMT-LIB term
    whose free names are the cell's pins."""
    tokens = re.findall(r"[A-Za-z_]\w*|[~&|^()]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "~":
            return f"(not {unary()})"
        if token == "(":
            term = either()
            if take() != ")":
                raise SystemExit(f"eco_cones: unbalanced function {expression}")
            return term
        return "{" + token + "}"

    def chain(operator, name, lower):
        terms = [lower()]
        while peek() == operator:
            take()
            terms.append(lower())
        return terms[0] if len(terms) == 1 else f"({name} {' '.join(terms)})"

    def both():
        terms = [unary()]
        while peek() not in (None, ")", "|", "^"):
            if peek() == "&":
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def differ():
        return chain("^", "xor", both)

    def either():
        return chain("|", "or", differ)

    return either()


def read_liberty(paths):
    """Pin directions of each cell, and the cells that store state."""
    pins = {}
    functions = {}
    formulas = {}
    storing = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = 0
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                pins.setdefault(cell, {})
                cell_depth = depth
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                pins[cell][pin] = match.group(1)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                expression = match.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
                functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
                try:
                    formulas.setdefault(cell, {})[pin] = to_prefix(expression)
                except (IndexError, SystemExit):
                    pass
            if cell and re.match(r'\s*(ff|latch|statetable|clock_gating_integrated_cell|memory)\b', line):
                storing.add(cell)
            depth += line.count("{") - line.count("}")
            if cell and depth <= cell_depth:
                cell = None
                pin = None
    return pins, functions, formulas, storing


class Netlist:
    def __init__(self, path, pins):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", text, flags=re.M):
            direction, width, name = match.groups()
            if width:
                high, low = [int(v) for v in re.findall(r"\d+", width)]
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        # module body: assignments and cells
        self.alias = {}
        for match in re.finditer(r"^\s*assign\s+(\S+(?:\s*\])?)\s*=\s*(\S+(?:\s*\])?)\s*;", text, flags=re.M):
            self.alias[self.net_name(match.group(1))] = self.net_name(match.group(2))
        cell_re = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        for match in cell_re.finditer(text):
            ref, name, body = match.groups()
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)", body):
                connections[pin] = self.net_name(net)
            if ref not in pins:
                raise SystemExit(f"eco_cones: no Liberty cell {ref} (instance {name} of {path})")
            self.cells[name] = (ref, connections)
            for pin, net in connections.items():
                direction = pins[ref].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: no pin {pin} on {ref} ({name} of {path})")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} of {path} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def net_name(net):
        net = net.strip()
        if net.startswith("\\"):
            net = net[1:].strip()
        return re.sub(r"\s+", "", net)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def is_leaf(ref, storing):
    """Registers, latches, clock gates and memories end a cone."""
    return ref in storing or ref.startswith("sky130_sram")


def is_buffer(ref):
    """Buffers and delay cells pass the function of their input on."""
    return re.match(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$", ref) is not None


class Simulation:
    """Values of every net under random values of the leaves: register and
    macro outputs, ports and constants. A leaf of the same name takes the same
    value in both netlists, so nets of equal value are taken as equal."""

    def __init__(self, netlist, pins, functions, storing, width, seed):
        self.netlist = netlist
        self.pins = pins
        self.functions = functions
        self.storing = storing
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}

    def leaf(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        value = 0
        counter = 0
        while value.bit_length() < self.width:
            value = (value << 256) | int.from_bytes(hashlib.sha256(digest + bytes([counter])).digest(), "big")
            counter += 1
        return value & self.mask

    def value(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
            elif current not in self.netlist.driver:
                self.values[current] = self.leaf(("port", current))
            else:
                name, pin = self.netlist.driver[current]
                ref, connections = self.netlist.cells[name]
                if is_leaf(ref, self.storing):
                    self.values[current] = self.leaf(("register", name, pin))
                else:
                    inputs = {p: self.netlist.resolve(n) for p, n in connections.items()
                              if self.pins[ref].get(p) == "input"}
                    waiting = [n for n in inputs.values() if n not in self.values]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    environment = {p: self.values[n] for p, n in inputs.items()}
                    for other in re.findall(r"[A-Z]\w*", " ".join(self.pins[ref])):
                        environment.setdefault(other, 0)
                    self.values[current] = eval(self.functions[ref][pin], {}, environment) & self.mask
            stack.pop()
        return self.values[net]


class Prover:
    """Proves two nets, one of each netlist, equal for every value of their
    leaves, with an SMT solver. Anything but a proof counts as different."""

    def __init__(self, netlists, pins, formulas, storing, solver, timeout_s):
        self.netlists = netlists
        self.pins = pins
        self.formulas = formulas
        self.storing = storing
        self.solver = solver
        self.timeout_s = timeout_s
        self.proved = 0
        self.refuted = 0
        self.undecided = 0

    def cone(self, tag, net, lines, leaves, done, base=None, net_over=None, pin_over=None):
        """Defines the nets of a cone; a patched copy of a netlist (tag, with
        base as its netlist) reads the terms that net_over and pin_over give
        in place of the named nets and load pins."""
        netlist = self.netlists[base or tag]
        net_over = net_over or {}
        pin_over = pin_over or {}
        stack = [netlist.resolve(net)]
        while stack:
            current = stack[-1]
            key = f"|{tag}:{current}|"
            if key in done:
                stack.pop()
                continue
            if current in net_over:
                done[key] = net_over[current](lines, leaves, done)
                stack.pop()
                continue
            if current in ("1'b0", "1'h0", "1'b1", "1'h1"):
                done[key] = "true" if current.endswith("1") else "false"
                stack.pop()
                continue
            if current not in netlist.driver:
                leaf = f"|port:{current}|"
                leaves.add(leaf)
                done[key] = leaf
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            ref, connections = netlist.cells[name]
            if is_leaf(ref, self.storing):
                leaf = f"|register:{name}/{pin}|"
                leaves.add(leaf)
                done[key] = leaf
                stack.pop()
                continue
            inputs = {p: netlist.resolve(n) for p, n in connections.items() if self.pins[ref].get(p) == "input"}
            waiting = [n for p, n in inputs.items() if (name, p) not in pin_over and f"|{tag}:{n}|" not in done]
            if waiting:
                stack.extend(waiting)
                continue
            terms = {}
            for p, n in inputs.items():
                terms[p] = pin_over[(name, p)](lines, leaves, done) if (name, p) in pin_over else done[f"|{tag}:{n}|"]
            term = re.sub(r"\{(\w+)\}", lambda m: terms.get(m.group(1), "false"), self.formulas[ref][pin])
            lines.append(f"(define-fun {key} () Bool {term})")
            done[key] = key
            stack.pop()
        return done[f"|{tag}:{netlist.resolve(net)}|"]

    def solve(self, lines, leaves, differences):
        """True where no value of the leaves makes any pair differ."""
        text = "".join(f"(declare-const {leaf} Bool)\n" for leaf in sorted(leaves))
        text += "\n".join(lines) + f"\n(assert (or false {' '.join(differences)}))\n(check-sat)\n"
        try:
            result = subprocess.run([self.solver, "-in", "-smt2", f"-T:{self.timeout_s}"], input=text,
                                    capture_output=True, text=True, timeout=self.timeout_s + 10).stdout.strip()
        except subprocess.TimeoutExpired:
            result = "timeout"
        if result == "unsat":
            self.proved += 1
            return True
        if result == "sat":
            self.refuted += 1
        else:
            self.undecided += 1
        return False

    def equal(self, net_a, tag_a, net_b, tag_b, inverted=False):
        lines = []
        leaves = set()
        done = {}
        term_a = self.cone(tag_a, net_a, lines, leaves, done)
        term_b = self.cone(tag_b, net_b, lines, leaves, done)
        if inverted:
            term_b = f"(not {term_b})"
        return self.solve(lines, leaves, [f"(not (= {term_a} {term_b}))"])


class Overlay:
    """Values of a netlist's nets where some nets or load pins read other
    values, as a patch at the point of change would make them; nets outside
    the fan-out of those keep the simulation's values."""

    def __init__(self, simulation, net_over, pin_over):
        self.simulation = simulation
        self.netlist = simulation.netlist
        self.net_over = net_over
        self.pin_over = pin_over
        self.values = {}
        self.depending = {}

    def depends(self, net):
        stack = [self.netlist.resolve(net)]
        while stack:
            current = stack[-1]
            if current in self.depending:
                stack.pop()
                continue
            if current in self.net_over:
                self.depending[current] = True
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.depending[current] = False
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            ref, connections = self.netlist.cells[name]
            if is_leaf(ref, self.simulation.storing):
                self.depending[current] = False
                stack.pop()
                continue
            inputs = [(p, self.netlist.resolve(n)) for p, n in connections.items()
                      if self.simulation.pins[ref].get(p) == "input"]
            waiting = [n for p, n in inputs if (name, p) not in self.pin_over and n not in self.depending]
            if waiting:
                stack.extend(waiting)
                continue
            self.depending[current] = any((name, p) in self.pin_over or self.depending[n] for p, n in inputs)
            stack.pop()
        return self.depending[self.netlist.resolve(net)]

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.net_over:
            return self.net_over[net]
        if not self.depends(net):
            return self.simulation.value(net)
        if net in self.values:
            return self.values[net]
        name, pin = self.netlist.driver[net]
        ref, connections = self.netlist.cells[name]
        environment = {}
        for p, n in connections.items():
            if self.simulation.pins[ref].get(p) == "input":
                environment[p] = self.pin_over[(name, p)] if (name, p) in self.pin_over else self.value(n)
        for other in re.findall(r"[A-Z]\w*", " ".join(self.simulation.pins[ref])):
            environment.setdefault(other, 0)
        self.values[net] = eval(self.simulation.functions[ref][pin], {}, environment) & self.simulation.mask
        return self.values[net]

    def input(self, name, pin):
        """The value at a cell's input pin."""
        if (name, pin) in self.pin_over:
            return self.pin_over[(name, pin)]
        return self.value(self.netlist.cells[name][1][pin])


class Fanout:
    """Register and macro pins that a net or a load pin reaches through
    gates, and the nets of a cone."""

    def __init__(self, netlist, pins, storing):
        self.netlist = netlist
        self.pins = pins
        self.storing = storing
        self.reached = {}

    def outputs(self, name):
        ref, connections = self.netlist.cells[name]
        return [self.netlist.resolve(n) for p, n in connections.items() if self.pins[ref].get(p) == "output"]

    def of_load(self, name, pin):
        ref = self.netlist.cells[name][0]
        if is_leaf(ref, self.storing):
            return frozenset([(name, pin)])
        result = set()
        for net in self.outputs(name):
            result |= self.of_net(net)
        return frozenset(result)

    def of_net(self, net):
        net = self.netlist.resolve(net)
        if net not in self.reached:
            self.reached[net] = frozenset()
            result = set()
            for name, pin in self.netlist.loads.get(net, []):
                result |= self.of_load(name, pin)
            self.reached[net] = frozenset(result)
        return self.reached[net]

    def cone(self, net):
        """Nets of a cone back to its leaves, the leaves' own nets included."""
        result = []
        seen = set()
        stack = [self.netlist.resolve(net)]
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("1'"):
                continue
            seen.add(current)
            result.append(current)
            if current in self.netlist.driver:
                name, pin = self.netlist.driver[current]
                ref, connections = self.netlist.cells[name]
                if not is_leaf(ref, self.storing):
                    stack.extend(self.netlist.resolve(n) for p, n in connections.items()
                                 if self.pins[ref].get(p) == "input")
        return result

    def root(self, net):
        """The net behind a net's buffers."""
        net = self.netlist.resolve(net)
        while net in self.netlist.driver:
            name, pin = self.netlist.driver[net]
            ref, connections = self.netlist.cells[name]
            if not is_buffer(ref):
                break
            net = self.netlist.resolve(connections["A"])
        return net


def matches(name, patterns):
    """Names with * as the only wildcard, so that brackets stand for themselves."""
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


def def_instances(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s", line)
            if match:
                names.add(match.group(1).replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--solver-timeout", type=int, default=60)
    args = parser.parse_args()

    pins, functions, formulas, storing = read_liberty(args.liberty)
    old = Netlist(args.old, pins)
    new = Netlist(args.new, pins)
    placed = def_instances(args.def_file)
    old_values = Simulation(old, pins, functions, storing, args.patterns, 1)
    prover = Prover({"old": old, "new": new}, pins, formulas, storing, args.solver, args.solver_timeout)
    new_values = Simulation(new, pins, functions, storing, args.patterns, 1)

    # nets of the released layout by value; equal values make a candidate,
    # which the solver then proves or refutes
    released = {}
    for name, (ref, connections) in sorted(old.cells.items()):
        if is_leaf(ref, storing) or ref.startswith("sky130_fd_sc_hd__conb") or is_buffer(ref):
            continue
        if name not in placed:
            continue
        for pin, net in sorted(connections.items()):
            if pins[ref].get(pin) != "output":
                continue
            candidates = released.setdefault(old_values.value(net), [])
            if len(candidates) < 4:
                candidates.append((name, pin, net))

    # registers named for the change
    targets = []
    for name, (ref, connections) in sorted(new.cells.items()):
        if ref in storing and matches(name, args.registers):
            targets.append(name)
    unmatched = [p for p in args.registers if not any(matches(t, [p]) for t in targets)]
    if unmatched:
        raise SystemExit(f"eco_cones: no register of the new netlist matches {unmatched}")

    edits = []
    proved = {}
    taken = {}
    added = {}
    counter = [0]
    changed = []
    unchanged = []

    def source(net):
        """Where the database finds the function of a net of the new netlist."""
        net = new.resolve(net)
        if net in ("1'b0", "1'h0"):
            return ("const", "0")
        if net in ("1'b1", "1'h1"):
            return ("const", "1")
        if net not in new.driver:
            if net not in new.ports:
                raise SystemExit(f"eco_cones: net {net} of the new netlist has no driver")
            return ("port", net)
        name, pin = new.driver[net]
        ref, connections = new.cells[name]
        if is_buffer(ref):
            return source(connections["A"])
        if ref.startswith("sky130_fd_sc_hd__conb"):
            return ("const", "1" if pin == "HI" else "0")
        if is_leaf(ref, storing):
            if name not in old.cells and not matches(name, args.registers):
                raise SystemExit(f"eco_cones: register {name} is new but not named for the change")
            if name in old.cells and name not in placed:
                raise SystemExit(f"eco_cones: register {name} is not in the released layout")
            return ("pin", name, pin)
        if net in proved:
            return proved[net]
        value = new_values.value(net)
        for old_name, old_pin, old_net in released.get(value, []):
            if prover.equal(net, "new", old_net, "old"):
                taken[(old_name, old_pin)] = True
                proved[net] = ("pin", old_name, old_pin)
                return proved[net]
        # the complement of a net of the layout costs one inverter
        for old_name, old_pin, old_net in released.get(value ^ new_values.mask, []):
            if prover.equal(net, "new", old_net, "old", inverted=True):
                taken[(old_name, old_pin)] = True
                counter[0] += 1
                instance = f"{args.prefix}_{counter[0]}"
                edits.append(["cell", instance, "sky130_fd_sc_hd__inv_1", "complement of " + old_name])
                edits.append(["connect", instance, "A", "pin", old_name, old_pin])
                added[net] = (instance, "Y")
                proved[net] = ("pin", instance, "Y")
                return proved[net]
        if net not in added:
            counter[0] += 1
            instance = f"{args.prefix}_{counter[0]}"
            added[net] = (instance, pin)
            inputs = []
            for input_pin, input_net in sorted(connections.items()):
                if pins[ref].get(input_pin) == "input":
                    inputs.append((input_pin, source(input_net)))
            edits.append(["cell", instance, ref, name])
            for input_pin, origin in inputs:
                edits.append(["connect", instance, input_pin] + list(origin))
        return ("pin",) + added[net]

    def clock_peers(name, connections):
        """Registers of the layout on the same clock and gate in the new
        netlist, in the same unit where there are any."""
        clock = new.resolve(connections.get("CLK", ""))
        peers = sorted(load for load, pin in new.loads.get(clock, [])
                       if pin == "CLK" and load != name and load in old.cells and load in placed)
        if not peers:
            raise SystemExit(f"eco_cones: no register of the released layout shares the clock of {name}")
        unit = name.split(".")[0]
        same_unit = [p for p in peers if p.split(".")[0] == unit]
        return same_unit or peers

    def data_pins_of(name):
        ref, connections = new.cells[name]
        return sorted(p for p in connections if pins[ref].get(p) == "input" and p not in ("CLK", "GATE", "GATE_N", "CLK_N"))

    # changed registers: the data pins whose function differs
    differing = []
    for name in targets:
        if name not in old.cells:
            continue
        ref, connections = new.cells[name]
        old_ref, old_connections = old.cells[name]
        pins_differing = [p for p in data_pins_of(name)
                          if p not in old_connections
                          or old_values.value(old_connections[p]) != new_values.value(connections[p])
                          or not prover.equal(connections[p], "new", old_connections[p], "old")]
        if pins_differing:
            changed.append(name)
            differing.extend((name, p) for p in pins_differing)
        else:
            unchanged.append(name)

    # patches at the point of change: one gate, or one gate's cone, in place
    # of a net of the layout (the root behind its buffers) makes the new
    # function of every register that the net reaches. Two kinds are tried:
    # a gate of the new netlist that reads a net equal to the one that it
    # replaces, and one more term of a new register.
    fanout = Fanout(old, pins, storing)
    new_fanout = Fanout(new, pins, storing)
    new_register_outputs = {}
    for name in targets:
        if name not in old.cells:
            ref, connections = new.cells[name]
            for pin, net in connections.items():
                if pins[ref].get(pin) == "output":
                    new_register_outputs[new.resolve(net)] = name

    def matched(net):
        net = new.resolve(net)
        if net.startswith("1'") or net not in new.driver:
            return True
        name, pin = new.driver[net]
        ref = new.cells[name][0]
        return is_leaf(ref, storing) or is_buffer(ref) and matched(new.cells[name][1]["A"]) \
            or new_values.value(net) in released

    def frontier(net):
        """Nets of the layout's functions at which the new gates of a cone start."""
        result = set()
        stack = [new.resolve(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            name, pin = new.driver[current]
            ref, connections = new.cells[name]
            for input_pin, input_net in connections.items():
                if pins[ref].get(input_pin) != "input":
                    continue
                input_net = new.resolve(input_net)
                if matched(input_net):
                    result.add(input_net)
                else:
                    stack.append(input_net)
        return result

    operations = {
        "or": ("sky130_fd_sc_hd__or2_1", "A", "B", lambda a, b: a | b),
        "and": ("sky130_fd_sc_hd__and2_1", "A", "B", lambda a, b: a & b),
        "or_not": ("sky130_fd_sc_hd__or2b_1", "A", "B_N", lambda a, b: a | (b ^ new_values.mask)),
        "and_not": ("sky130_fd_sc_hd__and2b_1", "B", "A_N", lambda a, b: a & (b ^ new_values.mask)),
    }

    def key_value(root, key):
        if key[0] == "new":
            return new_values.value(key[1])
        return operations[key[1]][3](old_values.value(root), new_values.value(key[2]))

    def key_term(root, key):
        if key[0] == "new":
            return lambda lines, leaves, done: prover.cone("new", key[1], lines, leaves, done)
        symbol = {"or": "or", "and": "and", "or_not": "or", "and_not": "and"}[key[1]]
        inverted = key[1].endswith("_not")

        def term(lines, leaves, done):
            first = prover.cone("old", root, lines, leaves, done)
            second = prover.cone("new", key[2], lines, leaves, done)
            return f"({symbol} {first} {'(not ' + second + ')' if inverted else second})"
        return term

    options = {}
    for name, pin in differing:
        old_net = old.cells[name][1][pin]
        new_net = new.cells[name][1][pin]
        target = new_values.value(new_net)
        by_value = {}
        for net in fanout.cone(old_net):
            by_value.setdefault(old_values.value(net), set()).add(fanout.root(net))
        candidates = set()
        starts = set()
        for net in new_fanout.cone(new_net):
            if matched(net):
                continue
            for start in frontier(net):
                starts.add(start)
                for root in by_value.get(new_values.value(start), ()):
                    candidates.add((root, ("new", net)))
        terms = sorted(n for n in new_fanout.cone(new_net) if n in new_register_outputs)
        for start in sorted(starts):
            for root in sorted(by_value.get(new_values.value(start), ())):
                for operation in operations:
                    for term in terms:
                        candidates.add((root, ("op", operation, term)))
        for candidate in sorted(candidates):
            if Overlay(old_values, {candidate[0]: key_value(*candidate)}, {}).input(name, pin) == target:
                options.setdefault(candidate, set()).add((name, pin))

    def cost(key):
        """Gates that a patch adds: one for a term, and for a gate of the
        new netlist those of its cone that the layout lacks."""
        if key[0] == "op":
            return 1
        count = 0
        stack = [new.resolve(key[1])]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or matched(current):
                continue
            seen.add(current)
            count += 1
            name, pin = new.driver[current]
            ref, connections = new.cells[name]
            stack.extend(new.resolve(n) for p, n in connections.items() if pins[ref].get(p) == "input")
        return count

    def plan(root, key, group):
        """Where the gate goes: in front of the root's loads, its driver
        keeping a net of its own, where the root reaches nothing else;
        otherwise in front of the loads that reach only the group."""
        reached = fanout.of_net(root)
        if root in old.driver and reached <= group:
            return "split", [], reached
        moves = []
        stack = [root]
        while stack:
            net = stack.pop()
            for name, pin in sorted(old.loads.get(net, [])):
                pins_reached = fanout.of_load(name, pin)
                if not pins_reached & group:
                    continue
                if pins_reached <= group:
                    moves.append((name, pin, net))
                elif is_buffer(old.cells[name][0]):
                    stack.extend(fanout.outputs(name))
                else:
                    return None, f"load {name}/{pin} reaches registers outside the change", None
        affected = set()
        for name, pin, net in moves:
            affected |= fanout.of_load(name, pin)
        return "moves", moves, affected

    def check(root, key, kind, moves, affected):
        """The patch simulated and proved on every register pin that it reaches."""
        if kind == "split":
            overlay = Overlay(old_values, {root: key_value(root, key)}, {})
        else:
            overlay = Overlay(old_values, {}, {(n, p): key_value(root, key) for n, p, _ in moves})
        for name, pin in sorted(affected):
            if name not in new.cells or pin not in new.cells[name][1]:
                return f"{name}/{pin} has no counterpart in the new netlist"
            if overlay.input(name, pin) != new_values.value(new.cells[name][1][pin]):
                return f"{name}/{pin} differs in simulation"
        term = key_term(root, key)
        net_over = {root: term} if kind == "split" else {}
        pin_over = {} if kind == "split" else {(n, p): term for n, p, _ in moves}
        lines = []
        leaves = set()
        done = {}
        differences = []
        for name, pin in sorted(affected):
            if (name, pin) in pin_over:
                patched = pin_over[(name, pin)](lines, leaves, done)
            else:
                patched = prover.cone("patched", old.cells[name][1][pin], lines, leaves, done,
                                      base="old", net_over=net_over, pin_over=pin_over)
            wanted = prover.cone("new", new.cells[name][1][pin], lines, leaves, done)
            differences.append(f"(not (= {patched} {wanted}))")
        if not prover.solve(lines, leaves, differences):
            return "not proved"
        return None

    def driver_source(net):
        if net in old.driver:
            return ("pin",) + old.driver[net]
        return ("port", net)

    patched = set()
    patches = []
    remaining = set(differing)
    while remaining:
        ranked = sorted(((cost(candidate[1]) / len(cover & remaining), -len(cover & remaining), candidate)
                         for candidate, cover in options.items() if cover & remaining))
        if not ranked:
            break
        progress = False
        for _, _, (root, key) in ranked:
            group = frozenset(options[(root, key)] & remaining)
            kind, moves, affected = plan(root, key, group)
            if kind is None:
                patches.append(("refused", root, key, group, moves))
                options.pop((root, key))
                continue
            problem = check(root, key, kind, moves, affected)
            if problem:
                patches.append(("refused", root, key, group, problem))
                options.pop((root, key))
                continue
            # edits: the gate, then the split of the root or the moved loads
            if key[0] == "new":
                gates = {None: source(key[1])}
            else:
                cell, first, second, _ = operations[key[1]]
                gates = {}
                for net in sorted({root} if kind == "split" else {m[2] for m in moves}):
                    counter[0] += 1
                    instance = f"{args.prefix}_{counter[0]}"
                    edits.append(["cell", instance, cell, f"{key[1]} of {net} and {key[2]}"])
                    edits.append(["connect", instance, first] + list(driver_source(net)))
                    edits.append(["connect", instance, second] + list(source(key[2])))
                    added[f"patch:{instance}"] = (instance, "X")
                    gates[net] = ("pin", instance, "X")
            if kind == "split":
                gate = gates[None] if None in gates else gates[root]
                edits.append(["split"] + list(old.driver[root]) + list(gate[1:]))
            else:
                for name, pin, net in moves:
                    gate = gates[None] if None in gates else gates[net]
                    edits.append(["move", name, pin] + list(gate))
            patches.append((kind, root, key, group, len(moves) if kind == "moves" else len(affected)))
            patched |= {name for name, pin in group}
            remaining -= group
            progress = True
            break
        if not progress:
            break

    # registers that no patch serves take their whole new cone
    for name in targets:
        ref, connections = new.cells[name]
        if name in old.cells:
            if name in unchanged or name in patched:
                continue
            for pin in data_pins_of(name):
                edits.append(["data", name, pin] + list(source(connections[pin])))
        else:
            edits.append(["register", name, ref])
            for pin in data_pins_of(name):
                edits.append(["data", name, pin] + list(source(connections[pin])))
            edits.append(["clock", name] + clock_peers(name, connections))

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.new} against {args.old}\n")
        for edit in edits:
            out.write("\t".join(edit) + "\n")
    new_registers = sum(1 for e in edits if e[0] == "register")
    print(f"eco_cones: {len(targets)} registers named, {new_registers} new, {len(changed)} changed, "
          f"{len(unchanged)} unchanged; {len(added)} gates added, {len(taken)} taken from the layout; "
          f"solver: {prover.proved} proved, {prover.refuted} refuted, {prover.undecided} undecided")
    for name in unchanged:
        print(f"eco_cones: unchanged {name}")
    for kind, root, key, group, detail in patches:
        registers = sorted({name for name, pin in group})
        what = key[1] if key[0] == "new" else f"{key[1]} {key[2]}"
        if kind == "refused":
            print(f"eco_cones: refused {root} <- {what} for {len(registers)} registers: {detail}")
        else:
            print(f"eco_cones: patch {kind} at {root} <- {what}, {detail} "
                  f"{'register pins' if kind == 'split' else 'loads moved'}: {' '.join(registers)}")
    for name in changed:
        if name not in patched:
            print(f"eco_cones: whole cone of {name}: no net of the layout where one gate's cone gives its new function")


if __name__ == "__main__":
    main()
