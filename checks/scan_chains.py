#!/usr/bin/env python3
"""Chain lengths and inversions from a scan shift log, and the capture case through the write gates."""

import argparse
import gzip
import pathlib
import random
import re
import sys

CHAINS = 16
MARGIN = 64

SCAN_FLOP = re.compile(r"SDF[HL]x\d_ASAP7_75t_S?[LR]")
FLAVOR = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")
LOGIC_FAMILIES = ("SIMPLE", "AO", "OA", "INVBUF")
WRITE_GATE = re.compile(r"u_lane\[\d+\]\.u_slice\.g_write_gate\[\d+\]\."
                        r"(?:g_beat\[\d+\]\.u_sample_gate|u_coef_gate)\.u_cell")
STORAGE_FLOP = re.compile(r"u_lane\[(\d+)\]\.u_slice\.g_slot\[\d+\]\.g_row\[\d+\]\.(?:sample|coef)_row\[\d+\]")

# 16 lines of a 24-bit sample and a 32-bit coefficient in each of 8 slots, at any LANES
STORAGE_FLOPS = 16 * 8 * (24 + 32)
WRITE_GATES_PER_LANE = 40
CONE_FLOPS = 16
SHOWN = 8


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


def read_rows(path, word):
    rows = []
    ended = None
    for line in open(path, errors="replace"):
        words = line.split()
        if not words or words[0] != word:
            continue
        if words[1] == "END":
            ended = int(words[2])
            continue
        if len(words) != 3 or int(words[1]) != len(rows) or len(words[2]) != CHAINS:
            sys.exit(f"FAIL scan capture: unreadable line in {path}: {line.strip()}")
        rows.append(words[2][::-1].lower())
    if ended is None or ended != len(rows):
        sys.exit(f"FAIL scan capture: the {word} lines of {path} end early ({len(rows)} cycles)")
    return rows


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


def read_logic(folder):
    """Inputs and output functions of the kit's logic cells, by name without the flavor."""
    cells = {}
    for family in LOGIC_FAMILIES:
        paths = sorted(pathlib.Path(folder).glob(f"asap7sc7p5t_{family}_RVT_TT_*.lib*"))
        if not paths:
            sys.exit(f"FAIL scan capture: no {family} Liberty file in {folder}")
        with (gzip.open if paths[0].suffix == ".gz" else open)(paths[0], "rt") as source:
            text = source.read()
        for body in re.split(r"\n\s*cell\s*\(", text)[1:]:
            inputs, outputs = [], {}
            for pin in re.split(r"\bpin\s*\(", body)[1:]:
                name = pin[:pin.index(")")].strip()
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin)
                if direction and direction.group(1) == "input":
                    inputs.append(name)
                elif direction and direction.group(1) == "output" and function:
                    expression = re.sub(r"[!*+]", lambda sign: {"!": " not ", "*": " and ", "+": " or "}[sign.group()],
                                        function.group(1))
                    if not re.fullmatch(r"[\w\s()]*", expression):
                        sys.exit(f"FAIL scan capture: cannot read the function {function.group(1)} in {paths[0]}")
                    outputs[name] = compile(expression.strip(), function.group(1), "eval")
            cells[FLAVOR.sub("", body[:body.index(")")].strip())] = (inputs, outputs)
    return cells


def output(logic, cell, pin, values):
    return bool(eval(logic[FLAVOR.sub("", cell)][1][pin], {"__builtins__": {}}, values))


def read_netlist(path):
    """Every instance of a flat netlist as its cell and its pins' nets."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL scan capture: cannot read the netlist: {error}")
    instances = {}
    for match in re.finditer(r"(?ms)^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text):
        if match.group(1) == "module":
            continue
        pins = {pin: net.strip().lstrip("\\")
                for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]*)\s*\)", match.group(3))}
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances


def find_drivers(instances, logic):
    drivers = {}
    for name, (cell, pins) in instances.items():
        if SCAN_FLOP.fullmatch(cell):
            drivers[pins.get("QN")] = (name, "QN")
        elif FLAVOR.sub("", cell) in logic:
            for pin in logic[FLAVOR.sub("", cell)][1]:
                drivers[pins.get(pin)] = (name, pin)
    drivers.pop(None, None)
    drivers.pop("", None)
    return drivers


def trace_chain(chain, instances, drivers, logic):
    """The chain's flops from scan_in on, each with the inversion from scan_in to its QN, and the
    inversion from scan_in to scan_out; or None and the reason."""
    net = f"scan_out[{chain}]"
    flops, links = [], []
    inversion = 0
    for _ in range(len(instances)):
        if net == f"scan_in[{chain}]":
            break
        if net not in drivers:
            return None, f"{net} has no driver"
        name, pin = drivers[net]
        cell, pins = instances[name]
        if pin == "QN":
            flops.append(name)
            links.append(inversion)
            inversion = 0
            net = pins.get("SI", "")
            if not net:
                return None, f"the SI of {name} is open"
            continue
        inputs = logic[FLAVOR.sub("", cell)][0]
        if len(inputs) != 1:
            return None, f"{net} is driven by {name}, which is neither a scan flop nor a buffer"
        inversion ^= int(not output(logic, cell, pin, {inputs[0]: True}))
        net = pins.get(inputs[0], "")
    else:
        return None, "it runs in a loop"
    if not flops:
        return None, "it holds no flop"
    links.append(inversion)
    flops.reverse()
    links.reverse()

    # Every flop inverts on its way from SI to QN
    at_flops = []
    parity = 0
    for link in links[:-1]:
        parity ^= link ^ 1
        at_flops.append(parity)
    return list(zip(flops, at_flops)), parity ^ links[-1]


def enable_cone(gate, instances, drivers, logic):
    """The scan flops behind a write gate's enable and every set of their QN values that opens it."""
    enable = instances[gate][1].get("ENA", "")
    cone = {}
    leaves = []
    waiting = [enable]
    while waiting:
        net = waiting.pop()
        if net in cone or net in leaves:
            continue
        if net not in drivers:
            return None, f"{net or 'ENA'} has no driver that the check can follow"
        name, pin = drivers[net]
        if pin == "QN":
            leaves.append(net)
            continue
        cone[net] = (name, pin)
        cell, pins = instances[name]
        for source in logic[FLAVOR.sub("", cell)][0]:
            waiting.append(pins.get(source, ""))
    if len(leaves) > CONE_FLOPS:
        return None, f"{len(leaves)} flops drive the enable, more than {CONE_FLOPS}"

    def evaluate(net, values):
        if net not in values:
            name, pin = cone[net]
            cell, pins = instances[name]
            inputs = logic[FLAVOR.sub("", cell)][0]
            values[net] = output(logic, cell, pin, {source: evaluate(pins[source], values) for source in inputs})
        return values[net]

    opening = set()
    for row in range(2 ** len(leaves)):
        values = {net: bool(row >> bit & 1) for bit, net in enumerate(leaves)}
        if evaluate(enable, values):
            opening.add(tuple(values[net] for net in leaves))
    return ([drivers[net][0] for net in leaves], opening), ""


def can_open(cone, held):
    flops, opening = cone
    return any(all(held.get(flop, value) == value for flop, value in zip(flops, row)) for row in opening)


def hold_closed(cones):
    """QN values for as few flops as a greedy choice finds that keep every enable low, whatever
    the other flops hold."""
    held = {}
    waiting = sorted(gate for gate in cones if can_open(cones[gate], held))
    while waiting:
        choices = sorted({(flop, value) for gate in waiting for flop in cones[gate][0] if flop not in held
                          for value in (False, True)})
        best, best_closed = None, []
        for flop, value in choices:
            trial = {**held, flop: value}
            closed = [gate for gate in waiting if not can_open(cones[gate], trial)]
            if len(closed) > len(best_closed):
                best, best_closed = (flop, value), closed
        if best is None:
            sys.exit(f"FAIL scan capture: no single flop holds the enable of {waiting[0]} low")
        held[best[0]] = best[1]
        print(f"capture: {best[0]} at QN = {int(best[1])} closes {len(best_closed)} write gate"
              + "s" * (len(best_closed) != 1))
        waiting = [gate for gate in waiting if can_open(cones[gate], held)]
    return held


def capture_model(netlist, liberty):
    """The netlist's chains, where each scan flop sits in them, and the enable of every write gate."""
    logic = read_logic(liberty)
    instances = read_netlist(netlist)
    drivers = find_drivers(instances, logic)

    chains = {}
    places = {}
    for chain in range(CHAINS):
        flops, detail = trace_chain(chain, instances, drivers, logic)
        if flops is None:
            sys.exit(f"FAIL scan capture: chain {chain} does not trace in the netlist, {detail}")
        chains[chain] = (flops, detail)
        for position, (flop, at_flop) in enumerate(flops):
            places[flop] = (chain, position, at_flop)

    gates = sorted(name for name, (cell, pins) in instances.items()
                   if WRITE_GATE.fullmatch(name) and cell.startswith("ICG"))
    lanes = {STORAGE_FLOP.match(name).group(1) for name in instances if STORAGE_FLOP.match(name)}
    if not gates or len(gates) != WRITE_GATES_PER_LANE * len(lanes):
        sys.exit(f"FAIL scan capture: {len(gates)} write gates in the netlist, "
                 f"expected {WRITE_GATES_PER_LANE} for each of {len(lanes)} lanes")
    cones = {}
    for gate in gates:
        cones[gate], reason = enable_cone(gate, instances, drivers, logic)
        if cones[gate] is None:
            sys.exit(f"FAIL scan capture: cannot resolve the enable of {gate}, {reason}")
        for flop in cones[gate][0]:
            if flop not in places:
                sys.exit(f"FAIL scan capture: {flop} drives the enable of {gate} but is on no chain")
    return instances, chains, places, cones


def write_pattern(path, chains, places, held):
    rows = max(len(flops) for flops, _ in chains.values())
    generator = random.Random(1)
    bits = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(rows)]

    # The flop at position p takes the bit of row rows - 1 - p
    for flop, value in held.items():
        chain, position, at_flop = places[flop]
        bits[rows - 1 - position][chain] = int(value) ^ at_flop
    with open(path, "w") as pattern:
        for row in bits:
            pattern.write("".join(str(bit) for bit in reversed(row)) + "\n")
    print(f"capture: {rows} rows with {len(held)} flops held in {path}")


def judge_capture(log, model, learned):
    instances, chains, places, cones = model
    load = read_rows(log, "LOAD")
    unload = read_rows(log, "UNLOAD")
    longest = max(len(flops) for flops, _ in chains.values())
    if len(load) < longest or len(unload) < longest:
        sys.exit(f"FAIL scan capture: {len(load)} load and {len(unload)} unload cycles for chains of up to {longest} flops")

    # The netlist's chains must be the ones that shifted
    for chain, (flops, inversion) in chains.items():
        length, shifted_inversion = learned.get(chain, (len(flops), inversion))
        if (length, shifted_inversion) != (len(flops), inversion):
            sys.exit(f"FAIL scan capture: chain {chain} traces as {len(flops)} flops with inversion {inversion} "
                     f"in the netlist, but shifted as {length} with inversion {shifted_inversion}")

    def loaded(flop):
        chain, position, at_flop = places[flop]
        return bool(int(load[len(load) - 1 - position][chain]) ^ at_flop)

    opened = [gate for gate, (flops, opening) in cones.items() if tuple(loaded(flop) for flop in flops) in opening]
    if opened:
        sys.exit(f"FAIL scan capture: the pattern opens {len(opened)} write gates, first {opened[0]}")

    # An unchanged flop unloads its bit as if the shift had gone on
    checked = 0
    changed = []
    for chain, (flops, inversion) in chains.items():
        for position, (flop, _) in enumerate(flops):
            if not STORAGE_FLOP.match(flop):
                continue
            checked += 1
            expected = str(int(load[len(load) - 1 - position][chain]) ^ inversion)
            seen = unload[len(flops) - 1 - position][chain]
            if seen != expected:
                changed.append(flop)
                if len(changed) <= SHOWN:
                    print(f"changed: {flop} (chain {chain}, flop {position}) unloaded as {seen}, expected {expected}")

    in_netlist = sum(1 for name in instances if STORAGE_FLOP.match(name))
    print(f"FIGURE scan_capture_write_gates {len(cones)}")
    print(f"FIGURE scan_capture_storage_flops {checked}")
    print(f"FIGURE scan_capture_storage_changed {len(changed)}")
    if changed:
        print(f"FAIL scan capture: {len(changed)} of {checked} storage flops changed, first {', '.join(changed[:3])}")
        return False
    if checked != STORAGE_FLOPS:
        print(f"FAIL scan capture: {checked} storage flops checked ({in_netlist} in the netlist), expected {STORAGE_FLOPS}")
        return False
    print(f"PASS scan capture: {checked} storage flops kept their values, every write gate closed")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", nargs="?")
    parser.add_argument("--cycles", action="store_true", help="print the shift length that the check needs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order-report", help="the clock-tree log with the reorder's chain lengths")
    parser.add_argument("--liberty", help="the kit's Liberty folder, for the capture case")
    parser.add_argument("--write-pattern", help="write the capture case's load pattern to this file")
    parser.add_argument("--capture", action="store_true", help="judge the capture case in the log too")
    arguments = parser.parse_args()
    if (arguments.write_pattern or arguments.capture) and not arguments.liberty:
        parser.error("the capture case needs --liberty")

    if arguments.write_pattern:
        model = capture_model(arguments.netlist, arguments.liberty)
        held = hold_closed(model[3])
        write_pattern(arguments.write_pattern, model[1], model[2], held)
        return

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
    learned = {}
    for chain in range(CHAINS):
        found, reason = learn(applied, observed, chain)
        if found is None:
            broken += 1
            print(f"chain {chain:2}: BROKEN, {reason}")
            continue
        length, inversion = found
        learned[chain] = found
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
    shifted = broken == 0 and total == scan_flops
    if shifted:
        print("PASS scan shift: every chain shifts, and every scan flop is on one")
    else:
        print(f"FAIL scan shift: {broken} chains broken, {total} of {scan_flops} scan flops shift")

    captured = True
    if arguments.capture:
        captured = judge_capture(arguments.log, capture_model(arguments.netlist, arguments.liberty), learned)
    if not (shifted and captured):
        sys.exit(1)


if __name__ == "__main__":
    main()
