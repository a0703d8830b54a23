#!/usr/bin/env python3
"""Chain lengths and inversions from a scan shift log, judged against the netlist's scan flops."""

import argparse
import re
import sys

CHAINS = 16
MARGIN = 64


def read_shift(path):
    applied, observed = [], []
    ended = None
    for line in open(path, errors="replace"):
        if not line.startswith("SHIFT"):
            continue
        words = line.split()
        if words[1] == "END":
            ended = int(words[2])
            continue
        if len(words) != 4 or int(words[1]) != len(applied) or len(words[2]) != CHAINS or len(words[3]) != CHAINS:
            sys.exit(f"scan chains: unreadable line in {path}: {line.strip()}")
        # Bit 15 is printed first
        applied.append(words[2][::-1])
        observed.append(words[3][::-1].lower())
    if ended is None or ended != len(applied):
        sys.exit(f"scan chains: the shift log {path} ends early ({len(applied)} cycles)")
    return applied, observed


def learn(applied, observed, chain):
    """Length and inversion with which the chain's output repeats its input, or a reason."""
    inputs = "".join(cycle[chain] for cycle in applied)
    outputs = "".join(cycle[chain] for cycle in observed)
    if len(outputs) < MARGIN or any(value not in "01" for value in outputs[-MARGIN:]):
        return None, "scan_out not known at the end of the shift"

    # The output just before edge m + 1 shows the input of cycle m - length + 1
    probe_at = len(outputs) - MARGIN
    probe = outputs[probe_at:]
    flipped = probe.translate(str.maketrans("01", "10"))
    for inversion, wanted in ((0, probe), (1, flipped)):
        at = inputs.find(wanted)
        while at >= 0:
            length = probe_at - at + 1
            shown = outputs[length - 1:]
            expected = inputs[:len(shown)]
            if inversion:
                expected = expected.translate(str.maketrans("01", "10"))
            if shown == expected:
                return (length, inversion), ""
            at = inputs.find(wanted, at + 1)
    return None, "scan_out does not repeat scan_in at any length"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", nargs="?")
    parser.add_argument("--cycles", action="store_true", help="print the shift length that the check needs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order-report", help="the clock-tree log with the reorder's chain lengths")
    arguments = parser.parse_args()

    netlist = open(arguments.netlist).read()
    scan_flops = len(re.findall(r"(?m)^\s*SDF[HL]x\d_ASAP7_75t_S?[LR]\s", netlist))
    if scan_flops == 0:
        sys.exit(f"scan chains: no scan flops in {arguments.netlist}")

    reported = {}
    if arguments.order_report:
        try:
            report = open(arguments.order_report, errors="replace").read()
        except OSError as error:
            sys.exit(f"scan chains: cannot read the reorder report: {error}")
        for match in re.finditer(r"Scan reorder: chain (\d+): (\d+) flops", report):
            reported[int(match.group(1))] = int(match.group(2))
        if sorted(reported) != list(range(CHAINS)):
            sys.exit(f"scan chains: {len(reported)} chains in {arguments.order_report}, expected {CHAINS}")

    # The longest chain and enough cycles to compare its output with its input
    if arguments.cycles:
        print((max(reported.values()) if reported else scan_flops) + 2 * MARGIN)
        return

    applied, observed = read_shift(arguments.log)
    broken = 0
    total = 0
    for chain in range(CHAINS):
        found, reason = learn(applied, observed, chain)
        if found is None:
            broken += 1
            print(f"chain {chain:2}: BROKEN, {reason}")
            continue
        length, inversion = found
        total += length
        note = ""
        if reported and reported[chain] != length:
            broken += 1
            note = f", but the reorder reported {reported[chain]}"
        print(f"chain {chain:2}: {length} flops, {'inverting' if inversion else 'not inverting'}{note}")
        print(f"FIGURE scan_chain{chain}_flops {length}")

    print(f"FIGURE scan_chains_broken {broken}")
    print(f"FIGURE scan_flops_on_chains {total}")
    print(f"FIGURE scan_flops_in_netlist {scan_flops}")
    if broken == 0 and total == scan_flops:
        print("PASS scan shift: every chain shifts, and every scan flop is on one")
    else:
        print(f"FAIL scan shift: {broken} chains broken, {total} of {scan_flops} scan flops shift")
        sys.exit(1)


if __name__ == "__main__":
    main()
