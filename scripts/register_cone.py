# Register cone cut from a flat netlist
import argparse
import re
from collections import defaultdict

import netlist

CONSTANT = re.compile(r"\d*'[bh][0-9a-fA-F]+")
COMPLEMENT = {"and": "nand", "nand": "and", "or": "nor", "nor": "or", "xor": "xnor", "xnor": "xor"}


def read_liberty(path):
    """Cells of a Liberty file as {cell: (pin directions, sequential)}."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"register_cone: FAIL cannot read {path}: {error.strerror}")
    cells = {}
    brace = re.compile(r"[{}]")
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            found = brace.search(text, position)
            if not found:
                raise SystemExit(f"register_cone: FAIL cell {match.group(1)} of {path} does not close")
            depth += 1 if found.group() == "{" else -1
            position = found.end()
        body = text[match.end():position]
        pins = {pin.group(1): pin.group(2) for pin in
                re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*\"?(\w+)", body)}
        sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
        cells[match.group(1)] = (pins, sequential)
    if not cells:
        raise SystemExit(f"register_cone: FAIL {path} holds no cell")
    return cells


def escape(name):
    """A net or instance name as Verilog writes it."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def register_base(instance):
    """A register's RTL name and bit, as (name, index or None), and whether it holds the complement."""
    name, _, kind = instance.partition("$")
    # A register with a set value, built from a cell with a reset alone, stores the complement
    complement = re.fullmatch(r"_(DFF|DFFE|SDFF|SDFFE)_[PN][PN]1[PN]?_(_\d+)?", kind) is not None
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2)), complement
    return name, None, complement


def slice_of(source):
    """A port source as (bus, lowest bit, highest bit), from NAME or NAME[HIGH:LOW]."""
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", source)
    if match:
        return match.group(1), int(match.group(3)), int(match.group(2))
    return source, 0, 1 << 30


def port_name(text):
    """A plain Verilog name for an RTL register name."""
    return re.sub(r"_+$", "", re.sub(r"[^\w]+", "_", text))


def find_swap(register, by_name, driver, cells, logic):
    """The first gate with a complement before the data pin of a register, through buffers, and that complement."""
    if register not in by_name:
        raise SystemExit(f"register_cone: FAIL no register {register}")
    net = by_name[register][1].get("D")
    while net in driver and driver[net] in logic:
        name = driver[net]
        cell, pins = by_name[name]
        kind = re.match(r"sg13g2_([a-z]+?)(\d+)_", cell)
        new_kind = COMPLEMENT.get(kind.group(1)) if kind else None
        new_cell = cell.replace(f"sg13g2_{kind.group(1)}", f"sg13g2_{new_kind}", 1) if new_kind else None
        if new_cell in cells:
            old_pins, new_pins = cells[cell][0], cells[new_cell][0]
            old_out = [pin for pin, direction in old_pins.items() if direction == "output"]
            new_out = [pin for pin, direction in new_pins.items() if direction == "output"]
            same_inputs = {p for p, d in old_pins.items() if d == "input"} == {p for p, d in new_pins.items() if d == "input"}
            if same_inputs and len(old_out) == 1 and len(new_out) == 1:
                return name, new_cell, {old_out[0]: new_out[0]}
        inputs = [pin_net for pin, pin_net in pins.items() if cells[cell][0].get(pin) == "input"]
        if len(inputs) != 1:
            break
        net = inputs[0]
    raise SystemExit(f"register_cone: FAIL no gate with a complement stands before the data pin of {register}")


def main():
    parser = argparse.ArgumentParser(description="Cut registers and the logic that feeds them out of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--group", required=True, action="append",
                        help="NAME=PREFIX: kept registers, whose outputs and clock take NAME as prefix")
    parser.add_argument("--port", action="append", default=[],
                        help="NAME=SOURCE: the register bus or net SOURCE at a cut as input port NAME")
    parser.add_argument("--scan-data", required=True, help="input port for nets that only scan data pins read")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flip", help="REGISTER: swap the first gate before its data pin for the complement")
    parser.add_argument("--registers", help="file to list the kept registers in, one a line")
    args = parser.parse_args()

    # Read the cells and the netlist
    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    print(f"register_cone: reading {args.netlist}", flush=True)
    try:
        instances, assigns = netlist.read(args.netlist)
    except netlist.NetlistError as error:
        raise SystemExit(f"register_cone: FAIL {error}")
    if assigns:
        raise SystemExit(f"register_cone: FAIL the netlist holds {len(assigns)} assigns, which the cut does not follow")
    inputs = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?(\S+)\s*;", open(args.netlist).read(), re.M))

    # Index the driver of each net
    driver = {}
    boxes = {}
    by_name = {}
    for name, cell, pins in instances:
        by_name[name] = (cell, pins)
        if cell not in cells:
            for net in pins.values():
                boxes[net] = f"{cell} {name}"
            continue
        for pin, net in pins.items():
            if cells[cell][0].get(pin) == "output" and net:
                if net in driver:
                    raise SystemExit(f"register_cone: FAIL net {net} has two drivers")
                driver[net] = name

    # Pick the kept registers of each group
    groups = [tuple(item.split("=", 1)) for item in args.group]
    kept = {}
    for name, cell, pins in instances:
        if cell in cells and cells[cell][1]:
            for group, prefix in groups:
                if name.startswith(prefix):
                    kept[name] = group
    for group, prefix in groups:
        count = sum(1 for value in kept.values() if value == group)
        if not count:
            raise SystemExit(f"register_cone: FAIL no register starts with {prefix}")
        print(f"register_cone: {group}: {count} registers under {prefix}", flush=True)

    # Walk back from every input pin of the kept registers, through logic, to registers, ports and boxes
    logic = set()
    cut = {}
    reached = defaultdict(set)
    stack = []
    for name, group in kept.items():
        cell, pins = by_name[name]
        for pin, net in pins.items():
            if cells[cell][0].get(pin) == "input" and net:
                stack.append((net, (group, pin)))
    seen = set()
    while stack:
        net, start = stack.pop()
        if (net, start) in seen or CONSTANT.fullmatch(net):
            continue
        seen.add((net, start))
        source = driver.get(net)
        if source in kept:
            continue
        reached[net].add(start)
        if source is None:
            cut[net] = "port" if net in inputs else boxes.get(net, "undriven")
            continue
        cell, pins = by_name[source]
        if cells[cell][1]:
            cut[net] = source
            continue
        logic.add(source)
        for pin, pin_net in pins.items():
            if cells[cell][0].get(pin) == "input" and pin_net:
                stack.append((pin_net, start))
    print(f"register_cone: {len(logic)} logic cells in the cone, {len(cut)} cut nets", flush=True)
    undriven = sorted(net for net, kind in cut.items() if kind == "undriven")
    if undriven:
        raise SystemExit("register_cone: FAIL nets in the cone that nothing drives: " + " ".join(undriven[:10]))

    # Name each group's clock by the one net where its clock pins' cone ends
    port_bits = defaultdict(dict)
    inverted = {}
    for group, _ in groups:
        roots = sorted(net for net in cut if (group, "CLK") in reached[net])
        if len(roots) != 1 or any(start[1] != "CLK" for start in reached[roots[0]]):
            raise SystemExit(f"register_cone: FAIL the clock pins of {group} lead to {' '.join(roots) or 'no net'}, "
                             "not to one net of their own")
        port_bits[f"{group}_clk"][None] = roots[0]

    # Name the other cut nets by the register or net they come from
    sources = [tuple(item.split("=", 1)) for item in args.port]
    scan_bits = []
    unmapped = []
    for net in sorted(cut):
        starts = reached[net]
        if any(start[1] == "CLK" for start in starts):
            continue
        if all(start[1] == "SCD" for start in starts):
            scan_bits.append(net)
            continue
        base, index, complement = register_base(cut[net]) if net in driver else (net, None, False)
        if complement and any(pin.startswith("SET") for pin in cells[by_name[cut[net]][0]][0]):
            complement = False
        if net in driver and not base.startswith(tuple(slice_of(source)[0] for _, source in sources)):
            base, index, complement = net, None, False
        mapped = None
        for port, source in sources:
            bus, low, high = slice_of(source)
            if base == bus and (index is None or low <= index <= high):
                mapped = (port, None if index is None else index - low)
            elif index is None and base.startswith(bus + "[") and re.fullmatch(r"\[(\d+)\]", base[len(bus):]):
                mapped = (port, int(base[len(bus) + 1:-1]))
        if mapped is None:
            unmapped.append(f"{net} from {cut[net]}, read by {' '.join(sorted(p for _, p in starts))}")
            continue
        if mapped[1] in port_bits[mapped[0]]:
            raise SystemExit(f"register_cone: FAIL {mapped[0]} bit {mapped[1]} comes from two nets")
        port_bits[mapped[0]][mapped[1]] = net
        if complement:
            inverted[net] = cut[net]
    if unmapped:
        raise SystemExit("register_cone: FAIL cut nets with no port:\n  " + "\n  ".join(unmapped))
    for port, bits in port_bits.items():
        if None not in bits and sorted(bits) != list(range(len(bits))):
            raise SystemExit(f"register_cone: FAIL port {port} lacks bits: has {sorted(bits)}")
    for index, net in enumerate(scan_bits):
        port_bits[args.scan_data][index] = net

    # Name the outputs by the kept registers
    output_bits = defaultdict(dict)
    for name, group in kept.items():
        cell, pins = by_name[name]
        base, index, complement = register_base(name)
        if complement:
            raise SystemExit(f"register_cone: FAIL kept register {name} holds the complement of its RTL value")
        prefix = dict(groups)[group]
        output = f"{group}_{port_name(base[len(prefix):])}"
        nets = [net for pin, net in pins.items() if cells[cell][0].get(pin) == "output" and net]
        if len(nets) != 1:
            raise SystemExit(f"register_cone: FAIL kept register {name} has {len(nets)} outputs in use")
        output_bits[output][index] = nets[0]

    # Write the cut as one module
    declarations = []
    for direction, table in (("input", port_bits), ("output", output_bits)):
        for port, bits in sorted(table.items()):
            width = "" if None in bits else f"[{max(bits)}:0] "
            declarations.append(f"  {direction} {width}{port}")
    lines = [f"// Register cone cut from {args.netlist}", f"module {args.top} (", ",\n".join(declarations), ");"]
    members = sorted(kept) + sorted(logic)
    body_nets = set()
    for name in members:
        body_nets.update(net for net in by_name[name][1].values() if net and not CONSTANT.fullmatch(net))
    clashes = sorted(body_nets & (set(port_bits) | set(output_bits)))
    if clashes:
        raise SystemExit("register_cone: FAIL ports named like nets of the cut: " + " ".join(clashes))
    lines += [f"  wire {escape(net)};" for net in sorted(body_nets)]

    # Connect the ports, with the complement where a register stores it
    for port, bits in sorted(port_bits.items()):
        for index, net in sorted(bits.items(), key=lambda item: -1 if item[0] is None else item[0]):
            source = port if index is None else f"{port}[{index}]"
            invert = "~" if net in inverted else ""
            lines.append(f"  assign {escape(net)} = {invert}{source};")
    for port, bits in sorted(output_bits.items()):
        for index, net in sorted(bits.items(), key=lambda item: -1 if item[0] is None else item[0]):
            target = port if index is None else f"{port}[{index}]"
            lines.append(f"  assign {target} = {escape(net)};")

    # Copy the cells, with one gate before a register's data pin swapped for its complement in a bad input
    swapped = find_swap(args.flip, by_name, driver, cells, set(logic)) if args.flip else None
    for name in members:
        cell, pins = by_name[name]
        if swapped and name == swapped[0]:
            print(f"register_cone: swapping {name} from {cell} to {swapped[1]}", flush=True)
            cell = swapped[1]
            pins = {swapped[2].get(pin, pin): net for pin, net in pins.items()}
        connections = ", ".join(f".{pin}({escape(net) if net else ''})" for pin, net in pins.items())
        lines.append(f"  {cell} {escape(name)} ({connections});")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.registers:
        with open(args.registers, "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(kept)))

    # Report the cut
    for port, bits in sorted(port_bits.items()):
        first = min(bits, key=lambda index: -1 if index is None else index)
        source = cut[bits[first]]
        print(f"register_cone: input {port}, {len(bits)} bits, bit {first if first is not None else 0} from {source}")
    for net, register in sorted(inverted.items()):
        print(f"register_cone: {register} stores the complement, so its input is inverted")
    print(f"register_cone: {len(output_bits)} outputs, {sum(len(bits) for bits in output_bits.values())} bits")
    print(f"register_cone: wrote {args.top}, {len(kept)} registers and {len(logic)} logic cells, to {args.out}")


if __name__ == "__main__":
    main()
