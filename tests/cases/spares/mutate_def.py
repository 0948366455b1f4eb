#!/usr/bin/env python3
"""Write a bad copy of a DEF with spare cells, for the spare check's fault runs (tests/cases/spares/README.rst).

usage: mutate_def.py {tie,clock,scan,cover,gate} IN OUT
"""

import re
import sys

SPARE = re.compile(r"^spare_(g\d+)_")
GATE = "u_core.u_lane1.u_decision.u_event_gate.u_cell"


def sections(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    nets = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS", nets)
    return start, end, nets, nets_end


def components(text):
    start, end, _, _ = sections(text)
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end], re.M):
        found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return found


def move_pin(text, inst, pin, use, holding=None):
    """Take a pin off its net and put it on the first net of the given use that holds no spare (and holds a pin of
    the given name, if one is given)."""
    _, _, nets, nets_end = sections(text)
    body = text[nets:nets_end]
    token = f"( {inst} {pin} ) "
    if token not in body:
        token = f"( {inst} {pin} )"
        if token not in body:
            raise SystemExit(f"mutate_def: no pin {inst}/{pin} in the nets")
    body = body.replace(token, "", 1)
    for match in re.finditer(r"^\s*- (\S+) ([^;]*?)\+ USE (\S+)", body, re.M):
        if match.group(3) == use and not SPARE.match(match.group(1)) and "spare_" not in match.group(2) \
                and (holding is None or re.search(rf" {holding} \)", match.group(2))):
            at = match.start(2)
            body = body[:at] + f"( {inst} {pin} ) " + body[at:]
            print(f"mutate_def: {inst}/{pin} moved to net {match.group(1)}")
            return text[:nets] + body + text[nets_end:]
    raise SystemExit(f"mutate_def: no {use} net to move {inst}/{pin} to")


def farthest_point(text, comps):
    """The point of the die, on a 20 um grid, farthest from every spare group's cells."""
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = map(int, die.groups())
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = [(x, y) for name, (_, x, y) in comps.items() if SPARE.match(name)]
    step = 20 * units
    best = None
    for x in range(x0, x1, step):
        for y in range(y0, y1, step):
            d = min(abs(x - gx) + abs(y - gy) for gx, gy in cells)
            if best is None or d > best[0]:
                best = (d, x, y)
    return best, units


def move_cell(text, name, x, y):
    start, end, _, _ = sections(text)
    body = text[start:end]
    pattern = re.compile(rf"^(\s*- {re.escape(name)} \S+ \+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))", re.M)
    body, count = pattern.subn(rf"\g<1>{x} {y}\g<2>", body, count=1)
    if count != 1:
        raise SystemExit(f"mutate_def: no placed component {name}")
    return text[:start] + body + text[end:]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("tie", "clock", "scan", "cover", "gate"):
        raise SystemExit(__doc__)
    kind, source, target = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    comps = components(text)
    flops = sorted(name for name, (master, _, _) in comps.items()
                   if SPARE.match(name) and master == "sg13g2_sdfrbpq_1")
    if kind in ("tie", "clock", "scan"):
        if not flops:
            raise SystemExit("mutate_def: no spare flip-flop")
        if kind == "tie":
            text = move_pin(text, flops[0], "D", "SIGNAL")
        elif kind == "clock":
            text = move_pin(text, flops[0], "CLK", "CLOCK")
        else:
            text = move_pin(text, flops[0], "SCE", "SIGNAL", holding="SCE")
    else:
        (distance, x, y), units = farthest_point(text, comps)
        if kind == "cover":
            logic = sorted(name for name, (master, _, _) in comps.items() if not SPARE.match(name)
                           and re.match(r"sg13g2_(inv|buf|nand|nor|and|or|a2|o2|xor|xnor|mux|sdf|df)", master))
            if not logic:
                raise SystemExit("mutate_def: no logic cell")
            name = logic[0]
        else:
            name = GATE
        text = move_cell(text, name, x, y)
        print(f"mutate_def: {name} moved to ({x / units:g}, {y / units:g}), {distance / units:g} um from every group")
    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
