#!/usr/bin/env python3
"""Run the floorplan check on the placed layout and on broken copies of it."""

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
FLOW = os.environ.get("FLOORPLAN_FLOW", os.path.join(ROOT, "build", "flow"))
CASES = os.environ.get("FLOORPLAN_CASES", os.path.join(FLOW, "cases"))
DESIGN = "kingaroy_tpp"
LANES = os.environ.get("LANES", "6")


def copy_flow(case):
    folder = os.path.join(CASES, case)
    shutil.rmtree(folder, ignore_errors=True)
    for stage, files in (("floorplan", [f"{DESIGN}.def", "floorplan.rpt"]), ("place", [f"{DESIGN}.def"])):
        os.makedirs(os.path.join(folder, stage))
        for name in files:
            source = os.path.join(FLOW, stage, name)
            if not os.path.isfile(source):
                sys.exit(f"error: {source} not found; run the flow first")
            shutil.copy(source, os.path.join(folder, stage, name))
    shutil.copytree(os.path.join(FLOW, "sram"), os.path.join(folder, "sram"))
    shutil.copy(os.path.join(ROOT, "flow", "config.mk"), os.path.join(folder, "config.mk"))
    return folder


def edit(path, pattern, replacement, count=1):
    with open(path) as handle:
        text = handle.read()
    changed, made = re.subn(pattern, replacement, text, count=count, flags=re.M)
    if made == 0:
        sys.exit(f"error: case edit found nothing to change in {path}: {pattern}")
    with open(path, "w") as handle:
        handle.write(changed)


def placed(folder):
    return os.path.join(folder, "place", f"{DESIGN}.def")


def turn_pedestals(folder):
    edit(placed(folder), r"(u_ped_ram\.u_macro sky130_sram_\S+ \+ FIXED \( \d+ \d+ \)) FS", r"\1 N")


def pin_to_east(folder):
    path = placed(folder)
    with open(path) as handle:
        width = re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", handle.read()).group(1)
    edit(path, r"(?s)(- ahb_sel \+ NET .*?\+ PLACED \( )\d+( \d+ \))", rf"\g<1>{width}\2")


def cell_in_halo(folder):
    path = placed(folder)
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"g_lane\\\[0\\\]\.u_lane\.u_avg_ram\.u_macro \S+ \+ FIXED \( (\d+) (\d+) \)", text)
    x, y = int(match.group(1)), int(match.group(2))
    edit(path, r"(- \S+ sky130_fd_sc_hd__(?!tap)\S+ \+ (?:SOURCE \S+ )?\+ PLACED \( )\d+ \d+( \))",
         rf"\g<1>{x - 4000} {y + 20000}\2")


def break_chain(folder):
    edit(placed(folder), r"( \( \S+ SCD \))", "")


def drop_layout(folder):
    os.remove(placed(folder))


def cut_layout(folder):
    path = placed(folder)
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(text[: len(text) // 2])


def raise_top_layer(folder):
    edit(os.path.join(folder, "config.mk"), r"^MAX_ROUTING_LAYER = met4", "MAX_ROUTING_LAYER = met5")


def keep(folder):
    pass


# pending lists of the cases; None is the list of the repository
UTILIZATION_ROW = "check_floorplan.utilization   outline set by the macro rows\n"
NO_ROW = ""
PASSING_ROW = UTILIZATION_ROW + "check_floorplan.outline   strip not yet 4:1\n"
UNKNOWN_ROW = UTILIZATION_ROW + "check_floorplan.aspect   strip not yet 4:1\n"
BARE_ROW = "check_floorplan.utilization\n"
NO_FILE = False

CASE_LIST = [
    ("placed layout", keep, None, 0, "1 failed, 1 of them listed"),
    ("utilization miss listed", keep, UTILIZATION_ROW, 0,
     ("FAIL utilization: synthesized cells", "), listed as pending", "1 failed, 1 of them listed")),
    ("utilization miss not listed", keep, NO_ROW, 1, ("FAIL utilization: synthesized cells", "1 failed, 0 of them listed")),
    ("passing item listed", keep, PASSING_ROW, 0, "listed as pending, no longer needed"),
    ("pending row names no item", keep, UNKNOWN_ROW, 1, "names no item of the floorplan check"),
    ("pending row without a reason", keep, BARE_ROW, 1, "has no reason"),
    ("pending list missing", keep, NO_FILE, 1, "unreadable"),
    ("pedestal memory turned north", turn_pedestals, None, 1, "FAIL macros"),
    ("AHB pin on the east edge", pin_to_east, None, 1, "FAIL east edge"),
    ("cell inside a macro halo", cell_in_halo, None, 1, "FAIL keep-outs"),
    ("scan chain broken", break_chain, None, 1, "FAIL scan chains"),
    ("signals allowed on met5", raise_top_layer, None, 1, "FAIL routing layers"),
    ("placed layout missing", drop_layout, None, 1, "not found"),
    ("placed layout cut short", cut_layout, None, 1, "FAIL check_floorplan"),
]


def pending_option(folder, rows):
    if rows is None:
        return []
    path = os.path.join(folder, "pending")
    if rows is not NO_FILE:
        with open(path, "w") as handle:
            handle.write(rows)
    return ["--pending", path]


def main():
    passed = 0
    failed = 0
    for index, (title, change, rows, status, message) in enumerate(CASE_LIST):
        folder = copy_flow(f"case{index}")
        change(folder)
        run = subprocess.run(
            [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--flow", folder,
             "--config", os.path.join(folder, "config.mk"), "--design", DESIGN, "--lanes", LANES]
            + pending_option(folder, rows),
            capture_output=True, text=True, timeout=600)
        output = run.stdout + run.stderr
        messages = (message,) if isinstance(message, str) else message
        ok = run.returncode == status and all(text in output for text in messages)
        shown = "' and '".join(messages)
        print(f"{'PASS' if ok else 'FAIL'} {title}: exit {run.returncode}, expected {status} with '{shown}'")
        if not ok:
            print("\n".join("    " + line for line in output.splitlines()[-15:]))
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
