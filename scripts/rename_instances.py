#!/usr/bin/env python3
# Netlist copy with instance names apart from net names
import re
import sys

# Verilator refuses an instance that shares its name with a net, which the clock tree builder's cells do
source, target = sys.argv[1:3]
text = open(source).read()
declared = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", text, re.M))
renamed = 0


def rename(match):
    global renamed
    cell, name = match.group(1), match.group(2)
    if name not in declared:
        return match.group(0)
    renamed += 1
    return f"{match.group(0)[:match.start(2) - match.start(0)]}{name}__cell{' ' if name.startswith(chr(92)) else ''}" \
           f"{match.group(0)[match.end(2) - match.start(0):]}"


text = re.sub(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)(?=\s*\()", rename, text, flags=re.M)
open(target, "w").write(text)
print(f"rename_instances: {renamed} instances renamed in {target}")
