"""Netlist, Liberty functions and a bit-parallel logic simulation for the ECO scripts."""

import collections
import glob
import gzip
import itertools
import random
import re

OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


class Netlist:
    """Flat Verilog netlist as written by the layout flow: instances, drivers and loads."""

    def __init__(self, path):
        text = open(path).read()
        self.inst = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            name = name.lstrip("\\")
            self.inst[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def register(self, rtl_name):
        """The flop whose name starts with an RTL register's name and a $ suffix."""
        found = [name for name in self.inst if name.startswith(rtl_name + "$")]
        if len(found) != 1:
            raise SystemExit(f"FAIL: register {rtl_name} matches {len(found)} cells")
        return found[0]


def liberty_functions(platform):
    """Output functions and pin directions of every standard cell, from the TT Liberty."""
    functions = {}
    directions = {}
    paths = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*"))
    if not paths:
        raise SystemExit(f"FAIL: no Liberty under {platform}/lib/NLDM")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell_functions = {}
            cell_directions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000].split("timing")[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", head)
                if direction:
                    cell_directions[pin.group(1)] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", head)
                if function and cell_directions.get(pin.group(1)) == "output":
                    cell_functions[pin.group(1)] = function.group(1)
            functions[match.group(1)] = cell_functions
            directions[match.group(1)] = cell_directions
    return functions, directions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: 'v["%s"]' % match.group(1), expression)


class Simulation:
    """One cycle of combinational logic over WIDTH random vectors at once. Flop outputs,
    macro outputs and ports are free inputs unless a value is given for them."""

    WIDTH = 2048
    MASK = (1 << WIDTH) - 1

    def __init__(self, netlist, functions, directions, seed, values=None):
        self.netlist = netlist
        self.functions = functions
        self.directions = directions
        self.random = random.Random(seed)
        self.value = dict(values or {})
        self.compiled = {}

    def bits(self, ones_in_eight=4):
        a, b, c = (self.random.getrandbits(self.WIDTH) for _ in range(3))
        return {1: a & b & c, 4: a, 7: a | b | c}[ones_in_eight]

    def get(self, net):
        if net in self.value:
            return self.value[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.MASK
        driver = self.netlist.driver.get(net)
        function = None
        if driver:
            master, pins = self.netlist.inst[driver[0]]
            function = self.functions.get(master, {}).get(driver[1])
            if master.startswith(("SDF", "DFF", "ICG")):
                function = None
        if function is None:
            self.value[net] = self.bits()
            return self.value[net]
        key = (master, driver[1])
        if key not in self.compiled:
            self.compiled[key] = compile(python_expression(function), "cell", "eval")
        inputs = {pin: self.get(pin_net) for pin, pin_net in pins.items()
                  if self.directions[master].get(pin) == "input"}
        result = eval(self.compiled[key], {}, {"v": inputs}) & self.MASK
        self.value[net] = result
        return result


def forces_low(functions, directions, master, pin, level):
    """True if the cell's output is 0 whenever pin is at level, whatever the other inputs."""
    inputs = [name for name, direction in directions[master].items() if direction == "input"]
    output = [name for name, direction in directions[master].items() if direction == "output"][0]
    code = compile(python_expression(functions[master][output]), "cell", "eval")
    for bits in itertools.product([0, 1], repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        if values[pin] == level and eval(code, {}, {"v": values}) & 1:
            return False
    return True
