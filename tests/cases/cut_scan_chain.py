#!/usr/bin/env python3
import re
import sys

netlist, chains, chain, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

members = []
current = None
for line in open(chains):
    fields = line.split()
    if fields and fields[0] == "chain":
        current = int(fields[1])
    elif current == chain and len(fields) == 5 and fields[0].isdigit():
        members.append(fields[1])
victim = members[len(members) // 2]

# The flop halfway along the chain gets its SI tied low in the copy.
text = open(netlist).read()
match = None
for name in (re.escape("\\" + victim + " "), r"\b" + re.escape(victim) + r"\s"):
    match = re.search(name + r"\s*\((.*?)\);", text, re.S)
    if match:
        break
if match is None:
    sys.exit(f"{victim} not found in {netlist}")
cut = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", match.group(1))
text = text[:match.start(1)] + cut + text[match.end(1):]
open(output, "w").write(text)
print(f"chain {chain}: SI of {victim} tied low")
