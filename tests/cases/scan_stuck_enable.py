#!/usr/bin/env python3
# Scan chain with one stuck enable
import re
import sys

# Tie the scan enable of the 100th flop of chain 0 low, so that it loads its functional input while the chain shifts
netlist, order, broken = sys.argv[1:4]
flop = next(line.split("\t")[2] for line in open(order) if line.startswith("0\t100\t"))
text = open(netlist).read()
pattern = re.compile(r"(\\" + re.escape(flop) + r" \s*\([^;]*?\.SCE\()([^)]*)(\))", re.S)
text, count = pattern.subn(r"\g<1>1'b0\g<3>", text)
if count != 1:
    sys.exit(f"scan_stuck_enable: found {flop} {count} times")
open(broken, "w").write(text)
print(f"scan_stuck_enable: tied SCE of {flop} low in {broken}")
