#!/usr/bin/env python3
"""Register file figures of a routed layout: area by role, read paths and where the slices stand."""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict

from cell_count import REGISTER, CountError, Layout, number, read_cell_list, read_nets, table

SLICE = re.compile(r'u_lane\[(\d+)\]\.u_slice\.')
DATAPATH = re.compile(r'u_lane\[(\d+)\]\.u_datapath\.')
STORAGE = re.compile(r'u_lane\[\d+\]\.u_slice\.g_slot\[\d+\]\.g_row\[\d+\]\.(sample|coef)_row\[')
WRITE_GATE = re.compile(r'u_lane\[\d+\]\.u_slice\.g_write_gate\[\d+\]\.(g_beat\[\d+\]\.u_sample_gate|u_coef_gate)\.u_cell$')
WRITE_DECODE = re.compile(r'u_lane\[\d+\]\.u_slice\.coef_write\[')
PASS_CAPTURE = re.compile(r'u_lane\[\d+\]\.u_slice\..*\.captured\[')
REPAIR = re.compile(r'(rebuffer|load_slew|split|wire|max_length|remap|clone|gate_clone|hold)\d+$')

ROLES = [
    ('storage', 'Storage flops, 8 slots x 8 lines x 56 bits'),
    ('gates', 'Write clock gates (ICGx1): 4 sample gates and 1 coefficient gate a slot'),
    ('registers', 'Other flops: read addresses, write decode, samples-only port'),
    ('read', 'Read multiplexers: address decode and AND-OR trees'),
    ('write', 'Write side: write gate enables, write decode, halving'),
    ('other', 'Other cells'),
]


def cone(layout, pins):
    """Combinational cells behind the given input pins, back to registers, ports and macros."""
    found = set()
    pending = [layout.drivers.get(layout.pin_net.get(pin)) for pin in pins]
    while pending:
        driver = pending.pop()
        if driver is None or driver[0] == 'port' or driver[0] in found:
            continue
        inst = driver[0]
        if inst not in layout.cells or REGISTER.match(layout.cells[inst][0]):
            continue
        found.add(inst)
        pending += [layout.drivers.get(net) for pin, net in layout.inputs[inst]]
    return found


def holds_own_value(layout, inst):
    """Whether a flop's own output comes back to its D pin, as through a hold multiplexer."""
    seen = set()
    pending = [layout.drivers.get(layout.pin_net.get((inst, 'D')))]
    while pending:
        driver = pending.pop()
        if driver is None or driver[0] == 'port' or driver[0] in seen:
            continue
        if driver[0] == inst:
            return True
        seen.add(driver[0])
        if driver[0] in layout.cells and not REGISTER.match(layout.cells[driver[0]][0]):
            pending += [layout.drivers.get(net) for _, net in layout.inputs[driver[0]]]
    return False


def repair_neighbours(layout, members):
    """Repair cells that the given cells drive, or that drive them, through repair buffers."""
    found = {'read': set(), 'write': set()}
    pending = [net for inst in members for net in layout.outputs[inst]]
    while pending:
        for load, _ in layout.loads.get(pending.pop(), []):
            if load != 'port' and REPAIR.match(load) and load not in found['read']:
                found['read'].add(load)
                if layout.is_buffer(load):
                    pending += layout.outputs[load]
    pending = [net for inst in members for _, net in layout.inputs[inst]]
    while pending:
        driver = layout.drivers.get(pending.pop())
        if driver and driver[0] != 'port' and REPAIR.match(driver[0]) and driver[0] not in found['write']:
            found['write'].add(driver[0])
            if layout.is_buffer(driver[0]):
                pending += [net for _, net in layout.inputs[driver[0]]]
    return found


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def read_paths(path):
    ends = []
    lines = []
    inside = False
    with open(path) as report:
        for line in report:
            if line.startswith('FAIL'):
                raise CountError(line.strip())
            if line.startswith('END '):
                _, slack, start, end = line.split()
                ends.append((float(slack), start, end))
            elif line.startswith('PATH BEGIN'):
                inside = True
            elif line.startswith('PATH END'):
                inside = False
            elif inside and not line.startswith('Warning'):
                lines.append(line.rstrip())
    if not ends or not any('slack' in line for line in lines):
        raise CountError(f'{path} holds no read path')
    return ends, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cells', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--paths', required=True)
    parser.add_argument('--run', required=True)
    parser.add_argument('--picture', required=True, help='the picture as the record names it')
    parser.add_argument('--tables', required=True)
    parser.add_argument('--record')
    args = parser.parse_args()

    cells, _ = read_cell_list(args.cells)
    drivers, loads, pin_net = read_nets(args.nets)
    layout = Layout(cells, drivers, loads, pin_net)
    ends, path_lines = read_paths(args.paths)

    # Cones of the read ports and of the writes
    read_ends = [(name, 'D') for name, (master, *_) in cells.items()
                 if REGISTER.match(master) and (DATAPATH.match(name) or PASS_CAPTURE.match(name))]
    write_ends = [(name, 'D') for name, (master, *_) in cells.items()
                  if REGISTER.match(master) and (STORAGE.match(name) or WRITE_DECODE.match(name))]
    write_ends += [(name, 'ENA') for name in cells if WRITE_GATE.match(name)]
    read_cone = cone(layout, read_ends)
    write_cone = cone(layout, write_ends)

    roles = defaultdict(Counter)
    area = defaultdict(float)
    for name, (master, x, y, footprint) in cells.items():
        match = SLICE.match(name)
        if not match:
            continue
        lane = match.group(1)
        if STORAGE.match(name) and REGISTER.match(master):
            role = 'storage'
        elif WRITE_GATE.match(name):
            role = 'gates'
        elif REGISTER.match(master):
            role = 'registers'
        elif name in read_cone:
            role = 'read'
        elif name in write_cone:
            role = 'write'
        else:
            role = 'other'
        roles[role][lane] += 1
        area[role] += footprint
    neighbours = repair_neighbours(layout, [name for name in cells if SLICE.match(name)])
    repairs = {side: len(found) for side, found in neighbours.items()}
    repair_area = sum(cells[name][3] for found in neighbours.values() for name in found)
    lanes = sorted({lane for counts in roles.values() for lane in counts}, key=int)
    if not lanes:
        raise CountError('no cells under u_lane*.u_slice')
    if not roles['storage']:
        raise CountError('no storage flops g_slot*.g_row*.sample_row or coef_row under u_lane*.u_slice')
    storage = [name for name, (master, *_) in cells.items() if STORAGE.match(name) and REGISTER.match(master)]
    holding = sum(1 for name in storage if holds_own_value(layout, name))
    total_cells = sum(sum(counts.values()) for counts in roles.values())
    total_area = sum(area.values())

    out = []
    out.append('Area\n----\n')
    out.append(f'Cells named under ``u_lane*.u_slice`` in the routed layout of run {args.run}, '
               'with the footprint of each cell. Read multiplexers are the slice\'s cells behind '
               'the D pins of the lane datapath registers and of the samples-only port\'s '
               'registers. The write side is the rest of its cells behind the D pins of the '
               'storage flops and of the write decode and behind the enables of the write gates.\n')
    rows = []
    for role, label in ROLES:
        rows.append([label] + [number(roles[role][lane]) for lane in lanes]
                    + [number(sum(roles[role].values())), f'{area[role]:,.1f}'])
    rows.append(['Total'] + [number(sum(roles[role][lane] for role, _ in ROLES)) for lane in lanes]
                + [number(total_cells), f'{total_area:,.1f}'])
    out.append(table(['Cells'] + [f'Slice {lane}' for lane in lanes] + ['Both', 'Area um2'], rows))
    out.append(f'\n{number(holding)} of the {number(len(storage))} storage flops take their own output back '
               'at D, as through a hold multiplexer.\n')
    out.append(f'The repairs put {number(sum(repairs.values()))} cells of their own next to the '
               f'slices: {number(repairs["read"])} that the slices drive and {number(repairs["write"])} '
               f'that drive them ({repair_area:,.1f} um2). Their names do not place them under '
               '``u_slice``, so the area above leaves them out.\n')

    out.append('\nRead paths\n----------\n')
    out.append(f'From the address registers (``*rd_addr*``) to the lane registers, at SS with '
               f'5% OCV on the routed netlist and parasitics of run {args.run}. The ten worst '
               'ends, one path each:\n')
    rows = [(f'{slack:+.1f}', start, end) for slack, start, end in ends]
    out.append(table(['Slack (ps)', 'From', 'To'], rows, ['r', 'l', 'l']))
    out.append('\nThe worst path with both clock paths:\n\n.. code-block:: text\n')
    out.append('\n'.join('   ' + line if line else '' for line in path_lines).rstrip() + '\n')

    out.append('\nPlacement\n---------\n')
    out.append(f'Where the cells of each slice and of its lane\'s datapath stand in run {args.run}. '
               'The box holds the middle 90% of the cells in x and in y. Coordinates are cell '
               'centres in um from the die\'s lower left corner.\n')
    rows = []
    centres = {}
    for lane in lanes:
        for unit, pattern in (('slice', SLICE), ('datapath', DATAPATH)):
            points = [(x, y) for name, (master, x, y, _) in cells.items()
                      if (match := pattern.match(name)) and match.group(1) == lane]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            centre = (statistics.mean(xs), statistics.mean(ys))
            centres[(lane, unit)] = centre
            rows.append((f'lane {lane} {unit}', number(len(points)),
                         f'{percentile(xs, 0.05):.0f} to {percentile(xs, 0.95):.0f}',
                         f'{percentile(ys, 0.05):.0f} to {percentile(ys, 0.95):.0f}',
                         f'{centre[0]:.0f}, {centre[1]:.0f}'))
    out.append(table(['Cells of', 'Cells', 'x', 'y', 'Centre'], rows, ['l', 'r', 'r', 'r', 'r']))
    distances = [abs(centres[(lane, 'slice')][0] - centres[(lane, 'datapath')][0])
                 + abs(centres[(lane, 'slice')][1] - centres[(lane, 'datapath')][1]) for lane in lanes]
    out.append(f'\nThe centre of each slice lies {" and ".join(f"{d:.0f}" for d in distances)} um '
               '(Manhattan) from its datapath\'s. The picture draws only the slices\' cells and '
               'the SRAMs, cropped to the slices:\n')
    out.append(f'.. image:: {args.picture}\n')

    text = '\n'.join(out) + '\n'
    with open(args.tables, 'w') as handle:
        handle.write(text)
    if args.record:
        marker = '.. The rest of this file is generated by make regfile-record.'
        with open(args.record) as handle:
            record = handle.read()
        if marker not in record:
            raise CountError(f'{args.record} has no line "{marker}"')
        with open(args.record, 'w') as handle:
            handle.write(record[:record.index(marker) + len(marker)] + '\n\n' + text)

    print(f'FIGURE regfile_cells {total_cells}')
    print(f'FIGURE regfile_area_um2 {total_area:.1f}')
    print(f'FIGURE regfile_write_gate_cells {sum(roles["gates"].values())}')
    print(f'FIGURE regfile_holding_storage_flops {holding}')
    print(f'FIGURE regfile_read_slack_ps {ends[0][0]:.1f}')
    print(f'PASS register file record of run {args.run}')


if __name__ == '__main__':
    try:
        main()
    except (CountError, OSError, ValueError) as error:
        print(f'FAIL register file record: {error}')
        sys.exit(1)
