#!/usr/bin/env python3
# Release 1.4 trial timing with and without fill
import argparse
import concurrent.futures
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, "..", "scripts")
sys.path.insert(0, SCRIPTS)
import fill_timing  # noqa: E402
import views  # noqa: E402


def fail(message):
    print(f"trial_fill: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Slack at the changed pins with and without release 1.3's fill.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True, help="release 1.3's GDS, whose metal fill is used")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--rules", required=True)
    parser.add_argument("--shapes", required=True, help="the changed nets' wire shapes: layer and box a line")
    parser.add_argument("--pin", action="append", required=True)
    parser.add_argument("--clearance", type=float, default=1.0, help="um of fill clearance around new wiring")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    for path in [arguments.def_file, arguments.gds, arguments.rules, arguments.shapes] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(arguments.out, exist_ok=True)
    config = views.read_config(arguments.config)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    corner_names = list(views.corners(config))

    # Dump release 1.3's fill
    with open(arguments.def_file) as stream:
        units = next(int(m.group(1)) for m in map(re.compile(r"^UNITS DISTANCE MICRONS (\d+)").match, stream) if m)
    tiles = os.path.join(arguments.out, "fill_tiles.tsv")
    count = fill_timing.dump_fill(arguments.gds, tiles, units)
    print(f"trial_fill: {count} fill tiles in {arguments.gds}", flush=True)

    # Extract with and without it
    base = dict(os.environ, CHECK_DEF=arguments.def_file, CHECK_LEFS=" ".join(arguments.lef),
                CHECK_RCX_RULES=arguments.rules, SCRIPTS_DIR=SCRIPTS)
    jobs = []
    for variant, fill in (("no_fill", ""), ("fill", tiles)):
        environment = dict(base, FILL_TILES=fill, CHECK_OUT=os.path.join(arguments.out, f"{variant}.spef"),
                           CHANGED_SHAPES=arguments.shapes, FILL_CLEARANCE_UM=str(arguments.clearance))
        script = "trial_extract.tcl" if fill else os.path.join(SCRIPTS, "fill_extract.tcl")
        command = ["openroad", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, script)]
        jobs.append((command, environment, os.path.join(arguments.out, f"extract_{variant}.log")))
    print("trial_fill: extracting with and without fill", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        codes = list(pool.map(lambda job: fill_timing.run(*job), jobs))
    if any(codes):
        fail(f"an extraction failed; see {arguments.out}/extract_*.log")

    # Time every mode at both corners
    jobs = []
    for variant in ("no_fill", "fill"):
        for role, scale in fill_timing.CORNER_SCALE.items():
            corner = next(name for name in corner_names if name.startswith(role))
            spef = os.path.join(arguments.out, f"{variant}_{role}.spef")
            fill_timing.scaled_spef(os.path.join(arguments.out, f"{variant}.spef"), spef, scale)
            for mode, sdc in views.modes(config):
                name = f"{variant}_{mode}_{role}"
                environment = dict(base, CHECK_LIBS=" ".join(views.libraries(config, corner, kit)),
                                   CHECK_SDC=" ".join(sdc), CHECK_SPEF=spef, CHECK_PINS=" ".join(arguments.pin),
                                   CHECK_OUT=os.path.join(arguments.out, f"{name}.tsv"))
                command = ["openroad", "-no_splash", "-threads", "2", "-exit", os.path.join(HERE, "trial_sta.tcl")]
                jobs.append((name, command, environment, os.path.join(arguments.out, f"{name}.log")))
    print(f"trial_fill: {len(jobs)} timing runs", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        codes = list(pool.map(lambda job: fill_timing.run(*job[1:]), jobs))
    for (name, _, _, log), code in zip(jobs, codes):
        if code != 0:
            fail(f"timing run {name} failed; see {log}")

    # Table of slack by pin, mode and corner
    results = {}
    for name, _, environment, _ in jobs:
        with open(environment["CHECK_OUT"]) as stream:
            for line in stream:
                kind, pin, slack = line.rstrip("\n").split("\t")
                results[(name, kind, pin)] = float(slack)
    lines = ["pin                                                  mode   corner kind   no fill (ns)  fill (ns)"]
    for pin in arguments.pin:
        for mode, _ in views.modes(config):
            for role in fill_timing.CORNER_SCALE:
                for kind in ("setup", "hold"):
                    without = results[(f"no_fill_{mode}_{role}", kind, pin)]
                    with_fill = results[(f"fill_{mode}_{role}", kind, pin)]
                    lines.append(f"{pin:52} {mode:6} {role:6} {kind:6} {without:12.3f} {with_fill:10.3f}")
    with open(os.path.join(arguments.out, "trial_fill.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    worst = min(results.values())
    if worst < 0:
        fail(f"a slack is negative ({worst:.3f} ns)")
    print(f"trial_fill: worst slack at the pins {worst:.3f} ns", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
