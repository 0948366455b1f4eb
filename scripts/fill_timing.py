#!/usr/bin/env python3
# Timing with and without the metal fill
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import views

HERE = os.path.dirname(os.path.abspath(__file__))

# Metal fill as the kit's filler and the own fill draw it (datatype 22)
FILL_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}

# Sign-off's corners scale the nominal capacitance
CORNER_SCALE = {"slow": 1.12, "fast": 0.88}


def fail(message):
    print(f"fill_timing: FAIL {message}", flush=True)
    sys.exit(1)


def dump_fill(gds, tiles, def_units):
    """Write every metal fill rectangle of the GDS in DEF units."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    scale = layout.dbu * def_units
    count = 0
    with open(tiles, "w") as stream:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != 22 or info.layer not in FILL_LAYERS:
                continue
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                shape = shapes.shape()
                if not shape.is_box():
                    fail(f"a fill shape on {info} is not a rectangle")
                box = shape.box.transformed(shapes.trans())
                corners = [round(value * scale) for value in (box.left, box.bottom, box.right, box.top)]
                stream.write(FILL_LAYERS[info.layer] + "\t" + "\t".join(str(value) for value in corners) + "\n")
                count += 1
                shapes.next()
    return count


def run(command, environment, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode


def scaled_spef(source, target, scale):
    """A copy of the nominal parasitics with the corner's capacitance unit."""
    with open(source) as stream, open(target, "w") as out:
        found = False
        for line in stream:
            if not found and line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                line = f"*C_UNIT {float(value) * scale:g} {unit}\n"
                found = True
            out.write(line)
    if not found:
        fail(f"{source} has no *C_UNIT line")


def read_paths(path):
    paths = {"setup": [], "hold": []}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in paths:
                fail(f"unparsed line in {path}: {line.strip()}")
            paths[fields[0]].append((float(fields[1]), fields[2], fields[3]))
    for kind, found in paths.items():
        if not found:
            fail(f"no {kind} path in {path}")
        found.sort()
    return paths


def main():
    parser = argparse.ArgumentParser(description="Setup and hold with and without the metal fill of the GDS.")
    parser.add_argument("--config", default="signoff/pipit.toml")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--rules", required=True, help="the extractor's rules")
    parser.add_argument("--setup-margin", type=float, required=True, help="ns of setup slack that fill may take")
    parser.add_argument("--hold-margin", type=float, required=True, help="ns of hold slack that fill may take")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.gds, arguments.rules] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    try:
        config = views.read_config(arguments.config)
        mode_list = views.modes(config)
        corner_names = list(views.corners(config))
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    except (views.ViewError, KeyError) as error:
        fail(str(error))
    corners = {}
    for role in CORNER_SCALE:
        matches = [name for name in corner_names if name.startswith(role)]
        if len(matches) != 1:
            fail(f"no single {role} corner in {arguments.config}")
        corners[role] = matches[0]
    os.makedirs(arguments.out, exist_ok=True)

    # Dump the fill tiles of the GDS
    with open(arguments.def_file) as stream:
        units = next((int(match.group(1)) for match in map(re.compile(r"^UNITS DISTANCE MICRONS (\d+)").match, stream)
                      if match), None)
    if units is None:
        fail(f"no UNITS line in {arguments.def_file}")
    tiles = os.path.join(arguments.out, "fill_tiles.tsv")
    count = dump_fill(arguments.gds, tiles, units)
    if count == 0:
        fail(f"{arguments.gds} holds no metal fill")
    print(f"fill_timing: {count} metal fill tiles in {arguments.gds}", flush=True)

    # Extract the same routed design with and without them
    base = dict(os.environ, CHECK_DEF=arguments.def_file, CHECK_LEFS=" ".join(arguments.lef),
                CHECK_RCX_RULES=arguments.rules)
    extractions = []
    for variant, fill in (("no_fill", ""), ("fill", tiles)):
        environment = dict(base, FILL_TILES=fill, CHECK_OUT=os.path.join(arguments.out, f"{variant}.spef"))
        command = ["openroad", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "fill_extract.tcl")]
        extractions.append((variant, command, environment, os.path.join(arguments.out, f"extract_{variant}.log")))
    print("fill_timing: extracting with and without fill", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        codes = list(pool.map(lambda job: run(*job[1:]), extractions))
    for (variant, _, _, log), code in zip(extractions, codes):
        if code != 0:
            fail(f"extraction {variant} failed; see {log}")

    # Time every mode at the slow and the fast corner on both
    jobs = []
    for variant in ("no_fill", "fill"):
        for role, corner in corners.items():
            spef = os.path.join(arguments.out, f"{variant}_{role}.spef")
            scaled_spef(os.path.join(arguments.out, f"{variant}.spef"), spef, CORNER_SCALE[role])
            libraries = views.libraries(config, corner, kit)
            for mode, sdc in mode_list:
                name = f"{variant}_{mode}_{role}"
                environment = dict(base, CHECK_LIBS=" ".join(libraries), CHECK_SDC=" ".join(sdc), CHECK_SPEF=spef,
                                   CHECK_PATHS="3", CHECK_OUT=os.path.join(arguments.out, f"{name}.tsv"))
                command = ["openroad", "-no_splash", "-threads", "2", "-exit", os.path.join(HERE, "fill_sta.tcl")]
                jobs.append((name, command, environment, os.path.join(arguments.out, f"{name}.log")))
    print(f"fill_timing: {len(jobs)} timing runs", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        codes = list(pool.map(lambda job: run(*job[1:]), jobs))
    for (name, _, _, log), code in zip(jobs, codes):
        if code != 0:
            fail(f"timing run {name} failed; see {log}")

    # Compare the worst slack of each mode, corner and kind
    results = {}
    for name, _, environment, _ in jobs:
        results[name] = read_paths(environment["CHECK_OUT"])
    failures = 0
    report = open(os.path.join(arguments.out, "fill_timing.txt"), "w")

    def say(line):
        print(line, flush=True)
        report.write(line + "\n")

    say("mode   corner kind   no fill (ns)  fill (ns)  change (ns)  margin (ns)")
    for mode, _ in mode_list:
        for role in corners:
            for kind, margin in (("setup", arguments.setup_margin), ("hold", arguments.hold_margin)):
                without = results[f"no_fill_{mode}_{role}"][kind][0][0]
                with_fill = results[f"fill_{mode}_{role}"][kind][0][0]
                change = with_fill - without
                verdict = ""
                if with_fill < 0:
                    verdict = "  FAIL negative with fill"
                    failures += 1
                elif -change > margin:
                    verdict = "  FAIL over the margin"
                    failures += 1
                say(f"{mode:6} {role:6} {kind:6} {without:12.3f} {with_fill:10.3f} {change:12.3f} {margin:12.3f}{verdict}")
    say("")
    say("Three worst paths of each mode, with and without fill (slack in ns, start, end)")
    for mode, _ in mode_list:
        for role in corners:
            for kind in ("setup", "hold"):
                for variant in ("no_fill", "fill"):
                    say(f"{mode} {role} {kind} {variant}:")
                    for slack, start, end in results[f"{variant}_{mode}_{role}"][kind][:3]:
                        say(f"    {slack:7.3f}  {start} -> {end}")
    report.close()
    if failures:
        print(f"fill_timing: FAIL {failures} slacks", flush=True)
        return 1
    print("fill_timing: pass", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
