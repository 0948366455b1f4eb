#!/usr/bin/env python3
# Clock tree slew check at every mode and corner
import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

import views

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clock_slew.tcl")


def limits_set(files):
    """SDC files with a set_max_transition -clock_path command, comments aside."""
    found = []
    for path in files:
        text = re.sub(r"#[^\n]*", "", open(path).read())
        text = text.replace("\\\n", " ")
        if any("-clock_path" in line for line in text.splitlines() if re.search(r"\bset_max_transition\b", line)):
            found.append(path)
    return found


def run(job):
    mode, corner, environment, log = job
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_splash", "-threads", "2", "-exit", SCRIPT], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT)
    lines = [line.rstrip() for line in open(log) if line.startswith("check_clock_slew:")]
    return mode, corner, result.returncode, lines


def main():
    parser = argparse.ArgumentParser(description="Slew at every clock tree pin against the SDC's clock-path limit.")
    parser.add_argument("--config", default="signoff/pipit.toml")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--extra-sdc", action="append", default=[], help="SDC read after each mode's own")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spef-dir", help="folder with CORNER.spef; without it, parasitics are estimated from placement")
    parser.add_argument("--rc", help="set_layer_rc script for the estimate")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Look for a clock-path limit in the constraints
    sdc_files = sorted(glob.glob(os.path.join(arguments.constraints, "*.sdc"))) + arguments.extra_sdc
    for path in sdc_files:
        if not os.path.isfile(path):
            print(f"check_clock_slew: FAIL {path} is missing")
            return 1
    if not sdc_files:
        print(f"check_clock_slew: FAIL {arguments.constraints} holds no SDC")
        return 1
    setting = limits_set(sdc_files)
    if not setting:
        print(f"check_clock_slew: FAIL no SDC in {arguments.constraints}/ sets set_max_transition -clock_path, "
              "so there is no limit to judge")
        return 1
    print(f"check_clock_slew: clock-path limits in {', '.join(setting)}")

    # Gather each mode and corner's views
    try:
        config = views.read_config(arguments.config)
        mode_list = views.modes(config)
        corner_list = views.corners(config)
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        libraries = {corner: views.libraries(config, corner, kit) for corner in corner_list}
    except (views.ViewError, KeyError) as error:
        print(f"check_clock_slew: FAIL {error}")
        return 1
    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            print(f"check_clock_slew: FAIL {path} is missing")
            return 1
    os.makedirs(arguments.out, exist_ok=True)
    jobs = []
    for mode, mode_sdc in mode_list:
        for corner in corner_list:
            environment = dict(os.environ, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_DEF=arguments.def_file,
                               CHECK_LEFS=" ".join(arguments.lef), CHECK_LIBS=" ".join(libraries[corner]),
                               CHECK_SDC=" ".join(mode_sdc + arguments.extra_sdc),
                               CHECK_OUT=os.path.join(arguments.out, f"{mode}_{corner}.tsv"))
            if arguments.spef_dir:
                spef = os.path.join(arguments.spef_dir, f"{corner}.spef")
                if not os.path.isfile(spef):
                    print(f"check_clock_slew: FAIL {spef} is missing")
                    return 1
                environment["CHECK_SPEF"] = spef
            elif arguments.rc:
                environment["CHECK_SPEF"] = ""
                environment["CHECK_RC"] = arguments.rc
            else:
                print("check_clock_slew: FAIL give --spef-dir or --rc")
                return 1
            jobs.append((mode, corner, environment, os.path.join(arguments.out, f"{mode}_{corner}.log")))
    print(f"check_clock_slew: {len(jobs)} mode and corner pairs on {arguments.def_file}, parasitics "
          f"{'from ' + arguments.spef_dir if arguments.spef_dir else 'estimated from placement'}")

    # Run two sessions at a time, two threads each
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for mode, corner, code, lines in pool.map(run, jobs):
            for line in lines:
                print(line)
            if code != 0:
                failed += 1
                if not any("FAIL" in line for line in lines):
                    print(f"check_clock_slew: FAIL {mode} {corner} did not run; see {arguments.out}/{mode}_{corner}.log")
    if failed:
        print(f"check_clock_slew: FAIL in {failed} of {len(jobs)} mode and corner pairs")
        return 1
    print("check_clock_slew: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
