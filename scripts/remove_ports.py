#!/usr/bin/env python3
"""Copy a flat structural netlist with some output ports turned into wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"error: {error}")

    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"error: module {args.top} not found in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"error: {port} is not a port of {args.top}")
    kept = [name for name in names if name not in args.port]
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in args.port:
        declaration = rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;"
        text, count = re.subn(declaration, rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"error: no output declaration of {port} in {args.netlist}")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
