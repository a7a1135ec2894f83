#!/usr/bin/env python3
# ==========================================================================
# break_scan_chain.py
# Deliberate test bug: one scan input tied low
# ==========================================================================
# Ties the SCD pin of the 100th flop of chain 3 to 0 in the final netlist,
# so that the chain stops shifting there.

import re
import sys

# The flow folder is the first argument, build/flow by default
flow = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
chains = flow + "/scan_chains.txt"
netlist = flow + "/final/facade_fsd.v"

flops, chain = [], None
for line in open(chains):
    fields = line.split()
    if fields and fields[0] == "chain":
        chain = int(fields[1])
    elif chain == 3 and len(fields) == 1:
        flops.append(fields[0])
flop = flops[99]

text = open(netlist).read()
start = text.find("\\" + flop + " ")
if start < 0:
    sys.exit(f"break_scan_chain: {flop} not in {netlist}")
end = text.index(";", start)
instance, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"break_scan_chain: {flop} has {count} SCD pins")
open(netlist, "w").write(text[:start] + instance + text[end:])
print(f"break_scan_chain: SCD of {flop} tied low")
