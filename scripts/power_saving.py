#!/usr/bin/env python3
# Standard-cell power saving between two layouts
import argparse
import json
import math
import os
import re
import sys

from workload_table import CELL_GROUPS as CELL_FIGURES

TOTAL = re.compile(r"^(?P<mw>[\d.]+) mW on the run (?P<run>\S+), mode (?P<mode>\S+), corner (?P<corner>\S+)")


class SavingError(Exception):
    pass


def read_run(path):
    """Standard-cell power, window and workload of one sign-off power run."""
    if not os.path.isfile(path):
        raise SavingError(f"{path} is missing")
    try:
        with open(path) as stream:
            report = json.load(stream)
        check = report["checks"]["power"]
        figures = report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SavingError(f"{path} has no power check: {error}")
    if check.get("status") != "pass":
        raise SavingError(f"{path}: the power check did not pass ({check.get('status')})")
    values = {}
    for name in CELL_FIGURES + ("workload_ns",):
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise SavingError(f"{path} has no figure {name}")
        values[name] = float(value)
    total = next((item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"), "")
    match = TOTAL.match(total)
    if not match:
        raise SavingError(f"{path}: unread power total '{total}'")
    layouts = sorted(name for name in report.get("inputs", {}) if name.endswith(".def"))
    values["layout"] = ", ".join(layouts) or "no layout named"
    values["cells_mw"] = sum(values[name] for name in CELL_FIGURES)
    values["run"] = match.group("run")
    values["mode"] = match.group("mode")
    values["corner"] = match.group("corner")
    return values


def main():
    parser = argparse.ArgumentParser(description="Compare the standard-cell power of two sign-off power runs.")
    parser.add_argument("--before", required=True, help="report.json of the older layout's power run")
    parser.add_argument("--after", required=True, help="report.json of the newer layout's power run")
    parser.add_argument("--before-name", default="release 1.3")
    parser.add_argument("--after-name", default="release 1.4")
    arguments = parser.parse_args()

    try:
        before = read_run(arguments.before)
        after = read_run(arguments.after)
        for name, run in ((arguments.before_name, before), (arguments.after_name, after)):
            print(f"power_saving: {name}: standard cells {run['cells_mw']:.4f} mW (sequential "
                  f"{run['sequential_power_mw']:.4f}, combinational {run['combinational_power_mw']:.4f}, clock "
                  f"{run['clock_power_mw']:.4f}) on the run {run['run']}, {run['workload_ns']:g} ns, "
                  f"{run['mode']} at {run['corner']}, layout {run['layout']}")

        # Compare only the same stimulus, window and corner
        for key in ("run", "workload_ns", "mode", "corner"):
            if before[key] != after[key]:
                raise SavingError(f"the runs differ in {key}: {before[key]} against {after[key]}")
        if before["cells_mw"] <= 0.0:
            raise SavingError(f"{arguments.before_name} draws no standard-cell power")
    except SavingError as error:
        print(f"power_saving: FAIL {error}")
        return 1

    saving = before["cells_mw"] - after["cells_mw"]
    share = 100.0 * saving / before["cells_mw"]
    print(f"power_saving: saving {saving:.4f} mW, {share:.3f}% of {arguments.before_name}'s standard-cell power")
    if saving <= 0.0:
        print(f"power_saving: FAIL {arguments.after_name} saves no standard-cell power on the run {before['run']}")
        return 1
    print("power_saving: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
