#!/usr/bin/env python3
"""The ECO's clock gate fans out to exactly the registers that the patched netlist gates."""

import argparse
import re
import sys

BUFFERS = ("BUF", "INV")


def read_cells(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL gate fan-out: {error}")
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[name.lstrip("\\")] = (master, connections)
    if not cells:
        sys.exit(f"FAIL gate fan-out: no cells in {path}")
    return cells


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def gated_registers(cells, gate):
    """Registers behind the gate, through the buffers of its tree."""
    if gate not in cells:
        sys.exit(f"FAIL gate fan-out: no {gate}")
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK"):
                loads.setdefault(net, []).append((name, pin))
    registers = set()
    others = set()
    pending = [cells[gate][1]["GCLK"]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if master.startswith(BUFFERS):
                pending.append(pins["Y"])
            elif is_register(master) and pin == "CLK":
                registers.add(name)
            else:
                others.add(f"{name}/{pin}")
    return registers, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the ECO's routed netlist")
    parser.add_argument("--reference", required=True, help="the patched copy's synthesized netlist")
    parser.add_argument("--release", required=True, help="release 1.0's routed netlist")
    parser.add_argument("--gate", default="u_gate_input.u_cell")
    arguments = parser.parse_args()

    listed, listed_others = gated_registers(read_cells(arguments.reference), arguments.gate)
    final_cells = read_cells(arguments.netlist)
    found, others = gated_registers(final_cells, arguments.gate)
    release_cells = read_cells(arguments.release)

    failures = []
    if listed_others:
        failures.append(f"the reference's gate also drives {sorted(listed_others)[:5]}")
    if others:
        failures.append(f"the gate also drives {len(others)} pins that are not register clocks, such as {sorted(others)[:5]}")
    missing = sorted(listed - found)
    extra = sorted(found - listed)
    if missing:
        failures.append(f"{len(missing)} listed registers are not behind the gate, such as {missing[:5]}")
    if extra:
        failures.append(f"{len(extra)} registers behind the gate are not listed, such as {extra[:5]}")

    # Every other register keeps the clock net it had in release 1.0
    moved = []
    for name, (master, pins) in release_cells.items():
        if not is_register(master) or name in listed:
            continue
        if name not in final_cells:
            moved.append(f"{name} (gone)")
        elif final_cells[name][1].get("CLK") != pins.get("CLK"):
            moved.append(name)
    if moved:
        failures.append(f"{len(moved)} free registers changed clock net, such as {moved[:5]}")

    print(f"FIGURE gated_registers {len(found)}")
    print(f"FIGURE listed_registers {len(listed)}")
    if failures or not listed:
        for failure in failures or ["the reference lists no gated register"]:
            print(f"FAIL gate fan-out: {failure}")
        sys.exit(1)
    print(f"PASS gate fan-out: {arguments.gate} clocks exactly the {len(listed)} listed registers, "
          f"and every other register keeps its release 1.0 clock net")


if __name__ == "__main__":
    main()
