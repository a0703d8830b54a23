#!/usr/bin/env python3
"""A copy of a netlist with one scan connection cut, for the scan check's own test."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_cut.py NETLIST OUT")
    text = open(sys.argv[1]).read()

    # The first scan flop fed by another flop rather than by a scan_in port
    for match in re.finditer(r"(?ms)^\s*SDF[HL]x\d_ASAP7_75t_S?[LR]\s+(\S+)\s*\((.*?)\);", text):
        connection = re.search(r"\.SI\(([^()]*)\)", match.group(2))
        if connection and "scan_in" not in connection.group(1) and connection.group(1).strip():
            start = match.start(2) + connection.start(1)
            end = match.start(2) + connection.end(1)
            open(sys.argv[2], "w").write(text[:start] + text[end:])
            print(f"scan cut: SI of {match.group(1)} left open, was {connection.group(1).strip()}")
            return
    sys.exit(f"scan cut: no scan flop fed by another in {sys.argv[1]}")


if __name__ == "__main__":
    main()
