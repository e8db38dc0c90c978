#!/usr/bin/env python3
"""Scale the coupling capacitances of a SPEF for the crosstalk bound."""
import argparse
import re
import sys

NUMBER = r'[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?'
GROUND = re.compile(rf'^(\d+)\s+(\S+)\s+({NUMBER})\s*$')
COUPLING = re.compile(rf'^(\d+)\s+(\S+)\s+(\S+)\s+({NUMBER})\s*$')
# The known net ends only on library cells, so a level above reads it whole.
CELL = re.compile(r'\*D \S*_ASAP7_')
D_NET = re.compile(rf'^\*D_NET\s+(\S+)\s+({NUMBER})\s*$')


class SpefError(Exception):
    pass


def scale(lines, factor, write, deltas=None, sign=0.0):
    """Write the scaled file line by line and return the totals in the file's unit."""
    totals = {'nets': 0, 'ground': 0.0, 'coupling': 0.0, 'scaled_coupling': 0.0, 'couplings': 0,
              'unit': None, 'names': {}, 'known': None}
    section = None
    net_lines = []

    def flush():
        if not net_lines:
            return
        header = D_NET.match(net_lines[0])
        ground = coupling = 0.0
        body = []
        part = None
        cells_only = True
        for line in net_lines[1:]:
            text = line.strip()
            if text.startswith('*'):
                fields = text.split()
                if part == '*CONN' and fields[0] in ('*I', '*P'):
                    cells_only = cells_only and fields[0] == '*I' and CELL.search(text) is not None
                if fields[0] in ('*CONN', '*CAP', '*RES', '*END'):
                    part = fields[0]
                body.append(line)
                continue
            if part != '*CAP' or not text:
                body.append(line)
                continue
            match = COUPLING.match(text)
            if match:
                value = float(match.group(4))
                coupling += value
                totals['couplings'] += 1
                if factor != 0:
                    body.append(f'{match.group(1)} {match.group(2)} {match.group(3)} {value * factor:.6g}\n')
                continue
            match = GROUND.match(text)
            if not match:
                raise SpefError(f'unparsed capacitance line in {header.group(1)}: {text}')
            ground += float(match.group(3))
            body.append(match)
        totals['nets'] += 1
        name = totals['names'].get(header.group(1), header.group(1))
        added = sign * deltas.get(name.replace('\\', ''), 0.0) if deltas else 0.0
        ratio = (ground + added) / ground if ground > 0 else 1.0
        body = [line if isinstance(line, str) else
                f'{line.group(1)} {line.group(2)} {float(line.group(3)) * ratio:.6g}\n' for line in body]
        totals['added'] = totals.get('added', 0.0) + (added if ground > 0 else 0.0)
        ground += added if ground > 0 else 0.0
        if cells_only and '\\' not in name and (totals['known'] is None or coupling > totals['known'][2]):
            totals['known'] = (name, ground, coupling, deltas.get(name, 0.0) if deltas else 0.0)
        totals['ground'] += ground
        totals['coupling'] += coupling
        totals['scaled_coupling'] += coupling * factor
        write(f'*D_NET {header.group(1)} {ground + coupling * factor:.6g}\n')
        for line in body:
            write(line)
        net_lines.clear()

    for line in lines:
        if line.startswith('*D_NET'):
            flush()
            if not D_NET.match(line.strip()):
                raise SpefError(f'unparsed net header: {line.strip()}')
            net_lines.append(line)
            section = 'net'
        elif section == 'net':
            net_lines.append(line)
            if line.startswith('*END'):
                flush()
                section = None
        else:
            fields = line.split()
            if fields[:1] == ['*C_UNIT']:
                totals['unit'] = fields[1:3]
            elif fields[:1] == ['*NAME_MAP']:
                section = 'names'
            elif section == 'names' and len(fields) == 2 and fields[0].startswith('*'):
                totals['names'][fields[0]] = fields[1]
            write(line)
    if net_lines:
        raise SpefError('the file ends inside a net')
    if totals['nets'] == 0:
        raise SpefError('no nets')
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('spef')
    parser.add_argument('factor', type=float)
    parser.add_argument('-o', '--output', required=True)
    parser.add_argument('--ground-delta', help='per-net level-to-level share to add to the ground (table of level_share)')
    parser.add_argument('--delta-sign', type=float, default=0.0, help='+1 adds the share, -1 takes it off, 0 only names it')
    parser.add_argument('--known', help='writes the net with the most coupling: name, ground, coupling and level share in fF')
    args = parser.parse_args()
    if args.factor < 0:
        sys.exit('spef_scale: a negative factor')
    deltas = {}
    if args.ground_delta:
        try:
            with open(args.ground_delta) as table:
                for line in table:
                    if line.startswith('#'):
                        continue
                    net, _, _, share = line.rstrip('\n').split('\t')
                    deltas[net] = float(share)
        except (OSError, ValueError) as error:
            sys.exit(f'spef_scale: {args.ground_delta}: {error}')
        if not deltas:
            sys.exit(f'spef_scale: {args.ground_delta} is empty')
    try:
        with open(args.spef) as source, open(args.output, 'w') as target:
            totals = scale(source, args.factor, target.write, deltas, args.delta_sign)
    except (OSError, SpefError) as error:
        sys.exit(f'spef_scale: {args.spef}: {error}')

    # the written file, read back, must hold exactly the scaled coupling
    check = []
    with open(args.output) as written:
        again = scale(written, 1.0, lambda line: None)
    expected = totals['coupling'] * args.factor
    if abs(again['coupling'] - expected) > 1e-6 * max(expected, 1e-9) + 1e-9 \
            or abs(again['ground'] - totals['ground']) > 1e-5 * totals['ground'] + 1e-9:
        sys.exit(f'spef_scale: {args.output} holds coupling {again["coupling"]:.6g} and ground {again["ground"]:.6g}, '
                 f'not {expected:.6g} and {totals["ground"]:.6g}')
    if args.known:
        scales = {'PF': 1e3, 'FF': 1.0}
        if totals['unit'] is None or totals['unit'][1].upper() not in scales or totals['known'] is None:
            sys.exit(f'spef_scale: {args.spef}: no capacitance unit or no net to name')
        unit = float(totals['unit'][0]) * scales[totals['unit'][1].upper()]
        name, ground, coupling, share = totals['known']
        with open(args.known, 'w') as known:
            known.write(f'{name} {ground * unit:.6f} {coupling * unit:.6f} {share * unit:.6f}\n')
    print(f'spef_scale: {args.spef} factor {args.factor:g}: {totals["nets"]} nets, '
          f'{totals["couplings"]} couplings, ground {totals["ground"]:.6g}, coupling {totals["coupling"]:.6g} '
          f'to {again["coupling"]:.6g}, share {totals["coupling"] / (totals["coupling"] + totals["ground"]):.3f}'
          + (f', level-to-level share {totals.get("added", 0.0):+.6g} on the ground' if deltas else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
