#!/usr/bin/env python3
"""Cells of the synthesized netlist by unit, and the cells that each layout step adds."""

import argparse
import json
import re
import statistics
import sys
from collections import Counter, defaultdict

from spares import SpareError, read_eco


class CountError(Exception):
    pass


INSTANCE = re.compile(r'^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')

# Units by the first part of the cell name, in table order. The write gates stand under their
# slices but take a row of their own.
UNITS = [
    (r'u_lane\[(\d+)\]\.u_datapath\.', 'lane {0} datapath'),
    (r'u_lane\[(\d+)\]\.u_slice\.(?!g_write_gate\[)', 'lane {0} file slice'),
    (r'u_bank\[\d+\]\.', '16 bank wrappers'),
    (r'u_reference\.', 'reference unit'),
    (r'u_control\.', 'control'),
    (r'u_input\.', 'input stage'),
    (r'u_output\.', 'output stage'),
    (r'u_(ahb|config)\.', 'AHB registers and crossings'),
    (r'u_scale\.', 'scale memory wrapper'),
    (r'(g_lane_clock|g_bank_clock)\[\d+\]\.|u_gate_', 'unit clock gates'),
    (r'u_lane\[\d+\]\.u_slice\.g_write_gate\[', 'write clock gates'),
    (r'u_core_reset\.', 'core reset synchronizer'),
    (r'[^.]*$', 'top level'),
]

# Cells that the layout steps create, by name, and the stages where each kind may appear.
# A created cell that matches none of them, or appears at another stage, fails the count.
FLOORPLAN = ('2_1_floorplan',)
TAPS = ('2_3_floorplan_tapcell',)
PLACEMENT = ('3_3_place_gp', '3_4_place_resized', '3_5_place_dp')
TREE = ('4_1_cts',)
GLOBAL_ROUTE = ('5_1_grt',)
ECO = ('5_3_fillcell',)
REPAIR_STAGES = PLACEMENT + TREE + GLOBAL_ROUTE + ECO
SPARES = ('3_3_place_gp',)
KINDS = [
    ('taps', r'(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_', TAPS, 'Taps and end caps'),
    ('spares', r'spare_[a-z]\d+_[a-z]+\d+$', SPARES, 'Spare cells'),
    ('ties', r'.*_\d+$', FLOORPLAN, 'Tie cells, one for each load'),
    ('ports', r'(input|output)\d+$', PLACEMENT, 'Port buffers'),
    ('memory_leaves', r'clkbuf_memory_\d+$', TREE, 'SRAM leaf buffers'),
    ('free_leaves', r'(clone_\d+_)?clkbuf_free_\d+$', TREE, 'Buffers of the free clk registers and their copies'),
    ('tree', r'clkbuf_', TREE, 'Clock tree buffers and inverters'),
    ('hold', r'hold\d+$', REPAIR_STAGES, 'Hold buffers'),
    ('port_hold', r'port_hold\d+$', ECO, 'Input hold buffers into gated registers'),
    ('buffers', r'(rebuffer|load_slew|split|wire|max_length)\d+$', REPAIR_STAGES, 'Repair buffers'),
    ('logic', r'(remap|clone|gate_clone)\d+$', REPAIR_STAGES, 'Logic rebuilt by the repairs'),
]
STAGE_GROUPS = [
    (PLACEMENT, 'at placement'),
    (TREE, 'after the tree'),
    (GLOBAL_ROUTE, 'at global route'),
    (ECO, 'in the routed ECO'),
]

# Messages that name what each step inserted, summed over the logs of the flow
LOG_MESSAGES = [
    ('taps', r'\[INFO TAP-000[45]\] Inserted (\d+) (endcaps|tapcells)'),
    ('ties', r'\[INFO RSZ-0042\] Inserted (\d+) tie'),
    ('spares', r'Spare cells: (\d+) cells in \d+ modules'),
    ('tree', r'\[INFO CTS-0018\]\s+Created (\d+) clock buffers'),
    ('hold', r'\[INFO RSZ-0032\] Inserted (\d+) hold buffers'),
    ('port_hold', r'Routed ECO: (\d+) port hold buffers into gated registers'),
]

BUFFER = re.compile(r'(BUF|INV|HB\d|CKINV|CKBUF)')
REGISTER = re.compile(r'(DFF|SDF|DHL|DLL)')


def unescape(name):
    return name.replace('\\', '')


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    raise CountError(f'no unit for {name}')


def unit_order(units):
    labels = []
    for pattern, label in UNITS:
        if '{0}' in label:
            labels += sorted(unit for unit in units if re.fullmatch(label.format(r'\d+'), unit))
        elif label in units:
            labels.append(label)
    return labels


def stage_group(stage):
    for stages, label in STAGE_GROUPS:
        if stage in stages:
            return label
    return stage


def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) != 'module':
                cells[unescape(match.group(2))] = match.group(1)
    if not cells:
        raise CountError(f'no cells in {path}')
    return cells


def read_cell_list(path):
    """Standard cells of a stage, taps included: name to (master, x, y, footprint)."""
    cells = {}
    other = Counter()
    declared = None
    ended = False
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if line.startswith('# database'):
                declared = int(fields[-1])
            elif line.startswith('# end'):
                ended = True
            elif len(fields) != 7:
                raise CountError(f'{path}: unparsed line: {line.strip()}')
            elif fields[2] in ('BLOCK', 'CORE_SPACER'):
                other[fields[2]] += 1
            else:
                cells[unescape(fields[0])] = (fields[1], float(fields[4]), float(fields[5]), float(fields[6]))
    if declared is None or not ended:
        raise CountError(f'{path} is cut short')
    if declared != len(cells) + sum(other.values()):
        raise CountError(f'{path} declares {declared} cells and lists {len(cells) + sum(other.values())}')
    return cells, other


def read_nets(path):
    drivers = {}
    loads = defaultdict(list)
    pin_net = {}
    ended = False
    with open(path) as listing:
        for line in listing:
            if line.startswith('# end'):
                ended = True
                continue
            fields = line.split()
            net = unescape(fields[0])
            for entry in fields[1:]:
                kind, rest = entry.split(':', 1)
                rest = unescape(rest)
                if kind in 'dl':
                    inst, pin = rest.rsplit(':', 1)
                    pin_net[(inst, pin)] = net
                    if kind == 'd':
                        drivers[net] = (inst, pin)
                    else:
                        loads[net].append((inst, pin))
                elif kind == 'P':
                    drivers[net] = ('port', rest)
                elif kind == 'p':
                    loads[net].append(('port', rest))
                else:
                    raise CountError(f'{path}: unparsed entry {entry}')
    if not ended:
        raise CountError(f'{path} is cut short')
    return drivers, loads, pin_net


def read_arrivals(path):
    registers = {}
    tree = {}
    ended = False
    with open(path) as listing:
        for line in listing:
            if line.startswith('# end'):
                ended = True
                continue
            if line.startswith('#'):
                continue
            kind, pin, late, early = line.split()
            (registers if kind == 'register' else tree)[pin] = (float(late), float(early))
    if not ended or not registers:
        raise CountError(f'{path} is cut short or empty')
    return registers, tree


def classify(name, master):
    for kind, pattern, stages, _ in KINDS:
        if kind == 'ties' and not master.startswith('TIE'):
            continue
        if re.match(pattern, name):
            return kind, stages
    return None, ()


def track_stages(netlist, stages):
    """Every created and removed cell, stage by stage, from the synthesized netlist on."""
    first_name, (first_cells, first_other) = stages[0]
    synthesized = {name for name, master in netlist.items() if not master.startswith('fakeram')}
    if set(first_cells) != synthesized:
        raise CountError(f'{first_name} holds {len(first_cells)} standard cells, the netlist '
                         f'{len(synthesized)}: not the same cells')
    origin = {name: ('synthesis', 'synthesized') for name in first_cells}
    created = Counter()
    removed = Counter()
    rows = [(first_name, len(first_cells), 0, 0)]
    unknown = []
    previous = first_cells
    for stage, (cells, _) in stages[1:]:
        added = [name for name in cells if name not in previous]
        gone = [name for name in previous if name not in cells]
        for name in added:
            kind, allowed = classify(name, cells[name][0])
            if kind is None or stage not in allowed:
                unknown.append(f'{name} ({cells[name][0]}) at {stage}')
                continue
            origin[name] = (stage, kind)
            created[(stage, kind)] += 1
        for name in gone:
            removed[origin[name]] += 1
        if len(previous) + len(added) - len(gone) != len(cells):
            raise CountError(f'{stage}: {len(previous)} + {len(added)} - {len(gone)} is not {len(cells)}')
        rows.append((stage, len(cells), len(added), len(gone)))
        previous = cells
    if unknown:
        raise CountError(f'{len(unknown)} created cells of no known kind, such as '
                         + ', '.join(unknown[:5]))
    return origin, created, removed, rows


def check_logs(logs, created):
    """The flow's own counts of inserted cells against the databases'."""
    rows = []
    for kind, pattern in LOG_MESSAGES:
        total = 0
        found = False
        for path in logs:
            with open(path) as log:
                for line in log:
                    match = re.search(pattern, line)
                    if match:
                        total += int(match.group(1))
                        found = True
        counted = sum(count for (stage, each), count in created.items() if each == kind)
        if not found and counted:
            raise CountError(f'no log names the {counted} {kind} cells')
        if total != counted:
            raise CountError(f'the logs insert {total} {kind} cells, the databases {counted}')
        rows.append((kind, total, counted))
    return rows


class Layout:
    def __init__(self, cells, drivers, loads, pin_net):
        self.cells = cells
        self.drivers = drivers
        self.loads = loads
        self.pin_net = pin_net
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for (inst, pin), net in pin_net.items():
            if drivers.get(net) == (inst, pin):
                self.outputs[inst].append(net)
            else:
                self.inputs[inst].append((pin, net))

    def is_buffer(self, inst):
        return inst in self.cells and BUFFER.match(self.cells[inst][0]) is not None

    def ends(self, inst):
        """Load pins at the end of a cell's fanout, through buffers and inverters."""
        found = []
        pending = list(self.outputs[inst])
        while pending:
            for load, pin in self.loads.get(pending.pop(), []):
                if load != 'port' and self.is_buffer(load):
                    pending += self.outputs[load]
                else:
                    found.append((load, pin))
        return found

    def is_shift_end(self, end):
        load, pin = end
        if load == 'port':
            return pin.startswith('scan_out')
        return pin == 'SI' and self.cells[load][0].startswith('SDF')

    def back(self, inst, pin):
        """Driver of a pin back through buffers and inverters, and the hold buffers on the way."""
        holds = 0
        others = 0
        driver = self.drivers.get(self.pin_net.get((inst, pin)))
        while driver and driver[0] != 'port' and self.is_buffer(driver[0]):
            if re.match(r'hold\d+$', driver[0]):
                holds += 1
            else:
                others += 1
            inputs = self.inputs[driver[0]]
            if len(inputs) != 1:
                break
            driver = self.drivers.get(inputs[0][1])
        return driver, holds, others

    def clock_path(self, inst):
        """Output pins of the clock tree from a register's leaf up to the port."""
        path = []
        net = self.pin_net.get((inst, 'CLK'))
        while net in self.drivers:
            driver = self.drivers[net]
            if driver[0] == 'port':
                break
            path.append(f'{driver[0]}/{driver[1]}')
            inputs = dict(self.inputs[driver[0]])
            net = inputs.get('CLK') if 'CLK' in inputs else (
                next(iter(inputs.values())) if len(inputs) == 1 else None)
        return path


def hold_kinds(layout, origin):
    table = Counter()
    for name, (stage, kind) in origin.items():
        if kind != 'hold' or name not in layout.cells:
            continue
        ends = layout.ends(name)
        shift = sum(1 for end in ends if layout.is_shift_end(end))
        if not ends:
            raise CountError(f'hold buffer {name} drives nothing')
        side = 'shift' if shift == len(ends) else 'functional' if shift == 0 else 'mixed'
        table[(stage, side)] += 1
    return table


def clock_gate(path):
    return next((pin for pin in path if pin.endswith('/GCLK')), None)


def chain_links(layout, arrivals):
    registers, tree = arrivals
    links = []
    for name, (master, x, y, _) in layout.cells.items():
        if not master.startswith('SDF'):
            continue
        driver, holds, others = layout.back(name, 'SI')
        if driver is None:
            raise CountError(f'scan input of {name} is open')
        if driver[0] == 'port':
            links.append(dict(kind='from the scan input port', holds=holds, skew=None, distance=None))
            continue
        launch = driver[0]
        if not REGISTER.match(layout.cells[launch][0]):
            raise CountError(f'scan input of {name} comes from {launch}, no register')
        launch_path = layout.clock_path(launch)
        capture_path = layout.clock_path(name)
        if not launch_path or not capture_path:
            raise CountError(f'no clock tree above {launch} or {name}')
        common = next((pin for pin in capture_path if pin in launch_path), None)
        if capture_path[0] == launch_path[0]:
            kind = 'same leaf buffer'
        elif clock_gate(capture_path) == clock_gate(launch_path):
            kind = 'other leaf, same clock gate'
        else:
            kind = 'other clock gate'
        skew = None
        if common in tree and f'{launch}/CLK' in registers and f'{name}/CLK' in registers:
            late, early = tree[common]
            skew = registers[f'{name}/CLK'][0] - registers[f'{launch}/CLK'][1] - (late - early)
        _, lx, ly, _ = layout.cells[launch]
        links.append(dict(kind=kind, holds=holds, skew=skew, distance=abs(x - lx) + abs(y - ly)))
    return links


def table(headers, rows, aligns=None):
    """An RST simple table."""
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in text)) for column in range(len(headers))]
    aligns = aligns or ['l'] + ['r'] * (len(headers) - 1)
    rule = ' '.join('=' * width for width in widths)

    def line(cells):
        return ' '.join(cell.ljust(width) if align == 'l' else cell.rjust(width)
                        for cell, width, align in zip(cells, widths, aligns)).rstrip()
    return '\n'.join([rule, line(headers), rule] + [line(row) for row in text] + [rule])


def number(value):
    return f'{value:,}'


def share(part, whole):
    return f'{100.0 * part / whole:.1f}%'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--stage', action='append', required=True, metavar='NAME=CELL_LIST')
    parser.add_argument('--nets', required=True)
    parser.add_argument('--arrivals', required=True)
    parser.add_argument('--log', action='append', default=[])
    parser.add_argument('--metrics', required=True, help="the flow's final metrics (6_report.json)")
    parser.add_argument('--run', required=True)
    parser.add_argument('--tables', required=True)
    parser.add_argument('--record')
    parser.add_argument('--eco', help='ECO file, whose spares taken get a row of their own')
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    stages = []
    for entry in args.stage:
        name, _, path = entry.partition('=')
        stages.append((name, read_cell_list(path)))
    if not args.log:
        raise CountError('no flow logs given')
    final_name, (final_cells, final_other) = stages[-1]

    # Synthesized cells by unit
    units = defaultdict(Counter)
    for name, master in netlist.items():
        if master.startswith('fakeram'):
            continue
        unit = unit_of(name)
        units[unit]['cells'] += 1
        units[unit]['registers'] += REGISTER.match(master) is not None
        units[unit]['routed'] += name in final_cells
    order = unit_order(units)
    synthesized = sum(units[unit]['cells'] for unit in order)
    macros = sum(1 for master in netlist.values() if master.startswith('fakeram'))

    # Stage by stage
    origin, created, removed, stage_rows = track_stages(netlist, stages)
    log_rows = check_logs(args.log, created)

    # Spares that the ECO uses
    used = read_eco(args.eco) if args.eco else {}
    for name, (master, _) in sorted(used.items()):
        if origin.get(name, ('', ''))[1] != 'spares' or name not in final_cells:
            raise CountError(f'{name}, which the ECO takes, is no spare cell of {final_name}')
        if final_cells[name][0] != master:
            raise CountError(f'the ECO takes {name} as {master}, {final_name} holds {final_cells[name][0]}')

    # Additions, each kind by the stage group that created it
    additions = defaultdict(Counter)
    for (stage, kind), count in created.items():
        label = dict((k, text) for k, _, _, text in KINDS)[kind]
        if kind in ('hold', 'buffers', 'logic'):
            label += ' ' + stage_group(stage)
        additions[label]['created'] += count
        additions[label]['removed'] += removed[(stage, kind)]
    if used:
        spare_label = dict((k, text) for k, _, _, text in KINDS)['spares']
        additions[spare_label]['created'] -= len(used)
        additions[f'{spare_label} in use']['created'] += len(used)
    routed_synthesized = sum(units[unit]['routed'] for unit in order)
    total = routed_synthesized + sum(row['created'] - row['removed'] for row in additions.values())
    if total != len(final_cells):
        raise CountError(f'the categories add up to {total}, the routed layout holds {len(final_cells)}')
    with open(args.metrics) as handle:
        reported = json.load(handle).get('finish__design__instance__count__stdcell')
    if reported is None:
        raise CountError(f'{args.metrics} gives no count of standard cells')
    if total != reported:
        raise CountError(f'the categories add up to {total}, the flow reports {reported} standard cells')
    counted = sum(1 for name in final_cells if origin.get(name, ('', ''))[1] != '')
    if counted != len(final_cells):
        raise CountError(f'{len(final_cells) - counted} routed cells have no origin')

    # Resized synthesized cells
    resized = Counter()
    for name, master in netlist.items():
        if name not in final_cells or final_cells[name][0] == master:
            continue
        routed_master = final_cells[name][0]
        base = re.sub(r'_ASAP7_75t_\w+$', '', master)
        routed_base = re.sub(r'_ASAP7_75t_\w+$', '', routed_master)
        if REGISTER.match(master) and routed_master.startswith('SDF'):
            resized['scan flops'] += 1
        elif base == routed_base:
            resized['threshold only'] += 1
        else:
            resized['size or function'] += 1

    # Hold buffers on shift paths
    drivers, loads, pin_net = read_nets(args.nets)
    layout = Layout(final_cells, drivers, loads, pin_net)
    holds = hold_kinds(layout, origin)
    shift = sum(count for (stage, side), count in holds.items() if side == 'shift')
    links = chain_links(layout, read_arrivals(args.arrivals))

    # Tables
    out = []
    out.append('Synthesized cells by unit\n-------------------------\n')
    out.append(f'Synthesized netlist of run {args.run}, {number(synthesized)} standard cells and '
               f'{macros} SRAM macros. Routed is how many of the unit\'s cells are still in the routed '
               'layout under their own names; the repairs removed or rebuilt the rest.\n')
    rows = [(unit, number(units[unit]['cells']), number(units[unit]['registers']),
             number(units[unit]['routed'])) for unit in order]
    rows.append(('Total', number(synthesized), number(sum(units[u]['registers'] for u in order)),
                 number(routed_synthesized)))
    out.append(table(['Unit', 'Cells', 'Registers', 'Routed'], rows))

    out.append('\nWhat layout adds\n----------------\n')
    out.append(f'Standard cells of the routed layout of run {args.run} ({final_name}), taps '
               f'included, without {number(final_other["CORE_SPACER"])} fillers and decaps and '
               f'{final_other["BLOCK"]} macros. Created counts every cell of the kind that a step '
               'made, removed those that a later step took out again.\n')
    rows = [('Synthesized standard cells', number(synthesized), number(synthesized - routed_synthesized),
             number(routed_synthesized), share(routed_synthesized, len(final_cells)))]
    order_kinds = [text for _, _, _, text in KINDS]

    def addition_key(label):
        for index, text in enumerate(order_kinds):
            if label.startswith(text):
                groups = [group for _, group in STAGE_GROUPS]
                suffix = label[len(text):].strip()
                return (index, groups.index(suffix) if suffix in groups else len(groups) if suffix else -1)
        return (len(order_kinds), 0)
    for label in sorted(additions, key=addition_key):
        row = additions[label]
        kept = row['created'] - row['removed']
        rows.append((label, number(row['created']), number(row['removed']), number(kept),
                     share(kept, len(final_cells))))
    rows.append(('Total', '', '', number(total), '100.0%'))
    out.append(table(['Cells', 'Created', 'Removed', 'Routed', 'Share'], rows))
    if used:
        out.append(f'\nThe metal-only ECO takes {len(used)} of the spare cells, which are counted in a row '
                   'of their own (spare cells in use).')

    out.append('\nThe synthesized cells that stay include '
               f'{number(resized["scan flops"])} flops swapped for scan flops, '
               f'{number(resized["threshold only"])} cells that the repairs moved to the other '
               f'threshold voltage and {number(resized["size or function"])} that they gave '
               'another size.\n')

    out.append('\nStage by stage\n--------------\n')
    out.append('Standard cells in each database of the flow. Every count equals the one before '
               'plus the cells the step created less those it removed.\n')
    rows = [(stage, number(count), number(added), number(gone)) for stage, count, added, gone in stage_rows]
    out.append(table(['Database', 'Cells', 'Created', 'Removed'], rows))
    out.append('\nThe flow\'s own messages name the same counts of inserted cells:\n')
    out.append(table(['Kind', 'Logs', 'Databases'], [(kind, number(a), number(b)) for kind, a, b in log_rows]))

    out.append('\nHold buffers by path\n--------------------\n')
    out.append('A hold buffer is on a shift path when every pin at the end of its fanout, '
               'followed through buffers and inverters, is the scan input (SI) of a scan flop '
               'or a scan output port. It is functional when none is, and mixed otherwise.\n')
    rows = []
    for stages_of_group, group in STAGE_GROUPS:
        counts = {side: sum(holds[(stage, side)] for stage in stages_of_group)
                  for side in ('shift', 'functional', 'mixed')}
        if sum(counts.values()):
            rows.append((group, number(counts['shift']), number(counts['functional']), number(counts['mixed'])))
    rows.append(('Total', number(shift), number(sum(v for (s, side), v in holds.items() if side == 'functional')),
                 number(sum(v for (s, side), v in holds.items() if side == 'mixed'))))
    out.append(table(['Created', 'Shift', 'Functional', 'Mixed'], rows))
    out.append(f'\nThe shift-path hold buffers are {share(shift, len(final_cells))} of the routed '
               'standard cells.\n')

    out.append('\nScan chain links and the clock tree\n-----------------------------------\n')
    out.append('A link runs from one chain flop\'s QN to the next one\'s SI. Its effective skew is '
               'the late clock arrival at the capturing flop less the early one at the launching '
               'flop, less the pessimism that the common part of their clock paths removes, at FF '
               'with the routed parasitics.\n')
    kinds = ['same leaf buffer', 'other leaf, same clock gate', 'other clock gate',
             'from the scan input port']
    rows = []
    for kind in kinds:
        group = [link for link in links if link['kind'] == kind]
        if not group:
            continue
        skews = [link['skew'] for link in group if link['skew'] is not None]
        buffered = [link for link in group if link['holds']]
        lengths = [link['distance'] for link in group if link['distance'] is not None]
        rows.append((kind, number(len(group)), number(len(buffered)), number(sum(l['holds'] for l in group)),
                     f'{statistics.mean(skews):.1f}' if skews else '',
                     f'{max(skews):.1f}' if skews else '',
                     f'{statistics.mean(lengths):.1f}' if lengths else ''))
    out.append(table(['Clocks of the two flops', 'Links', 'Buffered', 'Hold buffers', 'Mean skew', 'Worst skew',
                      'Mean length'], rows))
    out.append('\nSkews are in ps, lengths in um between the two flops (Manhattan). A link is buffered '
               'when it holds at least one hold buffer.\n')
    rows = []
    bands = [(-1e9, 5), (5, 10), (10, 15), (15, 20), (20, 25), (25, 1e9)]
    for low, high in bands:
        group = [link for link in links if link['skew'] is not None and low <= link['skew'] < high]
        if not group:
            continue
        name = f'below {high} ps' if low < -1e8 else f'{low} ps and over' if high > 1e8 else f'{low} to {high} ps'
        buffered = sum(1 for link in group if link['holds'])
        rows.append((name, number(len(group)), number(buffered), share(buffered, len(group))))
    out.append('\n' + table(['Effective skew', 'Links', 'Buffered', 'Share'], rows))

    text = '\n'.join(out) + '\n'
    with open(args.tables, 'w') as handle:
        handle.write(text)
    if args.record:
        marker = '.. The rest of this file is generated by make cell-count.'
        with open(args.record) as handle:
            record = handle.read()
        if marker not in record:
            raise CountError(f'{args.record} has no line "{marker}"')
        with open(args.record, 'w') as handle:
            handle.write(record[:record.index(marker) + len(marker)] + '\n\n' + text)

    print(f'FIGURE synthesized_cells {synthesized}')
    print(f'FIGURE routed_cells {len(final_cells)}')
    print(f'FIGURE shift_hold_buffers {shift} ({share(shift, len(final_cells))})')
    if used:
        print(f'FIGURE used_spares {len(used)}')
        print(f'FIGURE unused_spares {additions[spare_label]["created"] - additions[spare_label]["removed"]}')
    print(f'PASS cell count: {len(KINDS)} kinds and {len(order)} units add up to the '
          f'{number(len(final_cells))} routed cells of run {args.run}')


if __name__ == '__main__':
    try:
        main()
    except (CountError, SpareError, OSError, ValueError, KeyError) as error:
        print(f'FAIL cell count: {error}')
        sys.exit(1)
