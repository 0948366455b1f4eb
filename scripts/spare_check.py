#!/usr/bin/env python3
"""Check the spare cells of a layout (release 1.3) from its DEF and the cells' LEF.

Spares are the cells named spare_<group>_<cell>; their tie cells are spare_<group>_tielo_<n> and
spare_<group>_tiehi_<n>. The check reads a list of the spares that a metal-only change has used, which those
checks of unused spares skip, and fails on:

- an unused spare with an input that is not on a tie-low cell of its own group;
- an unused spare with a pin on a scan chain (a net that reaches the scan input or scan enable of another cell) or
  on a clock net (a DEF clock net, or one that reaches the clock pin of another cell);
- an unused spare with an output that drives anything;
- a logic cell farther than the cover distance (200 um) from the nearest cell of a group;
- a lane's event-register clock gate with no group within the gate distance (100 um);
- a bound on nets_rerouted in the sign-off configuration that differs from the layout's number of tie nets.

Distances are Manhattan, from cell origin to cell origin. Anything that the check cannot read fails it.
"""

import argparse
import re
import sys
import tomllib

SPARE = re.compile(r"^spare_(g\d+)_(.+)$")
TIE_LOW = re.compile(r"^spare_(g\d+)_tielo_\d+$")
TIE_HIGH = re.compile(r"^spare_(g\d+)_tiehi_\d+$")
GATES = ["u_core.u_lane0.u_decision.u_event_gate.u_cell", "u_core.u_lane1.u_decision.u_event_gate.u_cell"]


def read_lef(paths):
    """Masters: class and pins (direction, use)."""
    masters = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            klass = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin.group(2))
                use = re.search(r"\bUSE\s+(\S+)\s*;", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
            masters[name] = {"class": klass.group(1).split() if klass else [], "pins": pins}
    if not masters:
        raise SystemExit("spare-check: FAIL no LEF macro read")
    return masters


def read_def(path):
    """Components {name: (master, x, y)} and nets {name: (use, [(inst, pin)])}."""
    components = {}
    nets = {}
    section = None
    statement = []
    units = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, []
            if text[0] != "-":
                raise SystemExit(f"spare-check: FAIL cannot read the {section} statement {' '.join(text[:6])}")
            if section == "COMPONENTS":
                name, master = text[1], text[2]
                place = None
                for i, word in enumerate(text):
                    if word in ("PLACED", "FIXED", "COVER") and text[i + 1] == "(":
                        place = (int(text[i + 2]), int(text[i + 3]))
                if place is None:
                    raise SystemExit(f"spare-check: FAIL component {name} is not placed")
                components[name] = (master, place[0], place[1])
            else:
                name = text[1]
                pins = []
                use = "SIGNAL"
                i = 2
                while i < len(text) and text[i] == "(":
                    pins.append((text[i + 1], text[i + 2]))
                    i += 4
                for j, word in enumerate(text):
                    if word == "USE":
                        use = text[j + 1]
                nets[name] = (use, pins)
    if units is None or not components:
        raise SystemExit(f"spare-check: FAIL no units or no components in {path}")
    return units, components, nets


def nets_rerouted_bound(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    bounds = [goal.get("max") for goal in config.get("goal", []) if goal.get("figure") == "nets_rerouted"]
    if len(bounds) != 1 or not isinstance(bounds[0], int):
        raise SystemExit(f"spare-check: FAIL {path} has no single integer bound on nets_rerouted")
    return bounds[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", required=True, help="file listing the spares in use, one a line; # comments")
    parser.add_argument("--config", help="sign-off configuration whose nets_rerouted bound must equal the tie nets")
    parser.add_argument("--cover-um", type=float, default=200.0)
    parser.add_argument("--gate-um", type=float, default=100.0)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    units, components, nets = read_def(args.def_file)
    used = set()
    with open(args.used) as stream:
        for line in stream:
            line = line.split("#", 1)[0].strip()
            if line:
                used.add(line)

    failures = []

    def fail(kind, text):
        failures.append(f"FAIL {kind}: {text}")

    for name, (master, _, _) in components.items():
        if master not in masters:
            raise SystemExit(f"spare-check: FAIL no LEF view of {master} ({name})")

    # Spares, tie cells and groups
    groups = {}
    spares = {}
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        groups.setdefault(match.group(1), []).append((x, y))
        if not TIE_LOW.match(name) and not TIE_HIGH.match(name):
            spares[name] = (match.group(1), master)
    if not spares:
        raise SystemExit("spare-check: FAIL the layout holds no spare")
    for name in sorted(used):
        if name not in spares:
            fail("used list", f"{name} is not a spare of this layout")

    # Each pin's net
    pin_net = {}
    net_pins = {}
    for net, (use, pins) in nets.items():
        net_pins[net] = pins
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def direction(inst, pin):
        master = components[inst][0] if inst in components else None
        if master is None:
            return "PORT"
        return masters[master]["pins"].get(pin, ("INOUT", "SIGNAL"))[0]

    # Scan and clock nets: reached by a scan input, scan enable or clock pin of a cell that is no spare
    scan_nets = set()
    clock_nets = set()
    for net, (use, pins) in nets.items():
        if use == "CLOCK":
            clock_nets.add(net)
        for inst, pin in pins:
            if inst == "PIN" or SPARE.match(inst):
                continue
            if pin in ("SCD", "SCE"):
                scan_nets.add(net)
            if pin in ("CLK", "GCLK", "GATE_N"):
                clock_nets.add(net)

    # Unused spares: inputs on a tie-low cell of their group, no pin on a scan chain or clock net, outputs open
    tie_nets = set()
    for net, pins in net_pins.items():
        drivers = [inst for inst, pin in pins if inst != "PIN" and TIE_LOW.match(inst) and pin == "L_LO"]
        if drivers:
            tie_nets.add(net)
    for name, (group, master) in sorted(spares.items()):
        if name in used:
            continue
        for pin, (pin_direction, use) in sorted(masters[master]["pins"].items()):
            if use in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if net in scan_nets:
                fail("scan", f"unused spare {name} has pin {pin} on scan net {net}")
            if net in clock_nets:
                fail("clock", f"unused spare {name} has pin {pin} on clock net {net}")
            if master == "sg13g2_antennanp":
                if net is not None:
                    fail("tie", f"unused diode {name} has pin {pin} on net {net}")
                continue
            if pin_direction == "INPUT":
                if net is None:
                    fail("tie", f"unused spare {name} has input {pin} unconnected")
                    continue
                drivers = [inst for inst, p in net_pins[net] if inst != "PIN" and direction(inst, p) == "OUTPUT"]
                own = [inst for inst in drivers if TIE_LOW.match(inst) and SPARE.match(inst).group(1) == group]
                if len(drivers) != 1 or len(own) != 1:
                    fail("tie", f"unused spare {name} has input {pin} on net {net}, not on a tie-low cell of {group}")
            elif pin_direction == "OUTPUT" and net is not None and len(net_pins[net]) > 1:
                fail("output", f"unused spare {name} drives net {net}")

    # Coverage of the logic cells, and the lanes' event-register clock gates
    cover = args.cover_um * units
    boxes = {group: (min(x for x, _ in cells), min(y for _, y in cells), max(x for x, _ in cells),
                     max(y for _, y in cells)) for group, cells in groups.items()}

    def nearest(x, y):
        best = None
        for group, (x0, y0, x1, y1) in boxes.items():
            bound = max(0, x0 - x, x - x1) + max(0, y0 - y, y - y1)
            if best is not None and bound >= best[0]:
                continue
            d = min(abs(gx - x) + abs(gy - y) for gx, gy in groups[group])
            if best is None or d < best[0]:
                best = (d, group)
        return best

    logic = 0
    worst = (0, None, None)
    for name, (master, x, y) in components.items():
        klass = masters[master]["class"]
        if klass != ["CORE"] or SPARE.match(name) or master.startswith("sg13g2_tie"):
            continue
        logic += 1
        d, group = nearest(x, y)
        if d > worst[0]:
            worst = (d, name, group)
        if d > cover:
            fail("cover", f"logic cell {name} is {d / units:.1f} um from the nearest group ({group})")
    if logic == 0:
        raise SystemExit("spare-check: FAIL no logic cell read")
    for gate in GATES:
        if gate not in components:
            raise SystemExit(f"spare-check: FAIL no event-register clock gate {gate}")
        _, x, y = components[gate]
        d, group = nearest(x, y)
        print(f"spare-check: {gate} is {d / units:.1f} um from group {group}")
        if d > args.gate_um * units:
            fail("gate", f"{gate} is {d / units:.1f} um from the nearest group ({group}), over {args.gate_um:g} um")

    if args.config:
        bound = nets_rerouted_bound(args.config)
        if bound != len(tie_nets):
            fail("bound", f"{args.config} bounds nets_rerouted at {bound}, and the layout has {len(tie_nets)} tie nets")
        else:
            print(f"spare-check: {args.config} bounds nets_rerouted at {bound}, the layout's tie nets")

    print(f"spare-check: {len(groups)} groups, {len(spares)} spares ({len(used)} in use), {len(tie_nets)} tie nets, "
          f"{logic} logic cells, the farthest {worst[0] / units:.1f} um from a group ({worst[1]})")
    for line in failures[:50]:
        print(f"spare-check: {line}")
    if failures:
        print(f"spare-check: FAIL {len(failures)} faults")
        return 1
    print("spare-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
