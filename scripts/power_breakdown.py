#!/usr/bin/env python3
"""Standard-cell power by unit and class, from sign-off's per-instance power table"""

import argparse
import collections
import csv
import json
import os
import re
import sys

CLASSES = ["clock tree", "register internal", "register output nets", "combinational", "hold repair",
           "nets into SRAM pins"]

LANE_PARTS = [
    ("u_bank_", "bank interface"),
    ("u_window.", "window"),
    ("u_correlator.", "correlator"),
    ("u_decision.", "decision"),
    ("u_accumulator.", "accumulator and write-back"),
    ("u_writeback.", "accumulator and write-back"),
]

UNITS = ["input"] + [f"lane {lane} {part}" for lane in (0, 1) for part in
                     ["bank interface", "window", "correlator", "decision", "accumulator and write-back",
                      "pipeline control"]] + \
    ["output", "register file and SPI", "BIST", "clock control", "scan", "unassigned"]


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def unit_of(name):
    """Unit of a named register or cell, or None for a cell that the flow named"""
    if not name.startswith("u_core."):
        return None
    parts = name.split(".")
    block = parts[1]
    if block == "u_input":
        return "input"
    if block == "u_output":
        return "output"
    if block in ("u_regs", "u_spi"):
        return "register file and SPI"
    if block == "u_bist":
        return "BIST"
    if block == "u_clocks":
        return "clock control"
    match = re.match(r"u_lane(\d)$", block)
    if match:
        rest = ".".join(parts[2:])
        for prefix, part in LANE_PARTS:
            if rest.startswith(prefix):
                return f"lane {match.group(1)} {part}"
        return f"lane {match.group(1)} pipeline control"
    return None


def read_directions(paths):
    """Output pins of every cell in the Liberty files"""
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) in ("output", "inout"):
                    outputs[cell].add(pin)
    if not outputs:
        fail("no output pin read from the Liberty files")
    return outputs


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


def read_netlist(path, outputs):
    """Driver and loads of every net, and the cell of every instance"""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    drivers = {}
    loads = collections.defaultdict(list)
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
    element = re.compile(r"\\\S+\s|[^,\s{}]+")
    for chunk in body.split(";"):
        match = statement.match(chunk)
        if not match or match.group(1) in ("wire", "input", "output", "inout", "assign", "module"):
            continue
        cell, instance = match.group(1), plain(match.group(2))
        cells[instance] = cell
        bus_outputs = {re.sub(r"\[.*", "", pin) for pin in outputs.get(cell, ())}
        for pin, value in connection.findall(match.group(3)):
            if not value:
                continue
            nets = element.findall(value) if value.startswith("{") else [value]
            for net in nets:
                net = plain(net)
                if re.match(r"\d+'[bh]", net):
                    continue
                if pin in outputs.get(cell, ()) or pin in bus_outputs:
                    drivers[net] = instance
                else:
                    loads[net].append((instance, pin))
    if len(cells) < 1000:
        fail(f"only {len(cells)} instances read from {path}")
    return cells, drivers, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's power folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--tsv")
    args = parser.parse_args()

    # Read sign-off's groups and table
    groups = {}
    with open(f"{args.power}/clocks.log") as handle:
        for line in handle:
            if line.startswith("GROUP "):
                _, kind, name = line.split(None, 2)
                groups[name.strip()] = kind
    if not groups:
        fail("no GROUP line in clocks.log")
    with open(f"{args.power}/instances.tsv") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail("instances.tsv is empty")
    print(f"power_breakdown: {len(rows)} instances, {len(groups)} grouped, {args.label}")

    outputs = read_directions(args.lib)
    cells, drivers, loads = read_netlist(args.netlist, outputs)
    print(f"power_breakdown: netlist {len(cells)} instances, {len(drivers)} driven nets")
    macros = {name for name, cell in cells.items() if cell.startswith("RM_IHPSG13")}
    pads = {name for name, cell in cells.items() if cell.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler",
                                                                     "bondpad"))}
    driven = collections.defaultdict(list)
    for net, instance in drivers.items():
        driven[instance].append(net)
    sram_nets = {net for net, pins in loads.items() if any(instance in macros for instance, _ in pins)}

    # Find the unit of each cell from the registers, macros and ports that it feeds
    stops = {name for name, kind in groups.items() if kind == "sequential"} | macros | pads
    memo = {}

    def sinks(instance):
        found = collections.Counter()
        queue = [instance]
        seen = {instance}
        while queue:
            current = queue.pop()
            for net in driven.get(current, ()):
                for load, _ in loads.get(net, ()):
                    if load in seen:
                        continue
                    seen.add(load)
                    unit = unit_of(load)
                    if load in stops or unit:
                        found[unit or ("scan" if load in pads else "unassigned")] += 1
                    else:
                        queue.append(load)
        return found

    def unit_for(instance):
        unit = unit_of(instance)
        if unit:
            return unit
        if instance.startswith("scan_"):
            return "scan"
        if instance not in memo:
            found = sinks(instance)
            memo[instance] = found.most_common(1)[0][0] if found else "unassigned"
        return memo[instance]

    # Sort every line into a unit and a class
    table = collections.defaultdict(float)
    totals = collections.defaultdict(float)
    contributors = []
    cell_total = 0.0
    for row in rows:
        name, cell = row["instance"], row["cell"]
        if name in macros or name in pads or cell.startswith("RM_IHPSG13") or cell.startswith("sg13g2_IOPad"):
            continue
        internal = float(row["internal_w"]) * 1e3
        switching = float(row["switching_w"]) * 1e3
        leakage = float(row["leakage_w"]) * 1e3
        total = float(row["total_w"]) * 1e3
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"the parts of {name} do not add up")
        cell_total += total
        kind = groups.get(name, "combinational")
        unit = unit_for(name)
        into_sram = any(net in sram_nets for net in driven.get(name, ()))
        if kind == "clock":
            parts = {"clock tree": total}
        elif kind == "sequential":
            parts = {"register internal": internal + leakage,
                     ("nets into SRAM pins" if into_sram else "register output nets"): switching}
        elif name.startswith("hold"):
            parts = {"hold repair": internal + leakage + (0 if into_sram else switching)}
            if into_sram:
                parts["nets into SRAM pins"] = switching
        else:
            parts = {"combinational": internal + leakage + (0 if into_sram else switching)}
            if into_sram:
                parts["nets into SRAM pins"] = switching
        for klass, value in parts.items():
            table[(unit, klass)] += value
            totals[klass] += value
        net = ",".join(driven.get(name, ())[:1])
        contributors.append((total, name, cell, kind, unit, net))

    # Check the sum against sign-off's figures of the same run
    report = os.path.join(os.path.dirname(os.path.abspath(args.power)), "report.json")
    try:
        figures = json.load(open(report))["figures"]
        expected = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"))
    except (OSError, KeyError, ValueError) as error:
        fail(f"no standard-cell figures in {report}: {error}")
    print(f"power_breakdown: standard cells {cell_total:.3f} mW, sign-off's figures {expected:.3f} mW")
    if abs(cell_total - expected) > 0.005:
        fail(f"the lines add up to {cell_total:.3f} mW, not sign-off's {expected:.3f} mW")

    # Print the table by unit and class
    print()
    header = f"{'Unit':34s}" + "".join(f"{klass[:14]:>15s}" for klass in CLASSES) + f"{'Total':>10s}"
    print(header)
    unit_totals = {}
    for unit in UNITS:
        values = [table.get((unit, klass), 0.0) for klass in CLASSES]
        unit_totals[unit] = sum(values)
        if sum(values) == 0.0:
            continue
        print(f"{unit:34s}" + "".join(f"{value:15.3f}" for value in values) + f"{sum(values):10.3f}")
    unknown = {unit for unit, _ in table} - set(UNITS)
    if unknown:
        fail(f"units outside the table: {sorted(unknown)}")
    print(f"{'Total (mW)':34s}" + "".join(f"{totals[klass]:15.3f}" for klass in CLASSES) + f"{cell_total:10.3f}")

    # Print the largest contributors
    print()
    print(f"Largest {args.top} instances (mW, the net that each drives)")
    for total, name, cell, kind, unit, net in sorted(contributors, reverse=True)[:args.top]:
        print(f"{total:8.4f}  {name:60s} {cell:22s} {kind:13s} {unit:30s} {net}")

    # Print the largest register groups, each a bus or array of the RTL
    grouped = collections.defaultdict(lambda: [0, 0.0])
    for total, name, cell, kind, unit, net in contributors:
        if kind == "sequential":
            group = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
            grouped[group][0] += 1
            grouped[group][1] += total
    print()
    print(f"Largest {args.top} register groups (mW, registers)")
    for group, (count, total) in sorted(grouped.items(), key=lambda item: -item[1][1])[:args.top]:
        print(f"{total:8.4f}  {count:5d}  {group}")

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("unit\tclass\tpower_mw\n")
            for (unit, klass), value in sorted(table.items()):
                handle.write(f"{unit}\t{klass}\t{value:.6f}\n")
    print(f"power_breakdown: done, {args.label}")


if __name__ == "__main__":
    main()
