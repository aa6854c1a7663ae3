#!/usr/bin/env python3
# Partition scan inputs swapped at the top

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: swap_scan_inputs.py TOP_NETLIST INSTANCE BROKEN_NETLIST")
netlist_path, instance, broken_path = sys.argv[1:]

# Find the copy's scan input connection
with open(netlist_path) as text:
    netlist = text.read()
placed = re.search(rf"(?m)^\s*ec_line\s+\\?{re.escape(instance)}\s*\((.*?)\);", netlist, re.S)
if not placed:
    sys.exit(f"swap_scan_inputs: no ec_line {instance} in {netlist_path}")
connection = re.search(r"\.scan_in\(\s*\{([^{}]*)\}\s*\)", placed.group(1))
if not connection:
    sys.exit(f"swap_scan_inputs: the scan_in of {instance} is not a concatenation of two nets")
bits = [name.strip() for name in connection.group(1).split(",")]
if len(bits) != 2:
    sys.exit(f"swap_scan_inputs: the scan_in of {instance} has {len(bits)} nets, not 2")

# Swap its two bits
# Each of the copy's chains then shifts the other's pattern, so both must fail.
start = placed.start(1) + connection.start(1)
end = placed.start(1) + connection.end(1)
netlist = netlist[:start] + f"{bits[1]}, {bits[0]}" + netlist[end:]
with open(broken_path, "w") as out:
    out.write(netlist)
print(f"swap_scan_inputs: {instance} scan_in now {{{bits[1]}, {bits[0]}}}, was {{{bits[0]}, {bits[1]}}}")
