#!/usr/bin/env python3
# Scan chain tracer
import argparse
import re
import sys
from collections import defaultdict

import netlist

# Cells that a chain may pass through, with their input and output pins, and how many may stand in a row
BUFFERS = [
    (re.compile(r"sg13g2_(buf|dlygate\w*)_\d+"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+"), "A", "Y", True),
]
BUFFER_DEPTH = 64


def passing(cell):
    for pattern, input_pin, output_pin, inverts in BUFFERS:
        if pattern.fullmatch(cell):
            return input_pin, output_pin, inverts
    return None


def trace(instances, chains, pad_in, pad_out, end_mux):
    by_name = {name: (cell, pins) for name, cell, pins in instances}
    loads = defaultdict(list)
    for name, cell, pins in instances:
        for pin, net in pins.items():
            loads[net].append((name, cell, pin))
    results = []
    for chain in range(chains):
        source = by_name.get(pad_in.format(chain))
        sink = by_name.get(pad_out.format(chain))
        if source is None or sink is None:
            raise netlist.NetlistError(f"chain {chain}: pad {pad_in.format(chain)} or {pad_out.format(chain)} is missing")
        net = source[1].get("p2c")
        end_net = sink[1].get("c2p")
        flops = 0
        order = []
        inverted = False
        visited = set()
        while net != end_net:
            if net in visited:
                raise netlist.NetlistError(f"chain {chain} loops at net {net}")
            visited.add(net)

            # Look through buffer trees for the next scan input; functional loads beside it are normal
            found = []
            frontier = [(net, False)]
            for _ in range(BUFFER_DEPTH):
                further = []
                for here, parity in frontier:
                    if here == end_net:
                        found.append(("end", here, parity, None))
                    for name, cell, pin in loads[here]:
                        pins = by_name[name][1]
                        if pin == "SCD" and cell.startswith("sg13g2_sdf"):
                            found.append(("flop", pins.get("Q"), parity, name))
                        elif pin == "A1" and cell.startswith("sg13g2_mux2") and name == end_mux.format(chain):
                            found.append(("mux", pins.get("X"), parity, name))
                        elif passing(cell) and pin == passing(cell)[0]:
                            further.append((pins.get(passing(cell)[1]), parity != passing(cell)[2]))
                frontier = further
            if len(found) > 1:
                raise netlist.NetlistError(f"chain {chain} forks at net {net}")
            if not found:
                raise netlist.NetlistError(f"chain {chain} stops at net {net} after {flops} flops")
            kind, output, parity, name = found[0]
            if kind == "end":
                inverted = inverted != parity
                break
            if kind == "flop":
                flops += 1
                order.append((name, by_name[name][1].get("CLK")))
            inverted = inverted != parity
            if output is None:
                raise netlist.NetlistError(f"chain {chain}: a cell on it drives no net")
            net = output
        results.append((chain, flops, inverted, order))
    return results


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from their input pads to their output pads.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pipit_chip")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--pad-in", default="u_pad_sensor_data_{}")
    parser.add_argument("--pad-out", default="u_pad_event_data_{}")
    parser.add_argument("--end-mux", default="scan_out_mux_{}")
    parser.add_argument("--out", required=True, help="file for the plusargs of the shift bench")
    parser.add_argument("--order", help="file for each chain's flops and clock nets")
    parser.add_argument("--report", help="flow log whose 'chain N ... N flops' lines must agree")
    arguments = parser.parse_args()

    # Trace every chain
    print(f"scan_chains: reading {arguments.netlist}")
    try:
        instances, _ = netlist.read(arguments.netlist, arguments.top)
        results = trace(instances, arguments.chains, arguments.pad_in, arguments.pad_out,
                        arguments.end_mux)
    except netlist.NetlistError as error:
        print(f"scan_chains: FAIL {error}")
        return 1
    for chain, flops, inverted, _ in results:
        print(f"scan_chains: chain {chain} holds {flops} flops{', inverting' if inverted else ''}")

    # Compare with the flow's own count
    failed = False
    if arguments.report:
        try:
            text = open(arguments.report).read()
        except OSError as error:
            print(f"scan_chains: FAIL cannot read {arguments.report}: {error.strerror}")
            return 1
        reported = {int(chain): int(flops) for chain, flops in
                    re.findall(r"chain (\d+) (?:has|runs from \S+ through) (\d+) flops", text)}
        for chain, flops, _, _ in results:
            if reported.get(chain) != flops:
                print(f"scan_chains: FAIL chain {chain} holds {flops} flops, {arguments.report} says {reported.get(chain)}")
                failed = True

    # Write the bench's plusargs
    with open(arguments.out, "w") as stream:
        stream.write(f"+chains={arguments.chains}\n")
        for chain, flops, inverted, _ in results:
            stream.write(f"+length{chain}={flops}\n+invert{chain}={int(inverted)}\n")
    print(f"scan_chains: wrote {arguments.out}")

    # List each chain's flops and clock nets in shift order
    if arguments.order:
        with open(arguments.order, "w") as stream:
            for chain, _, _, order in results:
                for position, (name, clock) in enumerate(order):
                    stream.write(f"{chain}\t{position}\t{name}\t{clock}\n")
        print(f"scan_chains: wrote {arguments.order}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
