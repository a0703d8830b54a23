#!/usr/bin/env python3
"""A copy of a routed DEF with one spare module removed or one spare input moved to another net."""

import argparse
import re
import sys

from spares import BUFFER, PREFIX, REGISTER, SPARE_NAME, SpareError, read_def


def removed_module(components, nets, module):
    cells = {name for name in components
             if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(1) == module}
    if not cells:
        raise SpareError(f'the layout has no cell of module {module}')
    empty = {name for name, (connections, _) in nets.items()
             if connections and all(instance in cells for instance, _ in connections)}
    return cells, empty


def logic_net(components, nets):
    """The first signal net between logic cells only, with no register, buffer or port on it."""
    for name, (connections, use) in nets.items():
        if use == 'CLOCK' or len(connections) < 2:
            continue
        if all(instance in components and not instance.startswith(PREFIX)
               and not REGISTER.match(components[instance][0]) and not BUFFER.match(components[instance][0])
               for instance, _ in connections):
            return name
    raise SpareError('the layout has no net between logic cells only')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    damage = parser.add_mutually_exclusive_group(required=True)
    damage.add_argument('--remove-module', metavar='MODULE')
    damage.add_argument('--move-input', metavar='INSTANCE/PIN')
    destination = parser.add_mutually_exclusive_group()
    destination.add_argument('--to-net', help='net that the moved input joins, by default the first logic net')
    destination.add_argument('--to-tie', action='store_true', help='the moved input joins its module\'s tie net')
    destination.add_argument('--to-net-of', metavar='INSTANCE/PIN', help='the moved input joins the net of this pin')
    parser.add_argument('layout', help='routed DEF')
    parser.add_argument('output', help='damaged copy')
    args = parser.parse_args()

    _, components, nets = read_def(args.layout)
    cells, empty = set(), set()
    if args.remove_module:
        cells, empty = removed_module(components, nets, args.remove_module)
        token = re.compile(r'\(\s*(\S+)\s+\S+\s*\)\s*')
        print(f'removing module {args.remove_module}: {len(cells)} cells and nets {", ".join(sorted(empty))}')
    else:
        instance, _, pin = args.move_input.partition('/')
        source = next((name for name, (connections, _) in nets.items() if (instance, pin) in connections), None)
        if source is None:
            raise SpareError(f'{args.move_input} is on no net')
        if args.to_tie:
            if not SPARE_NAME.match(instance):
                raise SpareError(f'{instance} is no spare and has no tie net')
            target = f'{PREFIX}{SPARE_NAME.match(instance).group(1)}_lo'
        elif args.to_net_of:
            other = tuple(args.to_net_of.partition('/')[::2])
            target = next((name for name, (connections, _) in nets.items() if other in connections), None)
            if target is None:
                raise SpareError(f'{args.to_net_of} is on no net')
        else:
            target = args.to_net or logic_net(components, nets)
        if target == source:
            raise SpareError(f'{args.move_input} is on net {target} already')
        if target not in nets:
            raise SpareError(f'the layout has no net {target}')
        moved = re.compile(r'\(\s*' + re.escape(instance) + r'\s+' + re.escape(pin) + r'\s*\)\s*')
        print(f'moving {args.move_input} from net {source} to net {target}')

    section = None
    net = None
    with open(args.layout) as handle, open(args.output, 'w') as out:
        for line in handle:
            if line.startswith('COMPONENTS'):
                section = 'components'
                out.write(f'COMPONENTS {int(line.split()[1]) - len(cells)} ;\n')
                continue
            if line.startswith('NETS'):
                section = 'nets'
                out.write(f'NETS {int(line.split()[1]) - len(empty)} ;\n')
                continue
            if line.startswith('END '):
                section = None
            elif section == 'components' and cells:
                words = line.split()
                if len(words) > 1 and words[0] == '-' and words[1] in cells:
                    continue
            elif section == 'nets':
                stripped = line.lstrip()
                if stripped.startswith('- '):
                    net = stripped.split()[1]
                if net in empty:
                    continue
                if args.remove_module:
                    if PREFIX in line:
                        line = token.sub(lambda match: '' if match.group(1) in cells else match.group(0), line)
                elif net == source and instance in line:
                    line = moved.sub('', line)
                elif stripped.startswith('- ') and net == target:
                    line = line.replace(f'- {net} ', f'- {net} ( {instance} {pin} ) ', 1)
            out.write(line)


if __name__ == '__main__':
    try:
        main()
    except (SpareError, OSError, ValueError) as error:
        print(f'spare damage: {error}')
        sys.exit(1)
