#!/usr/bin/env python3
"""SRAM read data nets of a routed layout: routed length from each macro's A_DOUT pins, what they drive, and the power
that sign-off's per-instance table gives the macros and any buffer on those nets.

    read_nets.py --def LAYOUT/10_final.def [--power SIGNOFF_OUT/power]

The length is the sum of the routed segments' lengths in the DEF (vias count nothing). Exits 1 on a DEF without
routed read nets, or a power folder without instances.tsv.
"""
import argparse
import collections
import os
import re
import sys


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"read_nets: cannot read {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nNETS " not in text or "\nCOMPONENTS " not in text:
        sys.exit(f"read_nets: {path} is not a placed and routed DEF")
    dbu = int(units.group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        components[match.group(1)] = match.group(2)
    nets = []
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section, re.S | re.M):
        body = match.group(2)
        head = body.split("+ ROUTED")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        outputs = [pin for pin in pins if pin[0].endswith("u_macro") and pin[1].startswith("A_DOUT")]
        if not outputs:
            continue
        length = 0
        if "+ ROUTED" in body:
            for segment in re.split(r"\bNEW\b", body.split("+ ROUTED", 1)[1]):
                previous = None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                    point = (int(x), int(y)) if previous is None else \
                        (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    if previous is not None:
                        length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
        loads = [pin[0] for pin in pins if pin not in outputs]
        nets.append({"macro": outputs[0][0], "length": length / dbu, "loads": loads})
    return components, nets


def read_power(folder):
    path = os.path.join(folder, "instances.tsv")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"read_nets: cannot read {path}: {error.strerror}")
    header = lines[0].split("\t")
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        sys.exit(f"read_nets: {path} has no instance, cell and total_w columns")
    column = header.index("total_w")
    return {fields[0]: (fields[1], float(fields[column])) for fields in (line.split("\t") for line in lines[1:])}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power")
    arguments = parser.parse_args()
    components, nets = read_def(arguments.def_file)
    routed = [net for net in nets if net["length"] > 0]
    if not routed:
        sys.exit(f"read_nets: {arguments.def_file} has no routed read data net")
    by_macro = collections.defaultdict(list)
    for net in nets:
        by_macro[net["macro"]].append(net)
    print(f"{'macro':58s} {'nets':>5s} {'mean um':>8s} {'max um':>7s}  loads")
    for macro in sorted(by_macro):
        group = by_macro[macro]
        lengths = [net["length"] for net in group]
        cells = collections.Counter(components.get(load, "?") for net in group for load in net["loads"])
        print(f"{macro:58s} {len(group):5d} {sum(lengths) / len(lengths):8.1f} {max(lengths):7.1f}  "
              + ", ".join(f"{count} {cell}" for cell, count in cells.most_common()))
    print(f"read_nets: {len(nets)} nets, {len(routed)} routed, mean {sum(net['length'] for net in nets) / len(nets):.2f} um")
    if arguments.power:
        power = read_power(arguments.power)
        macros = sum(watts for cell, watts in power.values() if cell.startswith("RM_IHPSG13"))
        buffers = {load for net in nets for load in net["loads"] if components.get(load, "").startswith("sg13g2_buf")}
        missing = [name for name in buffers if name not in power]
        if missing:
            sys.exit(f"read_nets: the power table has no {missing[0]}")
        buffer_power = sum(power[name][1] for name in buffers)
        print(f"read_nets: macros {macros * 1e3:.4f} mW, {len(buffers)} buffers on the read data nets "
              f"{buffer_power * 1e6:.2f} uW, together {(macros + buffer_power) * 1e3:.4f} mW")


if __name__ == "__main__":
    main()
