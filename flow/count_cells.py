#!/usr/bin/env python3
# Cell count of a synthesized netlist
import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
args = parser.parse_args()

# Count the instances of the top module by their cell
text = open(args.netlist).read()
top = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(args.top), text, re.S)
if not top:
    raise SystemExit("count_cells: no module %s in %s" % (args.top, args.netlist))
counts = collections.Counter(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", top.group(1), re.M))
counts.pop("module", None)


def kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if cell.startswith("sg13g2_IOPad") or cell in ("sg13g2_Corner",):
        return "pads"
    if re.match(r"sg13g2_(buf|tie)", cell):
        return "buffers and ties"
    if re.match(r"sg13g2_s?df|sg13g2_dl", cell):
        return "registers"
    return "logic gates"


totals = collections.Counter()
for cell, number in counts.items():
    totals[kind(cell)] += number
if not counts:
    raise SystemExit("count_cells: no cells found in %s" % args.netlist)

# Report
for name in ("registers", "logic gates", "buffers and ties", "macros", "pads"):
    print("%-18s %7d" % (name, totals[name]))
logic = totals["registers"] + totals["logic gates"]
print("%-18s %7d" % ("logic cells", logic))
print("FIGURE logic_cells %d" % logic)
