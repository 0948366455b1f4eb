#!/usr/bin/env python3
# Power and supply table of the bench workloads
import argparse
import json
import os
import re
import sys

SCALE = 1.25
CELL_GROUPS = ("sequential_power_mw", "combinational_power_mw", "clock_power_mw")
DROP = re.compile(r"^(?P<pct>[\d.]+) % \(at most (?P<limit>[\d.]+)\), (?P<mv>[\d.]+) mV at ")
WINDOW = re.compile(r"^activity is counted from (?P<start>[\d.]+) to (?P<end>[\d.]+) ns")
DENSITY = re.compile(r"^(?P<layer>\w+)\s+(?P<pct>[\d.]+)% of the DC limit \((?P<limit>[^)]*)\) at (?P<net>\w+) ")
LIMIT = re.compile(r"against (?P<limit>[\d.]+)%")


class TableError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    return open(path).read()


def signoff(folder):
    """Power groups, window and each rail's drop from one power and IR run."""
    path = os.path.join(folder, "signoff", "report.json")
    try:
        report = json.loads(read(path))
        figures = report["figures"]
        checks = report["checks"]
    except (ValueError, KeyError) as error:
        raise TableError(f"{path} cannot be read: {error}")
    result = {}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw") + CELL_GROUPS:
        if not isinstance(figures.get(name), (int, float)):
            raise TableError(f"{path} has no figure {name}")
        result[name] = figures[name]
    for check in ("power", "ir"):
        if check not in checks:
            raise TableError(f"{path} holds no {check} check")
        result[f"{check}_status"] = checks[check]["status"]
    windows = [WINDOW.match(note) for note in checks["power"].get("notes", [])]
    windows = [match for match in windows if match]
    if len(windows) != 1:
        raise TableError(f"{path} gives no single activity window for power")
    result["window"] = (float(windows[0]["start"]), float(windows[0]["end"]))
    rails = {}
    for item in checks["ir"].get("items", []):
        if not item["name"].startswith("drop/"):
            raise TableError(f"{path}: unread IR item {item['name']}: {item['text']}")
        match = DROP.match(item["text"])
        if not match:
            raise TableError(f"{path}: unread IR item {item['name']}: {item['text']}")
        rails[item["name"][5:]] = (float(match["pct"]), float(match["mv"]), float(match["limit"]), item["status"])
    if set(rails) != {"VDD", "VSS"}:
        raise TableError(f"{path} gives the drop on {', '.join(sorted(rails)) or 'no rail'}, not on VDD and VSS")
    result["rails"] = rails
    return result


def current(folder):
    """The worst layer or via at 1.25 times the current, and the check's limit."""
    worst = None
    path = os.path.join(folder, "checks", "current", "worst.txt")
    for number, line in enumerate(read(path).splitlines(), 1):
        match = DENSITY.match(line)
        if not match:
            raise TableError(f"{path} line {number} is unread: {line}")
        if worst is None or float(match["pct"]) > worst[0]:
            worst = (float(match["pct"]), match["layer"], match["net"])
    if worst is None:
        raise TableError(f"{path} lists no layer")
    log = os.path.join(folder, "current.log")
    verdicts = [line for line in read(log).splitlines() if line.startswith("check_current: worst ")]
    if len(verdicts) != 1 or not LIMIT.search(verdicts[0]):
        raise TableError(f"{log} states no single worst figure with its limit")
    return worst + (float(LIMIT.search(verdicts[0])["limit"]), "check_current: pass" in read(log))


def idle(folder):
    """The paused chip's cell power against the workload's, and the limit it was held to."""
    path = os.path.join(folder, "idle", "idle_power.txt")
    values = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise TableError(f"{path} line {number} is unread: {line}")
        try:
            values[fields[0]] = float(fields[1])
        except ValueError:
            raise TableError(f"{path} line {number} is unread: {line}")
    for name in ("workload_cell_mw", "idle_cell_mw", "idle_power_ratio_pct"):
        if name not in values:
            raise TableError(f"{path} has no {name}")
    log = os.path.join(folder, "idle.log")
    text = read(log)
    if f"FIGURE idle_power_ratio_pct {values['idle_power_ratio_pct']:.2f}" not in text:
        raise TableError(f"{log} does not print the ratio of {path}")
    values["passed"] = "check_idle: pass" in text
    return values


def main():
    parser = argparse.ArgumentParser(description="Table of power, IR drop, current density and idle power by workload.")
    parser.add_argument("--workload", action="append", required=True, metavar="NAME=FOLDER")
    arguments = parser.parse_args()

    columns = []
    try:
        for entry in arguments.workload:
            name, separator, folder = entry.partition("=")
            if not separator or not name or not folder:
                raise TableError(f"give --workload NAME=FOLDER, not {entry}")
            print(f"workload_table: reading {name} from {folder}")
            columns.append((name, signoff(folder), current(folder), idle(folder)))
    except TableError as error:
        print(f"workload_table: FAIL {error}")
        return 1

    # One row for each figure, one column for each workload
    rows = [("", [name for name, *_ in columns], "Limit")]
    rows.append(("Window (ns)", [f"{s['window'][0]:.0f} to {s['window'][1]:.0f}" for _, s, _, _ in columns], ""))
    rows.append(("Total power (mW)", [f"{s['power_mw']:.2f}" for _, s, _, _ in columns], ""))
    rows.append(("Standard cells (mW)", [f"{sum(s[g] for g in CELL_GROUPS):.2f}" for _, s, _, _ in columns], ""))
    rows.append(("  of which clock (mW)", [f"{s['clock_power_mw']:.2f}" for _, s, _, _ in columns], ""))
    rows.append(("Macros (mW)", [f"{s['macro_power_mw']:.2f}" for _, s, _, _ in columns], ""))
    rows.append(("Pads (mW)", [f"{s['pad_power_mw']:.2f}" for _, s, _, _ in columns], ""))
    for rail in ("VDD", "VSS"):
        limit = columns[0][1]["rails"][rail][2]
        rows.append((f"IR drop {rail}, simulated load", [f"{s['rails'][rail][0]:.3f}% ({s['rails'][rail][1]:.2f} mV)"
                                                         for _, s, _, _ in columns], f"{limit:g}%"))
        rows.append((f"IR drop {rail}, {SCALE:g} times", [f"{SCALE * s['rails'][rail][0]:.3f}% "
                                                          f"({SCALE * s['rails'][rail][1]:.2f} mV)"
                                                          for _, s, _, _ in columns], f"{SCALE * limit:g}%"))
    rows.append((f"Current density, {SCALE:g} times", [f"{c[0]:.2f}% on {c[1]} ({c[2]})" for _, _, c, _ in columns],
                 f"{columns[0][2][3]:g}% of DC limit"))
    rows.append(("Cells with sensor paused", [f"{i['idle_power_ratio_pct']:.2f}% ({i['idle_cell_mw']:.2f} of "
                                              f"{i['workload_cell_mw']:.2f} mW)" for _, _, _, i in columns],
                 "15%, power virus only"))

    widths = [max(len(row[0]) for row in rows)]
    widths += [max(len(row[1][index]) for row in rows) for index in range(len(columns))]
    for label, values, limit in rows:
        print("  ".join([label.ljust(widths[0])] + [value.ljust(width) for value, width in zip(values, widths[1:])]
                        + [limit]).rstrip())

    # Name every check that failed or measured over its limit
    failed = []
    for name, power, density, paused in columns:
        for check in ("power", "ir"):
            if power[f"{check}_status"] != "pass":
                failed.append(f"{name} sign-off {check} {power[check + '_status']}")
        if not density[4]:
            failed.append(f"{name} current density")
        if not paused["passed"]:
            failed.append(f"{name} idle power")
    if failed:
        print(f"workload_table: FAIL {', '.join(failed)}")
        return 1
    print("workload_table: every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
