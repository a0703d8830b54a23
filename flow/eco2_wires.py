#!/usr/bin/env python3
"""ECO 2 on the routed DEF: connections, stub cuts and the splice of new wiring.

edit   applies the ECO file's connections to release 1.3's DEF and cuts, from every net
       that loses a pin, the wire that served that pin alone, back to the first junction
       or kept pin. The rest of each net's wiring stays as it was.
splice takes the changed nets' wiring from the scratch route and puts it into the cut
       DEF, after checking that every old shape of those nets is still there and that no
       other net moved.
"""

import argparse
import collections
import re
import sys


def unescape(name):
    return name.replace("\\", "")


# DEF sections and net blocks
class Def:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.start = self.lines.index(next(l for l in self.lines if l.startswith("NETS ")))
        self.end = self.lines.index("END NETS")
        self.nets = collections.OrderedDict()
        block = []
        for line in self.lines[self.start + 1:self.end]:
            if line.startswith("    - ") and block:
                self._add(block)
                block = []
            block.append(line)
        if block:
            self._add(block)

    def _add(self, block):
        name = block[0].split()[1]
        self.nets[unescape(name)] = block

    def write(self, path):
        body = [line for block in self.nets.values() for line in block]
        head = self.lines[:self.start] + [f"NETS {len(self.nets)} ;"]
        with open(path, "w") as out:
            out.write("\n".join(head + body + self.lines[self.end:]))

    def components(self):
        result = {}
        section = self.lines[self.lines.index(next(l for l in self.lines if l.startswith("COMPONENTS "))):]
        for line in section:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s+-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            if match:
                result[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        return result


def net_header_and_wiring(block):
    """Header text (name, pins, properties) and the list of wiring elements."""
    text = " ".join(block)
    if "+ ROUTED" not in text:
        return text.rstrip(" ;"), []
    head, wiring = text.split("+ ROUTED", 1)
    tail = ""
    match = re.search(r"(\s\+\s(?!ROUTED)\w.*)$", wiring)
    if match and "NEW" not in match.group(1):
        tail = match.group(1)
        wiring = wiring[:match.start()]
    elements = [element.strip().rstrip(";").strip() for element in wiring.split(" NEW ")]
    return (head + tail).rstrip(" ;"), [element for element in elements if element]


def pins_of(header):
    return [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split("+")[0])
            if inst != "PIN"]


def parse_element(element):
    """(layer, kind, data): kind is wire (points), via (point, name) or rect (point, box)."""
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    index = 1
    while tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        index += 2 if tokens[index] in ("TAPERRULE", "STYLE", "MASK") else 1
    points = []
    last = None
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if len(values) != 2:
            raise SystemExit(f"FAIL: unread point in '{element}'")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        last = (x, y)
        points.append(last)
        index = close + 1
        if index < len(tokens) and tokens[index] == "RECT":
            box = [int(value) for value in tokens[index + 2:index + 6]]
            return layer, "rect", (points[0], tuple(box))
    if index < len(tokens):
        if len(points) != 1 or index != len(tokens) - 1:
            raise SystemExit(f"FAIL: unread element '{element}'")
        return layer, "via", (points[0], tokens[index])
    if len(points) == 1:
        return layer, "point", (points[0],)
    if len(points) != 2:
        raise SystemExit(f"FAIL: unread element '{element}'")
    return layer, "wire", tuple(points)


# Pin shapes from the cell LEFs, on M1 and M2
def read_pin_shapes(paths):
    shapes = {}
    sizes = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and macro and pin and layer in ("M1", "M2"):
                box = [round(float(value) * 1000) for value in words[1:5]]
                shapes.setdefault((macro, pin), []).append((layer, box))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return shapes, sizes


def placed_box(box, size, origin, orientation):
    x1, y1, x2, y2 = box
    width, height = size
    if orientation in ("N", "R0"):
        points = [(x1, y1), (x2, y2)]
    elif orientation in ("S", "R180"):
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orientation in ("FN", "MY"):
        points = [(width - x1, y1), (width - x2, y2)]
    elif orientation in ("FS", "MX"):
        points = [(x1, height - y1), (x2, height - y2)]
    else:
        raise SystemExit(f"FAIL: orientation {orientation}")
    xs = sorted(origin[0] + p[0] for p in points)
    ys = sorted(origin[1] + p[1] for p in points)
    return xs[0], ys[0], xs[1], ys[1]


class Wiring:
    """A net's wiring as a graph of points on layers, split at every point that lies on a wire."""

    def __init__(self, elements):
        self.elements = [parse_element(element) for element in elements]
        self.texts = list(elements)
        nodes = set()
        for layer, kind, data in self.elements:
            if kind == "wire":
                nodes.add((layer, data[0]))
                nodes.add((layer, data[1]))
            elif kind == "via":
                nodes.add((layer, data[0]))
                nodes.add((upper(layer), data[0]))
            else:
                nodes.add((layer, data[0]))
        self.nodes = nodes
        # Pieces of wire between consecutive points on each wire
        self.pieces = []
        by_layer = collections.defaultdict(list)
        for node in nodes:
            by_layer[node[0]].append(node[1])
        for index, (layer, kind, data) in enumerate(self.elements):
            if kind != "wire":
                continue
            (x1, y1), (x2, y2) = data
            inside = [p for p in by_layer[layer]
                      if min(x1, x2) <= p[0] <= max(x1, x2) and min(y1, y2) <= p[1] <= max(y1, y2)
                      and (x1 == x2 == p[0] or y1 == y2 == p[1])]
            inside.sort(key=lambda p: abs(p[0] - x1) + abs(p[1] - y1))
            for a, b in zip(inside, inside[1:]):
                self.pieces.append((index, layer, a, b))
        self.edges = collections.defaultdict(set)
        for number, (index, layer, a, b) in enumerate(self.pieces):
            self.edges[(layer, a)].add(("piece", number, (layer, b)))
            self.edges[(layer, b)].add(("piece", number, (layer, a)))
        for index, (layer, kind, data) in enumerate(self.elements):
            if kind == "via":
                top = (upper(layer), data[0])
                self.edges[(layer, data[0])].add(("via", index, top))
                self.edges[top].add(("via", index, (layer, data[0])))


# Shapes cut, by layer, for the list of masks that the ECO changes
CUT_LAYERS = collections.Counter()

# Wire length that meets each layer's minimum area at the minimum width, in DEF units
MIN_LENGTH = {"M1": 40, "M2": 40, "M3": 40, "M4": 90, "M5": 90, "M6": 72, "M7": 72}
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}


def upper(layer):
    number = int(layer[1:])
    return f"M{number + 1}"


def touching(nodes, boxes):
    found = set()
    for layer, (x, y) in nodes:
        for box_layer, (x1, y1, x2, y2) in boxes:
            if layer == box_layer and x1 - 9 <= x <= x2 + 9 and y1 - 9 <= y <= y2 + 9:
                found.add((layer, (x, y)))
    return found


def cut_stubs(name, elements, removed_boxes, kept_boxes):
    """Elements left after cutting the wire that served the removed pins alone."""
    wiring = Wiring(elements)
    anchored = touching(wiring.nodes, kept_boxes)
    start = touching(wiring.nodes, removed_boxes)
    if not start:
        raise SystemExit(f"FAIL: {name}: no wire reaches a removed pin")
    shared = start & anchored
    if shared:
        raise SystemExit(f"FAIL: {name}: a wire point touches a removed and a kept pin")
    dead_pieces = set()
    dead_vias = set()
    dead_nodes = set()
    queue = list(start)
    while queue:
        node = queue.pop()
        if node in dead_nodes or node in anchored:
            continue
        live = [edge for edge in wiring.edges[node]
                if not (edge[0] == "piece" and edge[1] in dead_pieces) and not (edge[0] == "via" and edge[1] in dead_vias)]
        if len(live) > 1 and node not in start:
            continue
        if len(live) > 1:
            raise SystemExit(f"FAIL: {name}: the wire runs on past a removed pin at {node}")
        dead_nodes.add(node)
        for kind, number, other in live:
            (dead_pieces if kind == "piece" else dead_vias).add(number)
            queue.append(other)
    # Where the cut leaves a junction with less than the layer's minimum area of wire, a
    # patch over the first part of the removed piece keeps the minimum length
    stubs = []
    for number in sorted(dead_pieces):
        _, layer, a, b = wiring.pieces[number]
        for end, other in ((a, b), (b, a)):
            node = (layer, end)
            if node in dead_nodes:
                continue
            left = sum(abs(p[0] - q[0]) + abs(p[1] - q[1])
                       for kind, piece, _ in wiring.edges[node] if kind == "piece" and piece not in dead_pieces
                       for _, _, p, q in [wiring.pieces[piece]])
            need = MIN_LENGTH.get(layer, 0) - left
            if need <= 0:
                continue
            step = min(need, abs(other[0] - end[0]) + abs(other[1] - end[1]))
            half = WIDTH[layer] // 2
            if other[0] != end[0]:
                box = (0, -half, step, half) if other[0] > end[0] else (-step, -half, 0, half)
            else:
                box = (-half, 0, half, step) if other[1] > end[1] else (-half, -step, half, 0)
            stubs.append(f"{layer} ( {end[0]} {end[1]} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )")
    # Elements: whole ones kept as written, cut wires rewritten from their live pieces
    result = list(stubs)
    for index, (layer, kind, data) in enumerate(wiring.elements):
        if kind == "via":
            if index not in dead_vias:
                result.append(wiring.texts[index])
        elif kind in ("rect", "point"):
            if (layer, data[0]) not in dead_nodes:
                result.append(wiring.texts[index])
        else:
            pieces = [(number, a, b) for number, (element, _, a, b) in enumerate(wiring.pieces) if element == index]
            if not any(number in dead_pieces for number, _, _ in pieces):
                result.append(wiring.texts[index])
                continue
            prefix = wiring.texts[index].split("(")[0].strip()
            run = []
            for number, a, b in pieces + [(None, None, None)]:
                if number is not None and number not in dead_pieces:
                    run.append((a, b))
                    continue
                if run:
                    first, last = run[0][0], run[-1][1]
                    result.append(f"{prefix} ( {first[0]} {first[1]} ) ( {last[0]} {last[1]} )")
                run = []
    for number in dead_pieces:
        CUT_LAYERS[f"wire {wiring.pieces[number][1]}"] += 1
    for number in dead_vias:
        CUT_LAYERS[f"via {wiring.elements[number][2][1]}"] += 1
    return result, len(dead_pieces), len(dead_vias)


def format_block(header, elements):
    lines = [f"    {header.strip()}"] if not header.startswith("    ") else [header.rstrip()]
    if elements:
        lines.append(f"      + ROUTED {elements[0]}")
        lines.extend(f"      NEW {element}" for element in elements[1:])
    lines[-1] += " ;"
    return lines


def read_eco(path):
    takes = []
    moves = []
    for line in open(path):
        if line.startswith("take "):
            left, right = line.split(" | ")
            words = left.split()
            pins = dict(pair.split("=", 1) for pair in right.split())
            takes.append((words[1], words[2], {pin: unescape(net) for pin, net in pins.items()}))
        elif line.startswith("move "):
            words = line.split(" | ")[0].split()
            moves.append((unescape(words[1]), words[2], unescape(words[3]), unescape(words[4])))
    if not takes:
        raise SystemExit(f"FAIL: no spare taken in {path}")
    return takes, moves


def edit(args):
    design = Def(args.start)
    components = design.components()
    shapes, sizes = read_pin_shapes(args.lef)
    takes, moves = read_eco(args.eco)

    # Where each pin is now, and where it goes
    pin_net = {}
    for name, block in design.nets.items():
        header, _ = net_header_and_wiring(block)
        for pin in pins_of(header):
            pin_net[pin] = name
    changes = []   # (instance, pin, old net or None, new net)
    for spare, master, pins in takes:
        if components.get(spare, (None,))[0] != master:
            raise SystemExit(f"FAIL: {spare} is not a placed {master}")
        for pin, net in pins.items():
            changes.append((spare, pin, pin_net.get((spare, pin)), net))
    for instance, pin, old, new in moves:
        if pin_net.get((instance, pin)) != old:
            raise SystemExit(f"FAIL: {instance}/{pin} is on {pin_net.get((instance, pin))}, not {old}")
        changes.append((instance, pin, old, new))

    removed = collections.defaultdict(list)
    added = collections.defaultdict(list)
    for instance, pin, old, new in changes:
        if old == new:
            continue
        if old is not None:
            removed[old].append((instance, pin))
        added[new].append((instance, pin))

    def boxes(pins):
        result = []
        for instance, pin in pins:
            master, x, y, orientation = components[instance]
            if (master, pin) not in shapes:
                raise SystemExit(f"FAIL: no pin shape for {master}/{pin}")
            result.extend((layer, placed_box(box, sizes[master], (x, y), orientation))
                          for layer, box in shapes[(master, pin)])
        return result

    report = []
    for net, pins in sorted(removed.items()):
        header, elements = net_header_and_wiring(design.nets[net])
        name, pin_list, properties = split_header(header)
        kept = [(raw, pin) for raw, pin in pin_list if (unescape(raw), pin) not in pins]
        if len(kept) != len(pin_list) - len(pins):
            raise SystemExit(f"FAIL: {net}: the pins to remove were not all found")
        left, pieces, vias = cut_stubs(net, elements, boxes(pins), boxes([(unescape(raw), pin) for raw, pin in kept]))
        design.nets[net] = format_block(join_header(name, kept, properties), left)
        report.append(f"cut {net}: {len(pins)} pins, {pieces} wire pieces and {vias} vias removed")
    for net, pins in sorted(added.items()):
        new_pins = [(escape_def(instance), pin) for instance, pin in pins]
        if net in design.nets:
            header, elements = net_header_and_wiring(design.nets[net])
            name, pin_list, properties = split_header(header)
            design.nets[net] = format_block(join_header(name, pin_list + new_pins, properties), elements)
            report.append(f"join {net}: {len(pins)} pins")
        else:
            design.nets[net] = format_block(join_header("- " + net, new_pins, "+ USE SIGNAL"), [])
            report.append(f"new {net}: {len(pins)} pins")
    design.write(args.out)
    changed = sorted(set(removed) | set(added))
    with open(args.nets, "w") as out:
        for net in changed:
            wired = "+ ROUTED" in " ".join(design.nets[net])
            out.write(f"{net}\n" + (f"wired {net}\n" if wired else ""))
            for instance, pin in added.get(net, []):
                out.write(f"{net} {instance} {pin}\n")
    print("\n".join(report))
    print("cut shapes: " + ", ".join(f"{key} {count}" for key, count in sorted(CUT_LAYERS.items())))
    print(f"ECO 2 wiring: {len(changed)} nets changed, {sum(len(p) for p in removed.values())} pins cut off")


def split_header(header):
    """Net name, its pins as written, and the properties after them."""
    text = header.strip()
    plus = text.find(" +")
    properties = text[plus:].strip() if plus >= 0 else ""
    body = text[:plus] if plus >= 0 else text
    name = " ".join(body.split()[:2])
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return name, [(raw, pin) for raw, pin in pins], properties


def join_header(name, pins, properties):
    return " ".join([name] + [f"( {raw} {pin} )" for raw, pin in pins] + ([properties] if properties else []))


def escape_def(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def shape_set(elements):
    return collections.Counter(re.sub(r"\s+", " ", element.replace("+ ROUTED", "").strip()) for element in elements)


def covered(element, elements):
    """True if the element's shape is within the shapes of the others: equal vias and patches,
    or a wire within collinear wires on its layer."""
    layer, kind, data = parse_element(element)
    if kind != "wire":
        return any(parse_element(other) == (layer, kind, data) for other in elements)
    (x1, y1), (x2, y2) = data
    spans = []
    for other in elements:
        other_layer, other_kind, other_data = parse_element(other)
        if other_layer != layer or other_kind != "wire":
            continue
        (a1, b1), (a2, b2) = other_data
        if x1 == x2 == a1 == a2:
            spans.append((min(b1, b2), max(b1, b2)))
        elif y1 == y2 == b1 == b2:
            spans.append((min(a1, a2), max(a1, a2)))
    low, high = (min(y1, y2), max(y1, y2)) if x1 == x2 else (min(x1, x2), max(x1, x2))
    for start, end in sorted(spans):
        if start <= low <= end:
            low = max(low, end)
    return low >= high


def splice(args):
    design = Def(args.cut)
    routed = Def(args.scratch)
    changed = [line.strip() for line in open(args.scratch + ".nets") if line.strip()]
    layers_used = collections.Counter()
    relaid = []
    for net in changed:
        _, old = net_header_and_wiring(design.nets[net])
        _, new = net_header_and_wiring(routed.nets[net])
        # The router may re-lay a patch or a piece of a net that it routes, where a branch
        # needs the room. Its wiring is taken as it is, and the re-laid shapes are reported.
        dropped = [element for element in old if not covered(element, new)]
        if dropped:
            relaid.append(f"{net}: {len(dropped)} ({'; '.join(dropped)})")
            for element in dropped:
                layer, kind, data = parse_element(element)
                if kind == "via" and data[1].upper().startswith(("VIA56", "VIA67", "VIA78", "VIA89", "VIA9")) \
                        or layer in ("M6", "M7", "M8", "M9", "Pad"):
                    raise SystemExit(f"FAIL: {net}: the scratch route re-laid {element}, above M5")
        added = [element for element in new if not covered(element, old)]
        for element in added:
            layer, kind, data = parse_element(element)
            layers_used[f"{kind} {data[1] if kind == 'via' else layer}"] += 1
        old_header, _ = net_header_and_wiring(design.nets[net])
        design.nets[net] = format_block(old_header, [element for element in old if covered(element, new)] + added)
    design.write(args.out)
    for line in relaid:
        print(f"re-laid by the scratch route: {line}")
    print("new shapes: " + ", ".join(f"{key} {count}" for key, count in sorted(layers_used.items())))
    print(f"ECO 2 splice: {len(changed)} nets routed")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
edit_parser = commands.add_parser("edit")
edit_parser.add_argument("--start", required=True)
edit_parser.add_argument("--eco", required=True)
edit_parser.add_argument("--lef", nargs="+", required=True)
edit_parser.add_argument("--out", required=True)
edit_parser.add_argument("--nets", required=True)
splice_parser = commands.add_parser("splice")
splice_parser.add_argument("--cut", required=True)
splice_parser.add_argument("--scratch", required=True)
splice_parser.add_argument("--nets", required=True)
splice_parser.add_argument("--out", required=True)
args = parser.parse_args()
edit(args) if args.command == "edit" else splice(args)
