#!/usr/bin/env python3
"""A copy of a netlist with one write gate's test enable on test_mode, for the scan capture case."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_open_gate.py NETLIST OUT")
    text = open(sys.argv[1]).read()

    # With test_mode high through capture, this gate passes the capture edge to its storage flops
    gate = r"u_lane\[\d+\]\.u_slice\.g_write_gate\[\d+\]\.(?:g_beat\[\d+\]\.u_sample_gate|u_coef_gate)\.u_cell"
    for match in re.finditer(rf"(?ms)^\s*ICG\w+\s+\\({gate})\s*\((.*?)\);", text):
        connection = re.search(r"\.SE\(([^()]*)\)", match.group(2))
        if connection and connection.group(1).strip() != "test_mode":
            start = match.start(2) + connection.start(1)
            end = match.start(2) + connection.end(1)
            open(sys.argv[2], "w").write(text[:start] + "test_mode" + text[end:])
            print(f"scan open gate: SE of {match.group(1)} on test_mode, was {connection.group(1).strip()}")
            return
    sys.exit(f"scan open gate: no write gate in {sys.argv[1]}")


if __name__ == "__main__":
    main()
