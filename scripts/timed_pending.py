#!/usr/bin/env python3
"""Prints the shortest fmt_clk high phase that the pending list accepts at one
corner as a miss of the timed switch check's floor, or nothing where the list
accepts none.

usage: timed_pending.py --pending FILE --check NAME --corner ss|ff

The row is NAME.high_phase, and its reason opens with the shortest high phase
of each corner that misses the floor, as 'shortest high phase ss 6.142 ns, ff
6.176 ns' (one corner or both), followed by the rest of the reason. Fails on
an unreadable list, a row under NAME that names another item, or a row whose
reason does not open so."""
import argparse
import re
import sys

from pending_list import PendingError, read_pending

CORNERS = ("ss", "ff")
OPENING = re.compile(r"shortest high phase ((?:(?:ss|ff) [0-9]+\.[0-9]+ ns)(?:, (?:ss|ff) [0-9]+\.[0-9]+ ns)?)(?=[ ,;:(])")


def listed(reason):
    match = OPENING.match(reason)
    if not match:
        raise PendingError(f"the reason does not open with 'shortest high phase CORNER FIGURE ns': {reason}")
    figures = {}
    for item in match.group(1).split(", "):
        corner, figure, _ = item.split()
        if corner in figures:
            raise PendingError(f"corner {corner} named twice: {reason}")
        figures[corner] = float(figure)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", required=True, help="list of known misses")
    parser.add_argument("--check", required=True, help="check name, the row's key before '.high_phase'")
    parser.add_argument("--corner", required=True, choices=CORNERS)
    arguments = parser.parse_args()
    try:
        pending = read_pending(arguments.pending, arguments.check, {"high_phase"}, "item of the timed switch check")
        reason = pending.get("high_phase")
        figures = listed(reason) if reason is not None else {}
    except PendingError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if arguments.corner in figures:
        print(f"{figures[arguments.corner]:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
