#!/usr/bin/env python3
"""Pins and outline of an abstract LEF against a reference LEF."""

import re
import sys


def read_lef(path):
    text = open(path).read()
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', text, re.M)
    if not size:
        sys.exit(f'FAIL LEF pins: no SIZE in {path}')
    pins = {}
    for match in re.finditer(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r'DIRECTION\s+(\S+)', body)
        use = re.search(r'USE\s+(\S+)', body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                shapes.append((layer, tuple(words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                      tuple(sorted(shapes)))
    if not pins:
        sys.exit(f'FAIL LEF pins: no pins in {path}')
    return size.groups(), pins


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: lef_pins.py LEF REFERENCE_LEF')
    size, pins = read_lef(sys.argv[1])
    reference_size, reference = read_lef(sys.argv[2])

    faults = []
    if size != reference_size:
        faults.append(f'size {size[0]} x {size[1]} against {reference_size[0]} x {reference_size[1]}')
    for name in sorted(set(pins) | set(reference)):
        if name not in pins:
            faults.append(f'{name} is missing')
        elif name not in reference:
            faults.append(f'{name} is new')
        elif pins[name] != reference[name]:
            faults.append(f'{name} differs: {pins[name]} against {reference[name]}')

    signal = sum(1 for pin in pins.values() if pin[1] not in ('POWER', 'GROUND'))
    print(f'FIGURE lef_pins {len(pins)}')
    print(f'FIGURE lef_signal_pins {signal}')
    print(f'FIGURE lef_pin_faults {len(faults)}')
    for fault in faults[:20]:
        print(f'  {fault}')
    if faults:
        print(f'FAIL LEF pins: {len(faults)} differences from {sys.argv[2]}')
        sys.exit(1)
    print(f'PASS LEF pins: outline {size[0]} x {size[1]} um and {len(pins)} pins '
          f'(layer, shapes, direction, use) equal to {sys.argv[2]}')


if __name__ == '__main__':
    main()
