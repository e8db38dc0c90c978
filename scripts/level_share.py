#!/usr/bin/env python3
"""Level-to-level capacitance that a flat extraction counts as ground.

The extractor counts wires on the layers above and below as ground, so the
capacitance between the top's buses and a tile's own wires under them shows
up as extra ground in the flat extraction, not as coupling. For each net of
the flat SPEF this writes the ground over what the levels' own extractions
give the same net (a boundary net is the top's net and the tile's port net
together), which the bound then treats as coupling.
"""
import argparse
import sys


class SpefError(Exception):
    pass


def clean(name):
    return name.replace('\\', '')


def read_nets(path):
    """{net: (ground, pins)} with names resolved and escapes removed."""
    names = {}
    nets = {}
    part = None
    net = None
    ground = 0.0
    pins = []

    def resolve(token):
        if token.startswith('*'):
            index, _, rest = token[1:].partition(':')
            if index not in names:
                raise SpefError(f'{path}: unmapped name {token}')
            return clean(names[index] + (':' + rest if rest else ''))
        return clean(token)

    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == '*NAME_MAP':
                part = 'names'
                continue
            if part == 'names':
                if head.startswith('*') and len(fields) == 2 and head[1:].isdigit():
                    names[head[1:]] = fields[1]
                    continue
                part = None
            if head == '*D_NET':
                net = resolve(fields[1])
                ground = 0.0
                pins = []
                part = None
            elif net is None:
                continue
            elif head in ('*CONN', '*CAP', '*RES'):
                part = head
            elif head == '*END':
                nets[net] = (ground, pins)
                net = None
            elif part == '*CONN' and head in ('*I', '*P'):
                pins.append(resolve(fields[1]))
            elif part == '*CAP' and len(fields) == 3:
                ground += float(fields[2])
    if not nets:
        raise SpefError(f'{path}: no nets')
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('flat', help='SPEF of the flat extraction')
    parser.add_argument('alone', help='the levels\' own SPEFs merged into one')
    parser.add_argument('--tiles', nargs='+', required=True, help='tile instances')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()
    try:
        flat = read_nets(args.flat)
        alone = read_nets(args.alone)
    except (OSError, SpefError) as error:
        sys.exit(f'level_share: {error}')

    # A tile's port net joins the top's net at the tile pin.
    at_pin = {}
    for net, (_, pins) in alone.items():
        for pin in pins:
            instance, _, port = pin.partition(':')
            if instance in args.tiles and port:
                at_pin.setdefault(pin, []).append(net)
    rows = []
    missing = 0
    for net, (ground, _) in flat.items():
        if net not in alone:
            missing += 1
            continue
        joined = {net}
        for pin in alone[net][1]:
            joined.update(at_pin.get(pin, []))
        reference = sum(alone[name][0] for name in joined)
        rows.append((net, ground, reference, max(0.0, ground - reference)))
    if missing > len(flat) // 100:
        sys.exit(f'level_share: {missing} of {len(flat)} flat nets not in {args.alone}')
    with open(args.output, 'w') as out:
        out.write('# net\tflat ground\tlevels\' ground\tlevel-to-level share (SPEF unit)\n')
        for row in rows:
            out.write(f'{row[0]}\t{row[1]:.6g}\t{row[2]:.6g}\t{row[3]:.6g}\n')
    share = sum(row[3] for row in rows)
    print(f'level_share: {len(rows)} nets, {missing} without a level net, ground {sum(r[1] for r in rows):.6g} '
          f'against {sum(r[2] for r in rows):.6g}, level-to-level share {share:.6g}, '
          f'on {sum(1 for r in rows if r[3] > 0)} nets')
    return 0


if __name__ == '__main__':
    sys.exit(main())
