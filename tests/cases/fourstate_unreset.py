#!/usr/bin/env python3
# Netlist whose event_valid register has no reset
import re
import sys

# Find the flop that drives event_valid's pad, tie its reset off and feed it back to itself, so that it keeps the
# unknown value that it starts with
netlist, broken = sys.argv[1:3]
text = open(netlist).read()
pad = re.search(r"\bsg13g2_IOPad\w+\s+u_pad_event_valid\s*\(\s*\.c2p\(([^)]*)\)", text)
if not pad:
    sys.exit("fourstate_unreset: no u_pad_event_valid in the netlist")
net = pad.group(1).strip()
flop = re.compile(r"(sg13g2_\w*df\w*\s+\S+\s*\(\s*\.Q\(" + re.escape(net) + r"\s*\)[^;]*;)", re.S)
found = flop.search(text)
if not found:
    sys.exit(f"fourstate_unreset: no flop drives {net} from its Q")
cell = found.group(1)
changed = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", cell)
changed = re.sub(r"\.D\([^)]*\)", lambda _: f".D({net} )", changed)
changed = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", changed)
open(broken, "w").write(text.replace(cell, changed))
print(f"fourstate_unreset: {cell.split()[1]} keeps its start value in {broken}")
