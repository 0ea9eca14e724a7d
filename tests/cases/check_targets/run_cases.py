#!/usr/bin/env python3
import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "scripts", "check_targets.py")
LIMITS = ["--memory-mw", "119.8", "--prediction-mw", "118.0", "--prediction-tolerance", "0.05",
          "--other-mw", "108.0", "--cell-area-um2", "630050"]
MET = {"power_mw": 220.0, "macro_power_mw": 118.0, "cell_area_um2": 600000.0}
LISTED = "check_targets.memory_power   above the target\n"


def run(folder, figures, pending):
    report = os.path.join(folder, "report.json")
    if figures is not None:
        with open(report, "w") as handle:
            handle.write(figures if isinstance(figures, str) else json.dumps({"figures": figures}))
    pending_file = os.path.join(folder, "pending")
    with open(pending_file, "w") as handle:
        handle.write(pending)
    result = subprocess.run([sys.executable, SCRIPT, "--report", report, "--pending", pending_file] + LIMITS,
                            capture_output=True, text=True)
    return result.returncode, result.stdout


# name, figures, pending list, exit status, lines the output must hold
CASES = [
    ("every target met", MET, "", 0, ("0 failed",)),
    ("memory power over, not listed", dict(MET, power_mw=221.0, macro_power_mw=121.0), "", 1, ("FAIL memory_power",)),
    ("memory power over, listed", dict(MET, power_mw=221.0, macro_power_mw=121.0), LISTED, 0,
     ("FAIL memory_power", "listed as pending", "1 of them listed")),
    ("prediction missed", dict(MET, power_mw=210.0, macro_power_mw=108.0), "", 1, ("FAIL memory_prediction",)),
    ("area over", dict(MET, cell_area_um2=700000.0), "", 1, ("FAIL cell_area",)),
    ("other power over", dict(MET, power_mw=230.0), "", 1,
     ("FAIL other_power",)),
    ("listed and met", MET, LISTED, 0, ("no longer needed",)),
    ("report missing", None, "", 1, ("unreadable",)),
    ("report cut", '{"figures": {"power_mw": 25', "", 1, ("unreadable",)),
    ("figure missing", {"power_mw": 250.0, "cell_area_um2": 600000.0}, "", 1, ("no figure macro_power_mw",)),
    ("pending row without reason", MET, "check_targets.cell_area\n", 1, ("has no reason",)),
    ("pending row of no item", MET, "check_targets.leakage   reason\n", 1, ("names no item",)),
]


def main():
    failures = 0
    for name, figures, pending, status, expected in CASES:
        with tempfile.TemporaryDirectory() as folder:
            code, output = run(folder, figures, pending)
        missing = [line for line in expected if line not in output]
        if code != status or missing:
            failures += 1
            print(f"error: case '{name}' gave exit {code} (expected {status}), missing {missing}:\n{output}")
        else:
            print(f"case '{name}': exit {code} as expected")
    print(f"{len(CASES) - failures} of {len(CASES)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
