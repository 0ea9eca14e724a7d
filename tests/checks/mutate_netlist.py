#!/usr/bin/env python3
"""Broken copies of a flat netlist, for showing that the checks fail."""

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


def retype(args):
    text = read(args.netlist)
    pattern = re.compile(rf"^(\s*){re.escape(args.cell)}(\s)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"error: no instance of {args.cell}")
    print(f"made the first {args.cell} a {args.into}")
    return text[: match.start()] + match.group(1) + args.into + match.group(2) + text[match.end():]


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

    args = parser.parse_args()
    if args.command == "swap-scan-links" and len(args.link) != 2:
        sys.exit("error: give --link twice")
    text = args.run(args)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
