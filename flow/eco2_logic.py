#!/usr/bin/env python3
"""ECO 2: the count clear and ID version 2 as edits on release 1.3's routed netlist.

The change is written below in the RTL's terms. The nets it needs (commit_load,
commit_start, hwdata[2], the core reset, the registered take, the AHB read decode) are
found in the routed netlist by their logic function, by simulating it with random
values at the flops and ports, so no generated name is written here. Each new gate is
mapped onto a free spare of the plan, nearest first, and the result is checked by the
same simulation before the ECO file and its edit script are written.
"""

import argparse
import collections
import math
import re
import sys

from eco2_netlist import Netlist, Simulation, forces_low, liberty_functions

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--arrivals", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--eco", required=True)
args = parser.parse_args()

netlist = Netlist(args.netlist)
functions, directions = liberty_functions(args.platform)

# Placement of every cell, in um
positions = {}
text = open(args.def_file).read()
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    positions[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)

# Spare modules: cells by master, and each module's tie net
modules = collections.defaultdict(list)
for line in open(args.spares):
    words = line.split()
    if words and words[0] == "cell":
        modules[words[1]].append((words[2], words[3]))
if not modules:
    sys.exit(f"FAIL: no spare cells in {args.spares}")
used = set()


def centre(names):
    points = [positions[name] for name in names]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def module_centre(module):
    return centre([name for name, _ in modules[module]])


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def take_spare(kind, near):
    """The nearest free spare whose master starts with kind, or with one of kinds."""
    best = None
    kinds = tuple(kind + "_" for kind in kind.split("|"))
    for module, cells in modules.items():
        for name, master in cells:
            if master.startswith(kinds) and name not in used:
                candidate = (distance(positions[name], near), name, master, module)
                if best is None or candidate < best:
                    best = candidate
    if best is None:
        sys.exit(f"FAIL: no free spare {kind}")
    used.add(best[1])
    return best[1], best[2], best[3]


# Functions of the RTL's signals in terms of simulation values
def flop_q(sim, rtl_name):
    return sim.MASK ^ sim.get(netlist.inst[netlist.register(rtl_name)][1]["QN"])


def read_decode(sim):
    mask = sim.MASK
    port = sim.get
    address = [port(f"ahb_haddr[{bit}]") for bit in range(12)]
    size = [port(f"ahb_hsize[{bit}]") for bit in range(3)]

    def word_is(value):
        result = mask
        for bit in range(10):
            result &= address[bit + 2] if (value >> bit) & 1 else mask ^ address[bit + 2]
        return result

    window_word = address[6]
    for bit in range(7, 12):
        window_word &= mask ^ address[bit]
    count_word = word_is(8) | word_is(9)
    mapped = count_word | window_word
    for value in range(7):
        mapped |= word_is(value)
    read_only = word_is(0) | word_is(1) | count_word
    staged = word_is(3) | word_is(4) | word_is(5) | word_is(6) | window_word
    data_word = [flop_q(sim, f"u_ahb.data_word[{bit}]") for bit in range(5)]
    data_word_is_commit = (mask ^ data_word[0]) & data_word[1] & (mask ^ data_word[2]) \
        & (mask ^ data_word[3]) & (mask ^ data_word[4])
    commit_load = flop_q(sim, "u_ahb.write_active") & data_word_is_commit & port("ahb_hwdata[0]")
    commit_pending = flop_q(sim, "u_config.commit_waiting") | (
        flop_q(sim, "u_config.commit_request") & (mask ^ flop_q(sim, "u_config.u_sync_commit_ack.sync_stage2")))
    write = port("ahb_hwrite")
    bad_format = (mask ^ ((mask ^ size[0]) & size[1] & (mask ^ size[2]))) | address[0] | address[1]
    refused = bad_format | (mask ^ mapped) | (write & read_only) \
        | (write & (staged | word_is(2)) & (commit_pending | commit_load))
    start = port("ahb_hsel") & port("ahb_hready") & port("ahb_htrans[1]")
    word_low_zero = mask
    for bit in range(2, 7):
        word_low_zero &= mask ^ address[bit]
    count_done = flop_q(sim, "u_config.count_waiting") & flop_q(sim, "u_config.count_request") \
        & (mask ^ flop_q(sim, "u_config.count_orphan")) & flop_q(sim, "u_config.u_sync_count_ack.sync_stage2")
    count_answer = flop_q(sim, "u_ahb.count_wait") & count_done
    commit_start = port("hresetn") & (commit_load | flop_q(sim, "u_config.commit_waiting")) \
        & (mask ^ flop_q(sim, "u_config.commit_request")) & (mask ^ flop_q(sim, "u_config.u_sync_commit_ack.sync_stage2"))
    # hrdata takes read_value (ID on word[4:0] == 0) only out of reset and outside a count answer
    id_load = port("hresetn") & (mask ^ count_answer) & start & (mask ^ refused) & word_low_zero
    return {
        "commit_load": commit_load,
        "commit_start": commit_start,
        "hwdata2": port("ahb_hwdata[2]"),
        "hresetn": port("hresetn"),
        "start_accepted": start & (mask ^ refused),
        "word_low_zero": word_low_zero,
        "no_count_answer": mask ^ count_answer,
        "id_load": id_load,
        "core_reset": mask ^ flop_q(sim, "u_core_reset.sync_stage3"),
        "take_q": flop_q(sim, "u_input.take_q"),
    }


# Several draws, with the bus inputs leaning towards the ID word and legal transfers
draws = []
for seed in range(4):
    sim = Simulation(netlist, functions, directions, seed, {"scan_en": 0, "test_mode": 0})
    lean = 1 if seed % 2 == 0 else 4
    for bit in range(12):
        sim.value[f"ahb_haddr[{bit}]"] = sim.bits(lean)
    for port in ("ahb_hsel", "ahb_hready", "ahb_htrans[1]", "hresetn"):
        sim.value[port] = sim.bits(7)
    sim.value["ahb_hsize[0]"] = sim.bits(1)
    sim.value["ahb_hsize[1]"] = sim.bits(7)
    sim.value["ahb_hsize[2]"] = sim.bits(1)
    sim.value["ahb_hwrite"] = sim.bits(4 if seed < 2 else 1)
    for bit, ones in enumerate((1, 7, 1, 1, 1)):
        qn = netlist.inst[netlist.register(f"u_ahb.data_word[{bit}]")][1]["QN"]
        sim.value[qn] = sim.MASK ^ sim.bits(ones)
    qn = netlist.inst[netlist.register("u_ahb.write_active")][1]["QN"]
    sim.value[qn] = sim.MASK ^ sim.bits(7)
    draws.append((sim, read_decode(sim)))

# Nets by function: a net matches when it equals the function, or its complement, in every draw
logic_nets = [net for net, (name, _) in netlist.driver.items()
              if not name.startswith(("spare_", "clkbuf", "clkload")) and not net.startswith("clknet")]
signatures = collections.defaultdict(list)
for net in logic_nets:
    signatures[tuple(sim.get(net) for sim, _ in draws)].append(net)


def nets_of(signal, inverted=False):
    key = tuple((sim.MASK ^ values[signal]) if inverted else values[signal] for sim, values in draws)
    ones = sum(bin(value).count("1") for value in key)
    width = sum(sim.WIDTH for sim, _ in draws)
    if ones < 32 or ones > width - 32:
        sys.exit(f"FAIL: the draws hardly move {signal} ({ones} ones in {width})")
    return signatures.get(key, [])


def nearest_net(signal, near, inverted=False, required=True):
    candidates = nets_of(signal, inverted)
    if not candidates:
        if required:
            sys.exit(f"FAIL: no net of the release netlist carries {'not ' if inverted else ''}{signal}")
        return None
    return min(candidates, key=lambda net: distance(positions[netlist.driver[net][0]], near))


# The ECO in the RTL's terms
gates = []      # (spare, master, role, {pin: net})
moves = []      # (instance, pin, old net, new net, role)


def gate(kind, near, role, pins):
    name, master, _ = take_spare(kind, near)
    gates.append((name, master, role, pins))
    return name


held_clear = netlist.register("u_config.held_clear")
clear_waiting = netlist.register("u_config.clear_waiting")
near_config = centre([held_clear, clear_waiting])

# hclk leaf for the two new flops: a leaf of the branch that clocks the held copy, by arrival
arrivals = {}
for line in open(args.arrivals):
    words = line.split()
    if len(words) == 3 and words[0] == "leaf":
        arrivals[words[1]] = float(words[2])
held_leaf = netlist.inst[held_clear][1]["CLK"]
branch = netlist.inst[netlist.driver[held_leaf][0]][1]["A"]
leaves = [net for net in arrivals
          if netlist.inst[netlist.driver[net][0]][1].get("A") == branch]
if held_leaf not in arrivals or not leaves:
    sys.exit(f"FAIL: no arrival for the held copy's leaf {held_leaf} in {args.arrivals}")
held_copy_leaves = {netlist.inst[name][1]["CLK"] for name in netlist.inst
                    if name.startswith(("u_config.held_", "u_config.clear_waiting"))}
leaves = [net for net in leaves if net in held_copy_leaves]
leaf = min(leaves, key=lambda net: (abs(arrivals[net] - arrivals[held_leaf]),
                                    distance(positions[netlist.driver[net][0]], near_config)))

commit_load = nearest_net("commit_load", near_config)
commit_start = nearest_net("commit_start", near_config)
commit_start_low = nearest_net("commit_start", near_config, inverted=True, required=False)
hwdata2 = nearest_net("hwdata2", near_config)

# count_clear_waiting <= commit_load ? hwdata[2] : count_clear_waiting
gate("INVx2", near_config, "commit_load inverted", {"A": commit_load, "Y": "eco2_commit_load_n"})
gate("INVx2", near_config, "hwdata[2] inverted", {"A": hwdata2, "Y": "eco2_hwdata2_n"})
gate("OAI22x1", near_config, "count_clear_waiting next state",
     {"A1": "eco2_commit_load_n", "A2": "eco2_hwdata2_n", "B1": commit_load, "B2": "eco2_waiting_n",
      "Y": "eco2_waiting_next"})
gate("DFFHQNx1", near_config, "u_config.count_clear_waiting (hclk)",
     {"CLK": leaf, "D": "eco2_waiting_next", "QN": "eco2_waiting_n"})

# held_count_clear <= commit_start ? (commit_load ? hwdata[2] : count_clear_waiting) : held_count_clear
if commit_start_low is None:
    gate("INVx2", near_config, "commit_start inverted", {"A": commit_start, "Y": "eco2_commit_start_n"})
    commit_start_low = "eco2_commit_start_n"
gate("NOR2x1", near_config, "held_count_clear (true level)", {"A": "eco2_held_n", "Y": "eco2_held"})
gate("AO22x1", near_config, "held_count_clear next state",
     {"A1": commit_start, "A2": "eco2_waiting_next", "B1": commit_start_low, "B2": "eco2_held",
      "Y": "eco2_held_next"})
gate("DFFHQNx1", near_config, "u_config.held_count_clear (hclk)",
     {"CLK": leaf, "D": "eco2_held_next", "QN": "eco2_held_n"})

# ID[7:4] = 2: the ID read clears hrdata[4] and sets hrdata[5]
bit4 = netlist.register("u_ahb.hrdata[4]")
bit5 = netlist.register("u_ahb.hrdata[5]")
near_id = centre([bit4, bit5, held_clear])
start_accepted = nearest_net("start_accepted", near_id)
word_low_zero = nearest_net("word_low_zero", near_id)
hresetn = nearest_net("hresetn", near_id)
no_count_answer = nearest_net("no_count_answer", near_id)
gate("NAND2x1", near_id, "read accepted at word[4:0] == 0, inverted",
     {"A": start_accepted, "B": word_low_zero, "Y": "eco2_id_read_n"})
gate("NAND2x1", near_id, "out of reset and no count answer, inverted",
     {"A": hresetn, "B": no_count_answer, "Y": "eco2_id_enable_n"})
gate("NOR2x1", near_id, "hrdata takes the ID", {"A": "eco2_id_read_n", "B": "eco2_id_enable_n", "Y": "eco2_id_load"})
old_bit5 = netlist.inst[bit5][1]["D"]
gate("OR2x2", positions[bit5], "hrdata[5] next state, set by the ID read",
     {"A": old_bit5, "B": "eco2_id_load", "Y": "eco2_hrdata5_next"})
moves.append((bit5, "D", old_bit5, "eco2_hrdata5_next", "hrdata[5] from the ID-corrected next state"))
old_bit4 = netlist.inst[bit4][1]["D"]
gate("INVx2", positions[bit4], "hrdata[4] next state inverted", {"A": old_bit4, "Y": "eco2_hrdata4_next_n"})
gate("NOR2x1", positions[bit4], "hrdata[4] next state, cleared by the ID read",
     {"A": "eco2_hrdata4_next_n", "B": "eco2_id_load", "Y": "eco2_hrdata4_next"})
moves.append((bit4, "D", old_bit4, "eco2_hrdata4_next", "hrdata[4] from the ID-corrected next state"))

# Count clear on the acknowledge edge: take_q and held_count_clear
take_q = netlist.register("u_input.take_q")
counters = [netlist.register(f"u_control.{name}[{bit}]") for name in ("ecc_corr", "ecc_uncorr") for bit in range(16)]
near_counters = centre(counters)
take_q_low = netlist.inst[take_q][1]["QN"]
gate("NOR2x1", positions[take_q], "count clear: take_q and held_count_clear",
     {"A": take_q_low, "B": "eco2_held_n", "Y": "eco2_count_clear"})
core_reset = nearest_net("core_reset", near_counters)
gate("NOR2x1", near_counters, "counts kept: out of core reset and no count clear",
     {"A": core_reset, "B": "eco2_count_clear", "Y": "eco2_count_keep"})
gate("OR2x2", near_counters, "counts zeroed: core reset or count clear",
     {"A": core_reset, "B": "eco2_count_clear", "Y": "eco2_count_zero"})

# The reset pin of ecc_corr[6]'s last gate lies between a fixed wire's line end and the
# gate's neighbour, where no new net can reach it within the end-of-line rules; that
# counter is gated at its D pin instead.
RESET_PIN_BOXED_IN = {"u_control.ecc_corr[6]"}

# Each counter's next state is forced to 0 by one reset pin of its last gate where it has
# one; the reset on that pin becomes reset or clear. The others get an AND with keep.
reset_values = [values["core_reset"] for _, values in draws]
for counter in counters:
    d_net = netlist.inst[counter][1]["D"]
    last, _ = netlist.driver[d_net]
    master, pins = netlist.inst[last]
    chosen = None
    for pin, net in sorted(pins.items()):
        if directions[master].get(pin) != "input":
            continue
        values = [sim.get(net) for sim, _ in draws]
        if values == [sim.MASK ^ value for (sim, _), value in zip(draws, reset_values)] \
                and forces_low(functions, directions, master, pin, 0):
            chosen = (pin, net, "eco2_count_keep")
        elif values == reset_values and forces_low(functions, directions, master, pin, 1):
            chosen = (pin, net, "eco2_count_zero")
        if chosen:
            break
    short = counter.split("$")[0]
    if short in RESET_PIN_BOXED_IN:
        chosen = None
    if chosen:
        moves.append((last, chosen[0], chosen[1], chosen[2], f"{short} reset pin, now also the count clear"))
    else:
        new = "eco2_" + re.sub(r"\W", "_", short.split(".")[-1]).strip("_") + "_next"
        name, master, _ = take_spare("AND2x2|AO22x1", positions[counter])
        pins = {"A": d_net, "B": "eco2_count_keep", "Y": new} if master.startswith("AND2x2") else \
            {"A1": d_net, "A2": "eco2_count_keep", "Y": new}
        gates.append((name, master, f"{short} next state and counts kept", pins))
        moves.append((counter, "D", d_net, new, f"{short} from its cleared next state"))

# Check: the edited netlist, simulated from the same flop and port values as the release
# netlist, against the RTL's next states
before = []
for sim, values in draws[:3]:
    before.append({net: sim.get(net) for net in [netlist.inst[counter][1]["D"] for counter in counters]
                   + [old_bit4, old_bit5]})
edited = {name: (master, dict(pins)) for name, (master, pins) in netlist.inst.items()}
for name, master, _, pins in gates:
    edited[name] = (master, {**netlist.inst[name][1], **pins})
for instance, pin, _, new, _ in moves:
    edited[instance][1][pin] = new
old_d = {counter: netlist.inst[counter][1]["D"] for counter in counters}
netlist.inst = edited
netlist.driver = {}
for name, (master, pins) in edited.items():
    for pin, net in pins.items():
        if directions.get(master, {}).get(pin) == "output":
            netlist.driver[net] = (name, pin)
failures = []
for seed in range(3):
    base = draws[seed][0]
    sim = Simulation(netlist, functions, directions, 100 + seed, {})
    for net, value in base.value.items():
        driver = netlist.driver.get(net)
        if driver is None or netlist.inst[driver[0]][0].startswith(("SDF", "DFF")):
            sim.value[net] = value
    values = read_decode(sim)
    mask = sim.MASK
    waiting = mask ^ sim.get("eco2_waiting_n")
    held = mask ^ sim.get("eco2_held_n")
    expect_waiting = (values["commit_load"] & values["hwdata2"]) | ((mask ^ values["commit_load"]) & waiting)
    if sim.get("eco2_waiting_next") != expect_waiting:
        failures.append("count_clear_waiting next state")
    expect_held = (values["commit_start"] & expect_waiting) | ((mask ^ values["commit_start"]) & held)
    if sim.get("eco2_held_next") != expect_held:
        failures.append("held_count_clear next state")
    if sim.get("eco2_id_load") != values["id_load"]:
        failures.append("ID load")
    if sim.get(netlist.inst[bit4][1]["D"]) != before[seed][old_bit4] & (mask ^ values["id_load"]):
        failures.append("hrdata[4] next state")
    if sim.get(netlist.inst[bit5][1]["D"]) != before[seed][old_bit5] | values["id_load"]:
        failures.append("hrdata[5] next state")
    clear = values["take_q"] & held
    if sim.get("eco2_count_clear") != clear:
        failures.append("count clear")
    for counter in counters:
        if sim.get(netlist.inst[counter][1]["D"]) != before[seed][old_d[counter]] & (mask ^ clear):
            failures.append(f"{counter} next state")
if failures:
    sys.exit("FAIL: the edited netlist misses the RTL: " + ", ".join(sorted(set(failures))))

# ECO file
with open(args.eco, "w") as eco:
    eco.write("# ECO 2 on release 1.3's routed database: spares taken and pins moved\n")
    eco.write(f"# written by flow/eco2_logic.py from {args.netlist}\n")
    eco.write(f"# hclk leaf of the new flops: {leaf} (branch {branch}, {arrivals[leaf]:.1f} ps against "
              f"{arrivals[held_leaf]:.1f} ps at the held copy's leaf {held_leaf})\n")
    eco.write("# take <spare> <master> <role> | <pin>=<net> ...\n")
    eco.write("# move <instance> <pin> <old net> <new net> | <role>\n")
    for name, master, role, pins in gates:
        eco.write(f"take {name} {master} {role} | " + " ".join(f"{pin}={net}" for pin, net in pins.items()) + "\n")
    for instance, pin, old, new, role in moves:
        eco.write(f"move {instance} {pin} {old} {new} | {role}\n")


print(f"ECO 2: {len(gates)} spares taken, {len(moves)} pins moved, hclk leaf {leaf}")
