#!/usr/bin/env python3
"""Spare modules of the routed layout against the plan written at global placement."""

import argparse
import re
import sys
import textwrap
from collections import Counter, defaultdict


class SpareError(Exception):
    pass


# A module's cells: name, master, count
MIX = [
    ('inv', 'INVx2', 2), ('buf', 'BUFx2', 2), ('nand', 'NAND2x1', 2), ('nor', 'NOR2x1', 2),
    ('and', 'AND2x2', 1), ('or', 'OR2x2', 1), ('xor', 'XOR2x1', 1), ('aoi', 'AOI22x1', 1),
    ('oai', 'OAI22x1', 1), ('ao', 'AO22x1', 1), ('dff', 'DFFHQNx1', 2), ('icg', 'ICGx1', 1),
    ('tielo', 'TIELOx1', 1), ('tiehi', 'TIEHIx1', 1),
]
FLAVOUR = '_ASAP7_75t_L'
PREFIX = 'spare_'
SPARE_NAME = re.compile(r'spare_([A-Za-z0-9]+)_([a-z]+\d+)$')

CENTRE_LIMIT = 3.0
REACH_LIMIT = 25.0
NEAR_MODULES = ('a0', 'a1', 'a2', 'a3')
NEAR_CELLS = re.compile(r'u_(ahb|config)\.')

NOT_LOGIC = re.compile(r'(fakeram|TAPCELL|FILLER|DECAP)')
REGISTER = re.compile(r'(DFF|SDF|DHL|DLL|ICG)')
FLOP = re.compile(r'DFF')
BUFFER = re.compile(r'(BUF|INV|HB\d|CKINV|CKBUF)')
SCAN_PORT = re.compile(r'(scan_in|scan_out|scan_en)')

# The plan gives the database's orientations, the DEF its own
ORIENTATIONS = {'R0': 'N', 'R90': 'W', 'R180': 'S', 'R270': 'E',
                'MY': 'FN', 'MYR90': 'FE', 'MX': 'FS', 'MXR90': 'FW'}
ROTATED = ('W', 'E', 'FW', 'FE')

CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)')
WIRING = re.compile(r'\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b')
PLACEMENT = re.compile(r'\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')


def module_cells(module):
    cells = {}
    for kind, master, count in MIX:
        for index in range(count):
            cells[f'{PREFIX}{module}_{kind}{index}'] = master + FLAVOUR
    return cells


def read_lef(paths):
    """Masters by name: size in um and signal pins with their directions."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$', text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
            pins = {}
            for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
                use = re.search(r'USE\s+(\w+)', pin.group(2))
                if use and use.group(1) in ('POWER', 'GROUND'):
                    continue
                direction = re.search(r'DIRECTION\s+(\w+)', pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else None
            masters[name] = (tuple(float(value) for value in size.groups()) if size else None, pins)
    if not masters:
        raise SpareError(f'no MACRO in {", ".join(paths)}')
    return masters


def read_plan(path):
    modules = {}
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            try:
                if words[0] == 'module' and len(words) == 7:
                    name = words[1]
                    if name in modules:
                        raise ValueError(f'module {name} twice')
                    modules[name] = dict(region=words[2], grid=(float(words[3]), float(words[4])),
                                         centre=(float(words[5]), float(words[6])))
                elif words[0] == 'cell' and len(words) == 7:
                    module, instance, master = words[1:4]
                    if module not in modules:
                        raise ValueError(f'module {module} not declared before its cells')
                    if instance in cells:
                        raise ValueError(f'{instance} twice')
                    orientation = ORIENTATIONS.get(words[6], words[6])
                    if orientation not in ORIENTATIONS.values():
                        raise ValueError(f'orientation {words[6]}')
                    cells[instance] = dict(module=module, master=master,
                                           place=(float(words[4]), float(words[5])), orientation=orientation)
                else:
                    raise ValueError('neither a module nor a cell')
            except ValueError as error:
                raise SpareError(f'{path} line {number} cannot be read ({error}): {line.strip()}')
    if not modules:
        raise SpareError(f'{path} holds no module')
    return modules, cells


def def_name(name):
    """A net of the ECO file, in Verilog, as the DEF names it."""
    return name.lstrip('\\').replace('[', '\\[').replace(']', '\\]')


def read_eco(path):
    """Spares that the ECO takes: instance to master and the net of each pin listed."""
    taken = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            left, bar, right = line.partition(' | ')
            head = left.split()
            try:
                if not bar or len(head) < 3 or head[0] not in ('take', 'move'):
                    raise ValueError('neither a take nor a move')
                if head[0] == 'move':
                    if len(head) != 5:
                        raise ValueError('a move names an instance, a pin and two nets')
                    if head[1].startswith(PREFIX):
                        raise ValueError(f'spare {head[1]} is moved, not taken')
                    continue
                if head[1] in taken:
                    raise ValueError(f'{head[1]} taken twice')
                pins = {}
                for pair in right.split():
                    pin, equals, net = pair.partition('=')
                    if not equals or not pin or not net or pin in pins:
                        raise ValueError(f'connection {pair}')
                    pins[pin] = def_name(net)
                if not pins:
                    raise ValueError('a take without connections')
                taken[head[1]] = (head[2], pins)
            except ValueError as error:
                raise SpareError(f'{path} line {number} cannot be read ({error}): {line.strip()}')
    if not taken:
        raise SpareError(f'{path} takes no spare')
    return taken


def read_def(path):
    """Units, components and the connections of every net, without the wiring."""
    units = None
    components = {}
    nets = {}
    section = None
    entry = []
    seen = set()

    def end_component(text):
        words = text.split()
        place = PLACEMENT.search(text)
        if len(words) < 3:
            raise SpareError(f'{path}: component entry cannot be read: {text.strip()}')
        if place:
            status, x, y, orientation = place.groups()
            components[words[1]] = (words[2], status, int(x), int(y), orientation)
        else:
            components[words[1]] = (words[2], 'UNPLACED', None, None, None)

    def end_net(text):
        wiring = WIRING.search(text)
        if wiring:
            text = text[:wiring.start()]
        words = text.split()
        if len(words) < 2:
            raise SpareError(f'{path}: net entry cannot be read: {text.strip()}')
        use = re.search(r'\+\s*USE\s+(\w+)', text)
        nets[words[1]] = (CONNECTION.findall(text), use.group(1) if use else None)

    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith('UNITS'):
                    units = int(line.split()[3])
                elif line.startswith('COMPONENTS'):
                    section = 'components'
                    seen.add(section)
                elif line.startswith('NETS'):
                    section = 'nets'
                    seen.add(section)
                continue
            stripped = line.lstrip()
            if section == 'components':
                if stripped.startswith('END COMPONENTS'):
                    section = None
                    continue
                entry.append(line)
                if line.rstrip().endswith(';'):
                    end_component(' '.join(entry))
                    entry = []
            else:
                if stripped.startswith('- '):
                    if entry:
                        end_net(' '.join(entry))
                    entry = [line]
                elif stripped.startswith('END NETS'):
                    if entry:
                        end_net(' '.join(entry))
                    entry = []
                    section = None
                elif entry and not stripped.startswith('NEW'):
                    if WIRING.match(stripped):
                        end_net(' '.join(entry))
                        entry = []
                    else:
                        entry.append(line)

    if units is None:
        raise SpareError(f'{path} has no UNITS line')
    if 'components' not in seen or not components:
        raise SpareError(f'{path} has no COMPONENTS section')
    if 'nets' not in seen or not nets:
        raise SpareError(f'{path} has no NETS section')
    return units, components, nets


class Layout:
    def __init__(self, units, components, nets, masters):
        self.units = units
        self.components = components
        self.nets = nets
        self.masters = masters
        self.pin_net = {}
        for name, (connections, _) in nets.items():
            for connection in connections:
                self.pin_net[connection] = name

    def size(self, master):
        if master not in self.masters or self.masters[master][0] is None:
            raise SpareError(f'no LEF size for master {master}, give its library with --lef')
        return self.masters[master][0]

    def box(self, name):
        master, status, x, y, orientation = self.components[name]
        if x is None:
            raise SpareError(f'{name} is not placed')
        width, height = self.size(master)
        if orientation in ROTATED:
            width, height = height, width
        return (x / self.units, y / self.units, x / self.units + width, y / self.units + height)

    def centre(self, name):
        x0, y0, x1, y1 = self.box(name)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def pins(self, master):
        if master not in self.masters:
            raise SpareError(f'no LEF macro for master {master}, give its library with --lef')
        return self.masters[master][1]


def report(title, faults, passed):
    for fault in faults[:20]:
        print(f'  {fault}')
    if len(faults) > 20:
        print(f'  and {len(faults) - 20} more')
    if faults:
        print(f'FAIL {title}: {len(faults)} {"fault" if len(faults) == 1 else "faults"}, the first: {faults[0]}')
        return False
    print(f'PASS {title}: {passed}')
    return True


def check_count(layout, modules, plan_cells, spares):
    faults = []
    expected = {}
    for module in modules:
        cells = module_cells(module)
        expected.update(cells)
        in_plan = {name: cell['master'] for name, cell in plan_cells.items() if cell['module'] == module}
        if in_plan != cells:
            wrong = sorted(set(in_plan.items()) ^ set(cells.items()))
            faults.append(f'plan module {module} differs from the mix: {", ".join(f"{n} {m}" for n, m in wrong)}')
        present = [name for name in cells if name in spares]
        if not present:
            faults.append(f'module {module} is missing: none of its {len(cells)} cells is in the layout')
            continue
        for name in cells:
            if name not in spares:
                faults.append(f'{name} of module {module} is not in the layout')

    mix = Counter()
    for kind, master, count in MIX:
        mix[master + FLAVOUR] += count * len(modules)
    planned = Counter(cell['master'] for cell in plan_cells.values())
    routed = Counter(layout.components[name][0] for name in spares)
    for master in sorted(set(mix) | set(planned) | set(routed)):
        if not mix[master] == planned[master] == routed[master]:
            faults.append(f'{master}: {routed[master]} in the layout, {planned[master]} in the plan, '
                          f'{mix[master]} in {len(modules)} modules of the mix')
    for name in sorted(spares):
        if name not in plan_cells:
            faults.append(f'{name} is in the layout but not in the plan')
        elif name not in expected:
            faults.append(f'{name} does not follow the names of the mix')
        elif plan_cells[name]['module'] != SPARE_NAME.match(name).group(1):
            faults.append(f'{name} is listed under module {plan_cells[name]["module"]}')
    return report('spare count', faults,
                  f'{len(spares)} spares in {len(modules)} complete modules of {sum(c for _, _, c in MIX)} '
                  f'cells, by master as in the plan')


def check_held(layout, plan_cells, spares, troubles):
    faults = []

    def fault(name, text):
        faults.append(text)
        troubles[name].append(text)

    for name, cell in plan_cells.items():
        if name not in spares:
            fault(name, f'{name} was removed')
            continue
        master, status, x, y, orientation = layout.components[name]
        if master != cell['master']:
            fault(name, f'{name} was resized from {cell["master"]} to {master}')
        px, py = (round(value * layout.units) for value in cell['place'])
        if x is None or (x, y) != (px, py):
            place = 'nowhere' if x is None else f'({x / layout.units:.3f} {y / layout.units:.3f})'
            fault(name, f'{name} was moved from ({px / layout.units:.3f} {py / layout.units:.3f}) to {place}')
        elif orientation != cell['orientation']:
            fault(name, f'{name} is {orientation}, the plan gives {cell["orientation"]}')
        if status != 'FIXED':
            fault(name, f'{name} is {status}, not FIXED')
    return report('spares held', faults,
                  'every spare FIXED with the master, place and orientation of the plan')


def check_ties(layout, modules, spares, taken, troubles):
    faults = []

    def fault(name, text):
        faults.append(text)
        troubles[name].append(text)

    tie_nets = 0
    for module in modules:
        cells = [name for name in module_cells(module) if name in spares]
        if not cells:
            continue
        tie = f'{PREFIX}{module}_lo'
        tielo = f'{PREFIX}{module}_tielo0'
        if tie not in layout.nets:
            fault(tielo, f'tie net {tie} of module {module} is not in the layout')
        else:
            tie_nets += 1
        members = {(name, 'L') for name in cells if name == tielo}
        for name in cells:
            master = layout.components[name][0]
            listed = taken[name][1] if name in taken else {}
            for pin, direction in layout.pins(master).items():
                net = layout.pin_net.get((name, pin))
                if pin in listed:
                    if net != listed[pin]:
                        fault(name, f'{name}/{pin} is on {f"net {net}" if net else "no net"} and not on '
                                    f'net {listed[pin]} that the ECO lists')
                elif direction == 'INPUT':
                    members.add((name, pin))
                    if net is None:
                        fault(name, f'{name}/{pin} is unconnected and not on its tie net {tie}')
                    elif net != tie:
                        fault(name, f'{name}/{pin} is on net {net} and not on its tie net {tie}')
                elif name == tielo and pin == 'L':
                    if net != tie:
                        fault(name, f'{name}/L drives {net or "no net"} and not the tie net {tie}')
                elif net is not None:
                    fault(name, f'output {name}/{pin} is on net {net}')
        if tielo not in cells:
            fault(tielo, f'tie net {tie} has no TIELOx1 driver')
        if tie in layout.nets:
            for instance, pin in layout.nets[tie][0]:
                if (instance, pin) in members:
                    continue
                if instance == 'PIN':
                    fault(tielo, f'tie net {tie} reaches port {pin}')
                else:
                    fault(instance if instance in spares else tielo,
                          f'tie net {tie} also holds {instance}/{pin}')
    if taken:
        return report('spare ties', faults,
                      f'every pin that the ECO lists on its net, every other spare input on its module\'s '
                      f'tie net, each of the {tie_nets} tie nets driven by its TIELOx1 alone and holding '
                      f'nothing else, no other spare output connected')
    return report('spare ties', faults,
                  f'every spare input on its module\'s tie net, each of the {tie_nets} tie nets driven '
                  f'by its TIELOx1 alone and holding nothing else, no spare output connected')


def check_isolation(layout, spares, taken, troubles):
    faults = []
    spare_nets = defaultdict(list)
    clocked = []
    for name in spares:
        master = layout.components[name][0]
        for pin in layout.pins(master):
            net = layout.pin_net.get((name, pin))
            if net is None:
                continue
            if pin == 'CLK' and FLOP.match(master) and name in taken and taken[name][1].get(pin) == net:
                clocked.append(name)
                continue
            spare_nets[net].append(f'{name}/{pin}')

    def fault(pins, text):
        faults.append(text)
        for pin in pins:
            troubles[pin.partition('/')[0]].append(text)

    def is_clock_pin(instance, pin):
        return (pin == 'CLK' and instance not in spares and instance in layout.components
                and REGISTER.match(layout.components[instance][0]))

    for net, pins in sorted(spare_nets.items()):
        connections, use = layout.nets[net]
        where = f'{", ".join(pins[:3])}{" and more" if len(pins) > 3 else ""}'
        if use == 'CLOCK':
            fault(pins, f'{where} on clock net {net}')
        for instance, pin in connections:
            if instance == 'PIN' and SCAN_PORT.match(pin):
                fault(pins, f'{where} on net {net} of scan port {pin}')
            elif pin in ('SI', 'SE') and instance in layout.components \
                    and layout.components[instance][0].startswith('SDF'):
                fault(pins, f'{where} on net {net} of scan pin {instance}/{pin}')

        # Downstream through buffers and inverters to a register's or clock gate's CLK
        reached = None
        visited = {net}
        front = [net]
        while front and reached is None:
            following = []
            for current in front:
                for instance, pin in layout.nets[current][0]:
                    if is_clock_pin(instance, pin):
                        reached = f'{instance}/{pin}'
                        break
                    if instance in spares or instance not in layout.components:
                        continue
                    master = layout.components[instance][0]
                    if not BUFFER.match(master) or master not in layout.masters:
                        continue
                    if layout.masters[master][1].get(pin) != 'INPUT':
                        continue
                    for out, direction in layout.masters[master][1].items():
                        target = layout.pin_net.get((instance, out))
                        if direction == 'OUTPUT' and target and target not in visited:
                            visited.add(target)
                            following.append(target)
                if reached:
                    break
            front = following
        if reached:
            fault(pins, f'{where} on net {net}, which reaches clock pin {reached}')
    if taken:
        return report('spare isolation', faults,
                      f'the {len(spare_nets)} nets of the spares carry no clock and touch no scan chain, '
                      f'apart from the clock pins of the {len(clocked)} spare flops that the ECO takes')
    return report('spare isolation', faults,
                  f'the {len(spare_nets)} nets of the spares carry no clock and touch no scan chain')


def check_eco(layout, plan_cells, spares, taken, troubles):
    faults = []
    for name, (master, pins) in sorted(taken.items()):
        if name not in plan_cells:
            faults.append(f'{name}, which the ECO takes, is no spare of the plan')
            continue
        if master != plan_cells[name]['master']:
            faults.append(f'the ECO takes {name} as {master}, the plan places {plan_cells[name]["master"]}')
        if name in spares:
            unknown = sorted(set(pins) - set(layout.pins(layout.components[name][0])))
            if unknown:
                faults.append(f'the ECO lists pins {", ".join(unknown)} that {name} does not have')
    for name in sorted(plan_cells):
        if troubles.get(name):
            if name in taken:
                faults.append(f'{name} is not connected as the ECO lists ({troubles[name][0]})')
            else:
                faults.append(f'{name} differs from release 1.3 ({troubles[name][0]})')
    as_listed = sum(1 for name in taken if name in plan_cells and not troubles.get(name))
    unchanged = sum(1 for name in plan_cells if name not in taken and not troubles.get(name))
    return report('ECO spares', faults, f'{as_listed} taken as listed, {unchanged} as in release 1.3')


def module_centres(layout, modules, spares):
    centres = {}
    counts = {}
    for module in modules:
        cells = [name for name in module_cells(module) if name in spares]
        if not cells:
            continue
        boxes = [layout.box(name) for name in cells]
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        centres[module] = ((x0 + x1) / 2, (y0 + y1) / 2)
        counts[module] = len(cells)
    return centres, counts


def check_centres(modules, centres):
    faults = []
    offsets = {}
    for module, (cx, cy) in centres.items():
        gx, gy = modules[module]['grid']
        offsets[module] = abs(cx - gx) + abs(cy - gy)
        if offsets[module] > CENTRE_LIMIT:
            faults.append(f'module {module} centre ({cx:.3f} {cy:.3f}) lies {offsets[module]:.2f} um '
                          f'from its grid point ({gx:.3f} {gy:.3f})')
    worst = max(offsets, key=offsets.get) if offsets else None
    if worst:
        print(f'FIGURE spare_worst_centre_offset_um {offsets[worst]:.2f} ({worst})')
    passed = report('spare centres', faults,
                    f'every module centre within {CENTRE_LIMIT:g} um (Manhattan) of its grid point, '
                    f'the worst {offsets[worst]:.2f} um ({worst})' if worst else '')
    return passed, offsets


def nearest(points, centres):
    """Index of the nearest centre (Manhattan) and its distance, for every point."""
    try:
        import numpy
    except ImportError:
        numpy = None
    if numpy is not None and points:
        cells = numpy.array(points)
        targets = numpy.array(centres)
        distance = numpy.abs(cells[:, None, 0] - targets[None, :, 0]) + numpy.abs(cells[:, None, 1] - targets[None, :, 1])
        index = distance.argmin(axis=1)
        return list(zip(index.tolist(), distance[numpy.arange(len(points)), index].tolist()))
    result = []
    for x, y in points:
        distances = [abs(x - cx) + abs(y - cy) for cx, cy in centres]
        best = min(range(len(centres)), key=distances.__getitem__)
        result.append((best, distances[best]))
    return result


def check_reach(layout, centres, logic):
    if not logic:
        return report('spare reach', ['the layout holds no logic cell'], '')
    names = list(centres)
    points = [layout.centre(name) for name in logic]
    found = nearest(points, [centres[name] for name in names])
    faults = []
    worst = None
    for cell, (index, distance) in zip(logic, found):
        if worst is None or distance > worst[1]:
            worst = (cell, distance, names[index])
        if distance > REACH_LIMIT:
            faults.append((distance, cell, names[index]))
    faults.sort(reverse=True)
    cell, distance, module = worst
    print(f'FIGURE spare_worst_distance_um {distance:.2f} ({cell}, module {module})')
    return report('spare reach', [f'{cell} lies {distance:.2f} um from the nearest module {module}, '
                                  f'over {REACH_LIMIT:g} um'
                                  for distance, cell, module in faults],
                  f'every one of {len(logic)} logic cells within {REACH_LIMIT:g} um (Manhattan) of a '
                  f'module centre, the farthest {cell} at {distance:.2f} um from module {module}')


def check_near(layout, modules, centres, logic):
    faults = []
    named = sorted(name for name in modules if re.fullmatch(r'a\d+', name))
    if tuple(named) != NEAR_MODULES:
        faults.append(f'the plan has modules {", ".join(named) or "none"} among the AHB and configuration '
                      f'cells, not {", ".join(NEAR_MODULES)}')
    present = [name for name in named if name in centres]
    for name in named:
        if name not in centres:
            print(f'FIGURE spare_near_{name} not in the layout')
    cells = [name for name in logic if NEAR_CELLS.match(name)]
    if not cells:
        faults.append('the layout has no u_ahb or u_config cell')
    elif present:
        points = [layout.centre(name) for name in cells]
        groups = defaultdict(list)
        for point, (index, _) in zip(points, nearest(points, [centres[name] for name in present])):
            groups[present[index]].append(point)
        for name in present:
            group = groups[name]
            if not group:
                print(f'FIGURE spare_near_{name} no u_ahb or u_config cell nearest')
                continue
            x = sum(point[0] for point in group) / len(group)
            y = sum(point[1] for point in group) / len(group)
            cx, cy = centres[name]
            print(f'FIGURE spare_near_{name}_um {abs(cx - x) + abs(cy - y):.2f} '
                  f'(centroid of its {len(group)} nearest cells at {x:.2f} {y:.2f})')
    return report('spare near modules', faults,
                  f'modules {", ".join(NEAR_MODULES)} among {len(cells)} u_ahb and u_config cells')


def table(headers, rows):
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = ' '.join('=' * width for width in widths)

    def line(cells):
        return ' '.join(cell.ljust(width) if column < 2 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return '\n'.join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def write_table(path, run, modules, centres, counts, offsets):
    rows = []
    for name, module in modules.items():
        gx, gy = module['grid']
        if name in centres:
            cx, cy = centres[name]
            routed = f'{cx:.3f} {cy:.3f}'
            offset = f'{offsets[name]:.2f}'
        else:
            routed = offset = '-'
        rows.append((name, module['region'], f'{gx:.3f} {gy:.3f}', routed, offset, str(counts.get(name, 0))))
    text = [f'.. Generated by checks/spares.py from run {run}. Do not edit.', '',
            'Spare modules', '=============', '',
            textwrap.fill(f'The routed layout of run {run} holds {len(modules)} spare modules. The grid '
                          'point is the centre that the placement planned for the module, the routed centre is the middle '
                          'of the bounding box of its cells and the offset is the Manhattan distance '
                          'between the two, all in um. Region names the placement region that the '
                          'module joined.', 88), '',
            table(['Module', 'Region', 'Grid point', 'Routed centre', 'Offset', 'Cells'], rows), '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='layout', required=True, help='routed DEF')
    parser.add_argument('--plan', required=True, help='3_3_spares.txt of the same run')
    parser.add_argument('--lef', action='append', required=True, help='cell library LEF, once for each')
    parser.add_argument('--table', help='reStructuredText table of the modules to write')
    parser.add_argument('--run', help='run named in the table')
    parser.add_argument('--eco', help='ECO file whose spares are taken, every other spare as planned')
    args = parser.parse_args()
    if args.table and not args.run:
        raise SpareError('--table needs --run')

    modules, plan_cells = read_plan(args.plan)
    taken = read_eco(args.eco) if args.eco else {}
    masters = read_lef(args.lef)
    units, components, nets = read_def(args.layout)
    layout = Layout(units, components, nets, masters)
    spares = {name for name in components if name.startswith(PREFIX)}
    if not spares:
        raise SpareError(f'{args.layout} holds no spare cell ({PREFIX}*)')
    logic = [name for name, (master, *_) in components.items()
             if name not in spares and not NOT_LOGIC.match(master)]

    results = {}
    troubles = defaultdict(list)
    results['count'] = check_count(layout, modules, plan_cells, spares)
    results['held'] = check_held(layout, plan_cells, spares, troubles)
    results['ties'] = check_ties(layout, modules, spares, taken, troubles)
    results['isolation'] = check_isolation(layout, spares, taken, troubles)
    if taken:
        results['ECO'] = check_eco(layout, plan_cells, spares, taken, troubles)
    centres, counts = module_centres(layout, modules, spares)
    results['centres'], offsets = check_centres(modules, centres)
    results['reach'] = check_reach(layout, centres, logic)
    results['near modules'] = check_near(layout, modules, centres, logic)

    print(f'FIGURE spare_modules {len(centres)}')
    print(f'FIGURE spare_cells {len(spares)}')
    print(f'FIGURE logic_cells {len(logic)}')
    failed = [name for name, passed in results.items() if not passed]
    if failed:
        print(f'FAIL spares: {len(failed)} of {len(results)} checks failed ({", ".join(failed)})')
        return 1
    if args.table:
        write_table(args.table, args.run, modules, centres, counts, offsets)
    if taken:
        print(f'PASS spares: {len(spares)} spares in {len(modules)} modules as planned, {len(taken)} taken as '
              f'the ECO lists and the rest tied, held and within reach of every logic cell')
    else:
        print(f'PASS spares: {len(spares)} spares in {len(modules)} modules as planned, tied, held and '
              f'within reach of every logic cell')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (SpareError, OSError, ValueError) as error:
        print(f'FAIL spares: {error}')
        sys.exit(1)
