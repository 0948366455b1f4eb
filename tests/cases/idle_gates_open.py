#!/usr/bin/env python3
# Netlist whose lane clock gates never close
import re
import sys

# Tie the enable of both lanes' clock gates high, so that the lanes keep switching while the sensor is paused
netlist, broken = sys.argv[1:3]
text = open(netlist).read()
pattern = re.compile(r"(sg13g2_\w*lgcp_\d+\s+\\u_core\.u_clocks\.u_gate_lane[01]\.u_cell\s*\(\s*\.GATE\()([^)]*)(\))")
text, count = pattern.subn(r"\g<1>1'b1\g<3>", text)
if count != 2:
    sys.exit(f"idle_gates_open: found {count} lane clock gates, not 2")
open(broken, "w").write(text)
print(f"idle_gates_open: tied both lane gates open in {broken}")
