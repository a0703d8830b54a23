#!/usr/bin/env python3
"""The ECO file as two reStructuredText tables (spares taken, pins moved) for runs/eco2.rst."""

import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco2_table.py ECO_FILE RUN OUT")
eco_file, run, out = sys.argv[1:]


def table(headers, rows):
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


takes = []
moves = []
for text in open(eco_file):
    if text.startswith("take "):
        left, right = text.rstrip("\n").split(" | ")
        words = left.split()
        nets = ", ".join(f"{pin} {net.lstrip(chr(92))}" for pin, net in (pair.split("=", 1) for pair in right.split()))
        takes.append((words[1], words[2].replace("_ASAP7_75t_L", ""), " ".join(words[3:]), nets))
    elif text.startswith("move "):
        left, role = text.rstrip("\n").split(" | ")
        words = left.split()
        moves.append((f"{words[1].lstrip(chr(92))}/{words[2]}", words[3].lstrip(chr(92)), words[4], role))
if not takes:
    sys.exit(f"FAIL ECO table: no spare taken in {eco_file}")

with open(out, "w") as result:
    result.write(f".. Written by checks/eco2_table.py from the ECO file of run {run}; do not edit.\n\n")
    result.write(table(("Spare", "Master", "Role", "Pins and nets"), takes) + "\n\n")
    result.write(table(("Pin moved", "From", "To", "Role"), moves) + "\n")
print(f"ECO table: {len(takes)} spares and {len(moves)} pins moved, run {run}")
