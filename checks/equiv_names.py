#!/usr/bin/env python3
"""Gives the flops that the ECO file takes for RTL registers the names of those registers in
the synthesized reference, in a copy of the routed netlist made for the equivalence proof.

The spare flops keep their spare names in the layout, and the proof pairs registers by name.
Each taken DFF spare whose role names an RTL register gets the reference's cell name for it.
"""

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: equiv_names.py ECO_FILE REFERENCE_NETLIST NETLIST_IN NETLIST_OUT")
eco_file, reference, netlist_in, netlist_out = sys.argv[1:]

reference_names = re.findall(r"^\s*\w+\s+\\(\S+)\s*\(", open(reference).read(), re.M)
renames = {}
for line in open(eco_file):
    words = line.split()
    if len(words) < 4 or words[0] != "take" or not words[2].startswith("DFF"):
        continue
    register = words[3]
    found = [name for name in reference_names if name.startswith(register + "$")]
    if len(found) != 1:
        sys.exit(f"FAIL equivalence names: {register} matches {len(found)} cells of {reference}")
    renames[words[1]] = found[0]
if not renames:
    sys.exit(f"FAIL equivalence names: no flop taken for a register in {eco_file}")

text = open(netlist_in).read()
for spare, register in renames.items():
    pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(spare) + r"(\s+\()", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
    if count != 1:
        sys.exit(f"FAIL equivalence names: {spare} found {count} times in {netlist_in}")
    print(f"equivalence names: {spare} as {register}")
open(netlist_out, "w").write(text)
