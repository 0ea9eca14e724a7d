#!/usr/bin/env python3
import argparse
import json
import os
import sys

from pending_list import PendingError, read_pending

PENDING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")
ITEMS = ("memory_power", "memory_prediction", "other_power", "cell_area")


class CheckError(Exception):
    pass


def read_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise CheckError(f"sign-off report {path} unreadable: {error}") from error
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise CheckError(f"sign-off report {path} has no figures")
    figures = {}
    for name in ("power_mw", "macro_power_mw", "cell_area_um2"):
        value = report["figures"].get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise CheckError(f"sign-off report {path} has no figure {name}")
        figures[name] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description="power and area of a sign-off run against the release targets")
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--pending", default=PENDING, help="list of known misses")
    parser.add_argument("--memory-mw", type=float, required=True, help="most memory power")
    parser.add_argument("--prediction-mw", type=float, required=True, help="predicted memory power")
    parser.add_argument("--prediction-tolerance", type=float, required=True, help="largest share off the prediction")
    parser.add_argument("--other-mw", type=float, required=True, help="most power outside the memories")
    parser.add_argument("--cell-area-um2", type=float, required=True, help="most standard-cell area")
    arguments = parser.parse_args()

    try:
        pending = read_pending(arguments.pending, "check_targets", ITEMS, "item of the target check")
        figures = read_figures(arguments.report)
    except (CheckError, PendingError) as error:
        print(f"error: {error}")
        return 1

    memory = figures["macro_power_mw"]
    other = figures["power_mw"] - memory
    area = figures["cell_area_um2"]
    off = abs(memory - arguments.prediction_mw) / arguments.prediction_mw
    results = [
        ("memory_power", memory <= arguments.memory_mw, f"{memory:.1f} mW against at most {arguments.memory_mw:.1f} mW"),
        ("memory_prediction", off <= arguments.prediction_tolerance,
         f"{memory:.1f} mW is {100 * off:.1f}% off the predicted {arguments.prediction_mw:.1f} mW, "
         f"against at most {100 * arguments.prediction_tolerance:.0f}%"),
        ("other_power", other <= arguments.other_mw, f"{other:.1f} mW outside the memories against at most {arguments.other_mw:.1f} mW"),
        ("cell_area", area <= arguments.cell_area_um2, f"{area:,.0f} um2 against at most {arguments.cell_area_um2:,.0f} um2"),
    ]

    passed = failed = listed = 0
    for item, ok, detail in results:
        reason = pending.get(item)
        if ok:
            passed += 1
            print(f"PASS {item}: {detail}")
            if reason:
                print(f"    listed as pending, no longer needed: {reason}")
        elif reason:
            failed += 1
            listed += 1
            print(f"FAIL {item}: {detail}, listed as pending")
            print(f"    {reason}")
        else:
            failed += 1
            print(f"FAIL {item}: {detail}")
    print(f"{passed} passed, {failed} failed, {listed} of them listed")
    return 0 if failed == listed else 1


if __name__ == "__main__":
    sys.exit(main())
