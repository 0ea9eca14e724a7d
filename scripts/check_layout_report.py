#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from pending_list import PendingError, read_pending

GATES = {
    "drc": ["router_drc"],
    "layout": ["macros", "supply", "open_nets"],
    "timing": ["unmatched_constraints", "unconstrained_endpoints", "setup_slack", "hold_slack"],
}
ORDER = [gate for kind in ("drc", "layout", "timing") for gate in GATES[kind]]

# offenders of these gates name no corner, so each mode repeats them at every corner
DISTINCT = {"unmatched_constraints", "unconstrained_endpoints"}

SHOWN = 5


class Gate:
    def __init__(self, name):
        self.name = name
        self.count = 0
        self.largest = 0
        self.offenders = []
        self.notes = []
        self.broken = []

    def offender(self, text):
        if self.name in DISTINCT and text in self.offenders:
            return
        self.offenders.append(text)


# a missing, unfinished or unreadable result breaks every gate of its session
def read_part(kind, path, gates):
    log = path.with_suffix(".log")
    if not path.exists():
        return f"no result in {path} (see {log})"
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "done":
        return f"result {path} is unfinished (see {log})"
    counts = {}
    found = {name: Gate(name) for name in GATES[kind]}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split(" ", 2)
        if len(fields) < 3 or fields[1] not in found:
            return f"unparsed line {number} in {path}: {line}"
        word, name, value = fields
        if word == "gate":
            if not value.isdigit() or name in counts:
                return f"unparsed line {number} in {path}: {line}"
            counts[name] = int(value)
        elif word == "offender":
            found[name].offender(value)
        elif word == "note" and value == "broken":
            found[name].broken.append(f"input unreadable in {path}")
        elif word == "note":
            found[name].notes.append(value)
        else:
            return f"unparsed line {number} in {path}: {line}"
    missing = [name for name in GATES[kind] if name not in counts]
    if missing:
        return f"result {path} has no count for {', '.join(missing)}"
    for name, gate in found.items():
        merged = gates[name]
        merged.count += counts[name]
        merged.largest = max(merged.largest, counts[name])
        merged.notes += gate.notes
        merged.broken += gate.broken
        for text in gate.offenders:
            merged.offender(text)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--kinds", default="drc,layout,timing", help="sessions whose gates are judged")
    parser.add_argument("parts", nargs="+", help="KIND:RESULT, KIND one of drc, layout, timing")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending, "check_layout", ORDER, "gate of the layout check")
    except PendingError as error:
        print(f"error: pending list: {error}")
        return 2

    judged = args.kinds.split(",")
    if any(kind not in GATES for kind in judged):
        print(f"error: --kinds {args.kinds} names no session kind")
        return 2
    order = [name for name in ORDER if any(name in GATES[kind] for kind in judged)]
    gates = {name: Gate(name) for name in order}
    run = set()
    for part in args.parts:
        kind, _, path = part.partition(":")
        if kind not in judged or not path:
            print(f"error: part {part} is not KIND:RESULT with KIND one of {args.kinds}")
            return 2
        run.add(kind)
        problem = read_part(kind, Path(path), gates)
        if problem:
            for name in GATES[kind]:
                gates[name].broken.append(problem)
    for kind in judged:
        if kind not in run:
            for name in GATES[kind]:
                gates[name].broken.append(f"no {kind} session was run")

    lines = []
    failed = 0
    for name in order:
        gate = gates[name]
        count = max(len(gate.offenders), gate.largest) if name in DISTINCT else gate.count
        if gate.broken:
            failed += 1
            lines.append(f"FAIL {name} {count + len(gate.broken)}")
            lines += [f"    could not run: {text}" for text in gate.broken]
        elif count == 0:
            lines.append(f"PASS {name}")
            if name in pending:
                lines.append(f"    listed as pending, no longer needed: {pending[name]}")
        elif name in pending:
            lines.append(f"PENDING {name} {count}")
            lines.append(f"    {pending[name]}")
        else:
            failed += 1
            lines.append(f"FAIL {name} {count}")
        lines += [f"    {text}" for text in gate.notes]
        lines += [f"    {text}" for text in gate.offenders[:SHOWN]]
        if len(gate.offenders) > SHOWN:
            lines.append(f"    and {len(gate.offenders) - SHOWN} more")
    lines.append(f"check_layout: {len(order) - failed} gates passed or pending, {failed} failed")

    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
