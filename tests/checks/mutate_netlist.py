#!/usr/bin/env python3
"""Broken copies of a flat netlist or of its SDF, for showing that the checks fail."""

import argparse
import re
import sys


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"error: {error}")


def instance_pattern(name):
    escaped = re.escape(name)
    return re.compile(rf"(?:\\{escaped}\s|\b{escaped}\s*)\s*\((.*?)\);", re.S)


def swap_scan_links(args):
    text = read(args.netlist)
    members = {}
    for line in read(args.members).splitlines():
        chain, position, name = line.split(maxsplit=2)
        members[(int(chain), int(position))] = name
    flops = []
    for link in args.link:
        chain, position = (int(value) for value in link.split(":"))
        if (chain, position) not in members:
            sys.exit(f"error: chain {chain} has no flop at position {position}")
        flops.append(members[(chain, position)])

    spans = []
    for name in flops:
        match = instance_pattern(name).search(text)
        if not match:
            sys.exit(f"error: instance {name} not found")
        scan = re.search(r"\.SCD\((.*?)\)(?=\s*[,)])", match.group(1), re.S)
        if not scan:
            sys.exit(f"error: {name} has no SCD connection")
        start = match.start(1) + scan.start(1)
        spans.append((start, start + len(scan.group(1)), scan.group(1)))

    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = (text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:])
    print(f"swapped the scan inputs of {flops[0]} and {flops[1]}")
    return text


INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "Z", "COUT", "SUM"}
SEQUENTIAL = re.compile(r"__(s?e?df|s?dl)")


def plain(name):
    return name.lstrip("\\").strip()


def cells(text):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), plain(match.group(2))
        pins = [(pin.group(1), plain(pin.group(2)), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
                for pin in PIN.finditer(match.group(3))]
        instances[name] = (cell, pins)
        for pin, net, _, _ in pins:
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return instances, drivers


def find_flop(instances, flop):
    names = [name for name in instances if name == flop or name.startswith(flop + "$")]
    if len(names) != 1:
        sys.exit(f"error: {len(names)} instances named {flop}")
    return names[0]


def connection(instances, name, wanted):
    for pin, net, start, end in instances[name][1]:
        if pin == wanted:
            return net, start, end
    sys.exit(f"error: {name} has no {wanted} connection")


def tie_in_cone(args):
    text = read(args.netlist)
    instances, drivers = cells(text)
    flop = find_flop(instances, args.flop)
    if args.value not in ("1'b0", "1'b1"):
        sys.exit("error: give the value as 1'b0 or 1'b1")

    # copies of the net through buffers and inverters, with their inversion
    copies = {args.net: 0}
    growing = True
    while growing:
        growing = False
        for name, (cell, pins) in instances.items():
            kind = re.search(r"__(clkinv|inv|bufinv|clkbuf|buf|dlygate|dlymetal|clkdlybuf)\w*_\d+$", cell)
            if not kind:
                continue
            source = [net for pin, net, _, _ in pins if pin == "A"]
            output = [net for pin, net, _, _ in pins if pin in OUTPUT_PINS]
            if source and output and source[0] in copies and output[0] not in copies:
                copies[output[0]] = copies[source[0]] ^ ("inv" in kind.group(1))
                growing = True

    # the combinational cone of D, up to flops and ports
    ties = []
    seen = set()
    pending = [connection(instances, flop, "D")[0]]
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        cell, pins = instances[drivers[net]]
        if SEQUENTIAL.search(cell):
            continue
        for pin, source, start, end in pins:
            if pin in OUTPUT_PINS:
                continue
            if source in copies:
                value = "1'b1" if (args.value == "1'b1") != copies[source] else "1'b0"
                ties.append((start, end, value, f"{drivers[net]}/{pin}"))
            else:
                pending.append(source)
    if not ties:
        sys.exit(f"error: {args.net} does not reach the D input of {flop}")

    for start, end, value, pin in sorted(ties, reverse=True):
        text = text[:start] + value + text[end:]
    print(f"tied {args.net} to {args.value} at " + ", ".join(sorted(f"{pin} ({value})" for _, _, value, pin in ties)))
    return text


def rising_edge(args):
    text = read(args.netlist)
    instances, drivers = cells(text)
    flop = find_flop(instances, args.flop)
    clock, start, end = connection(instances, flop, "CLK")

    # a routed clock may pass a delay cell or buffer after the inverter, which stays
    delays = []
    while clock in drivers and re.search(r"__(clkbuf|buf|dlygate|dlymetal|clkdlybuf)\w*_\d+$",
                                         instances[drivers[clock]][0]):
        delays.append(drivers[clock])
        clock, start, end = connection(instances, drivers[clock], "A")
    inverter = drivers.get(clock)
    if inverter is None or not re.search(r"__(clk)?inv_", instances[inverter][0]):
        sys.exit(f"error: the clock of {flop} does not come from an inverter")
    source = connection(instances, inverter, "A")[0]
    through = f", through {', '.join(delays)}" if delays else ""
    print(f"clocked {flop} from {source}, before the inverter {inverter}{through}")
    return text[:start] + ("\\" + source + " " if not re.fullmatch(r"\w+", source) else source) + text[end:]


def retype(args):
    text = read(args.netlist)
    pattern = re.compile(rf"^(\s*){re.escape(args.cell)}(\s)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"error: no instance of {args.cell}")
    print(f"made the first {args.cell} a {args.into}")
    return text[: match.start()] + match.group(1) + args.into + match.group(2) + text[match.end():]


def sdf_delay(args):
    text = read(args.netlist)
    cells = list(re.finditer(r"\(INSTANCE ([^)]*)\)", text))
    names = [(match, match.group(1).replace("\\", "")) for match in cells]
    chosen = [(index, match) for index, (match, name) in enumerate(names)
              if name == args.instance or name.startswith(args.instance + "$")]
    if len(chosen) != 1:
        sys.exit(f"error: {len(chosen)} SDF cells named {args.instance}")
    index, match = chosen[0]
    end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
    source, sink = args.path.split()
    path = re.compile(rf"\(IOPATH {re.escape(source)} {re.escape(sink)} .*\)$", re.M)
    found = path.search(text, match.end(), end)
    if not found:
        sys.exit(f"error: {args.instance} has no IOPATH {args.path}")
    # the first triple of an IOPATH is the output's rise, the second its fall
    triples = list(re.finditer(r"\(([-\d.:]*)\)", found.group()))
    if len(triples) != 2:
        sys.exit(f"error: IOPATH {args.path} of {args.instance} has {len(triples)} triples, expected rise and fall")
    line = found.group()
    for position in reversed(range(2)):
        if args.edge != "both" and position != ("rise", "fall").index(args.edge):
            continue
        triple = triples[position]
        slower = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group()) + args.add:.4f}", triple.group())
        line = line[:triple.start()] + slower + line[triple.end():]
    print(f"made {args.path} of {args.instance} {args.add} ns slower on {args.edge}: {line}")
    return text[:found.start()] + line + text[found.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    swap = commands.add_parser("swap-scan-links", help="exchange the scan inputs of two chained flops")
    swap.add_argument("netlist")
    swap.add_argument("members", help="chain, position and flop on each line")
    swap.add_argument("output")
    swap.add_argument("--link", action="append", required=True, help="CHAIN:POSITION, twice")
    swap.set_defaults(run=swap_scan_links)

    change = commands.add_parser("retype", help="give the first instance of a cell another cell")
    change.add_argument("netlist")
    change.add_argument("output")
    change.add_argument("--cell", required=True)
    change.add_argument("--into", required=True)
    change.set_defaults(run=retype)

    tie = commands.add_parser("tie-in-cone", help="hold a net constant in the logic that feeds a flop's D input")
    tie.add_argument("netlist")
    tie.add_argument("output")
    tie.add_argument("--flop", required=True, help="flop instance, without the suffix that synthesis adds after $")
    tie.add_argument("--net", required=True)
    tie.add_argument("--value", default="1'b0")
    tie.set_defaults(run=tie_in_cone)

    edge = commands.add_parser("rising-edge", help="clock a falling-edge flop on the rising edge")
    edge.add_argument("netlist")
    edge.add_argument("output")
    edge.add_argument("--flop", required=True, help="flop instance, without the suffix that synthesis adds after $")
    edge.set_defaults(run=rising_edge)

    slower = commands.add_parser("sdf-delay", help="make one path of one instance slower in an SDF file")
    slower.add_argument("netlist", metavar="sdf")
    slower.add_argument("output")
    slower.add_argument("--instance", required=True, help="instance, without the suffix that synthesis adds after $")
    slower.add_argument("--path", required=True, help="input and output pin, as 'CLK Q'")
    slower.add_argument("--add", type=float, required=True, help="ns added to every value of the path")
    slower.add_argument("--edge", choices=("rise", "fall", "both"), default="both", help="output edge made slower")
    slower.set_defaults(run=sdf_delay)

    args = parser.parse_args()
    if args.command == "swap-scan-links" and len(args.link) != 2:
        sys.exit("error: give --link twice")
    text = args.run(args)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
