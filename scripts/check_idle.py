#!/usr/bin/env python3
# Idle power ratio check
import argparse
import os
import re
import subprocess
import sys

import views

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_window.tcl")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class CheckError(Exception):
    pass


def simulate(binary, arguments, log):
    with open(log, "w") as stream:
        code = subprocess.run([binary, *arguments], stdout=stream, stderr=subprocess.STDOUT).returncode
    return code, open(log).read()


def window(binary, run, names, folder, seed):
    """Run the bench once to find its window, then again to record the chip's switching in it."""
    common = [f"+test={run}", f"+seed={seed}", "+period_ns=8.696"]
    code, text = simulate(binary, common, os.path.join(folder, f"{run}.log"))
    if code != 0 or not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise CheckError(f"the {run} run does not pass on the netlist; see {folder}/{run}.log")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    if not all(name in figures for name in names):
        raise CheckError(f"the {run} run prints no FIGURE {' or '.join(names)}")
    start, end = (float(figures[name]) for name in names)
    print(f"check_idle: {run} window {start:g} to {end:g} ns")
    activity = os.path.join(folder, f"{run}.vcd")
    if os.path.exists(activity):
        os.remove(activity)
    code, text = simulate(binary, common + [f"+window_start_ns={start}", f"+window_end_ns={end}", f"+activity={activity}"],
                          os.path.join(folder, f"{run}.window.log"))
    if code != 0 or "POWER WINDOW DONE" not in text or not os.path.isfile(activity):
        raise CheckError(f"the {run} window was not recorded; see {folder}/{run}.window.log")
    return activity, end - start


def power(activity, environment, log):
    """Standard-cell power in watts, with the whole report's groups."""
    with open(log, "w") as stream:
        code = subprocess.run(["openroad", "-no_splash", "-threads", "4", "-exit", SCRIPT],
                              env=dict(environment, CHECK_ACTIVITY=activity), stdout=stream, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if code != 0:
        raise CheckError(f"the power report failed; see {log}")
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^\s*{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise CheckError(f"{log} has no {group} row")
        groups[group] = float(match.group(4))
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)", text, re.M)
    cover = None
    if annotated and unannotated:
        total = int(annotated.group(1)) + int(unannotated.group(1))
        cover = 100.0 * int(annotated.group(1)) / total if total else 0.0
    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    return cells, groups, cover


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power with the sensor paused against the power-virus load.")
    parser.add_argument("--bench", required=True, help="the netlist's testbench binary with the activity window")
    parser.add_argument("--config", default="signoff/pipit.toml")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spef", help="extracted parasitics at the power corner; without it, estimated from placement")
    parser.add_argument("--rc", help="set_layer_rc script for the estimate")
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--max-pct", type=float, default=15.0)
    parser.add_argument("--min-cover-pct", type=float, default=95.0)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--workload", default="workload", help="the bench run that gives the full load, with its window")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    try:
        # Take the power corner's views
        for path in [arguments.bench, arguments.def_file, *arguments.lef, *arguments.sdc] + ([arguments.spef] if arguments.spef else []):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        config = views.read_config(arguments.config)
        corner = config.get("power", {}).get("corner")
        if not corner:
            raise CheckError(f"{arguments.config} sets no [power] corner")
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        environment = dict(os.environ, CHECK_DEF=arguments.def_file, CHECK_LEFS=" ".join(arguments.lef),
                           CHECK_LIBS=" ".join(views.libraries(config, corner, kit)), CHECK_SDC=" ".join(arguments.sdc),
                           CHECK_SCOPE="pipit_tb/dut", CHECK_SPEF=arguments.spef or "", CHECK_RC=arguments.rc or "")
        if not arguments.spef and not arguments.rc:
            raise CheckError("give --spef or --rc")
        print(f"check_idle: {corner}, parasitics {'from ' + arguments.spef if arguments.spef else 'estimated from placement'}")

        # Record both windows and report their power
        results = {}
        load = arguments.workload
        for run, names in ((load, (f"{load}_start_ns", f"{load}_end_ns")), ("idle", ("idle_start_ns", "idle_end_ns"))):
            activity, length = window(arguments.bench, run, names, arguments.out, arguments.seed)
            cells, groups, cover = power(activity, environment, os.path.join(arguments.out, f"{run}.power.log"))
            if cover is None:
                raise CheckError(f"the {run} power report has no annotation cover")
            print(f"check_idle: {run}: cells {cells * 1e3:.3f} mW (sequential {groups['Sequential'] * 1e3:.3f}, "
                  f"combinational {groups['Combinational'] * 1e3:.3f}, clock {groups['Clock'] * 1e3:.3f}), "
                  f"macros {groups['Macro'] * 1e3:.3f} mW, pads {groups['Pad'] * 1e3:.3f} mW, "
                  f"{cover:.1f}% of pins annotated over {length:g} ns")
            if cover < arguments.min_cover_pct:
                raise CheckError(f"only {cover:.1f}% of the pins have activity from the {run} window")
            results["workload" if run == load else run] = cells
    except (CheckError, views.ViewError, KeyError) as error:
        print(f"check_idle: FAIL {error}")
        return 1

    # Compare the paused chip with the full load
    if results["workload"] <= 0:
        print("check_idle: FAIL the workload draws no cell power")
        return 1
    ratio = 100.0 * results["idle"] / results["workload"]
    with open(os.path.join(arguments.out, "idle_power.txt"), "w") as stream:
        stream.write(f"workload_cell_mw {results['workload'] * 1e3:.4f}\nidle_cell_mw {results['idle'] * 1e3:.4f}\n"
                     f"idle_power_ratio_pct {ratio:.2f}\n")
    print(f"FIGURE idle_power_ratio_pct {ratio:.2f}")
    if ratio > arguments.max_pct:
        print(f"check_idle: FAIL the paused chip's cells draw {ratio:.2f}% of the full load, over {arguments.max_pct:g}%")
        return 1
    print("check_idle: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
