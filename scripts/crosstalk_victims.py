#!/usr/bin/env python3
"""The nets whose delay the crosstalk bound moves most, with their neighbours.

Reads the 'change' rows of timing sessions (the nominal and bound delay of
each net's stage on the worst setup paths), the level's SPEF with every
coupling kept and its routed DEF. For each victim it gives the neighbours
with the most coupling, the victim's longest layer and the length that it
runs beside its first neighbour on one layer within two pitches.
"""
import argparse
import collections
import re
import sys

PITCH = {'M1': 0.036, 'M2': 0.036, 'M3': 0.036, 'M4': 0.048, 'M5': 0.048, 'M6': 0.064, 'M7': 0.064,
         'M8': 0.080, 'M9': 0.080}


def changes(paths, prefix):
    found = {}
    for path in paths:
        with open(path) as table:
            for line in table:
                fields = line.rstrip('\n').split('\t')
                if fields[0] != 'change':
                    continue
                net, pin, before, after = fields[1], fields[2], float(fields[3]), float(fields[4])
                if prefix and not net.startswith(prefix):
                    continue
                net = net[len(prefix):]
                if net not in found or after - before > found[net][2] - found[net][1]:
                    found[net] = (pin, before, after)
    return found


def couplings(spef, wanted):
    names = {}
    result = collections.defaultdict(lambda: collections.Counter())
    totals = {}
    net = None
    part = None
    ground = 0.0
    with open(spef) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == '*NAME_MAP':
                part = 'names'
                continue
            if part == 'names' and fields[0].startswith('*') and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].replace('\\', '')
                continue
            if fields[0] == '*D_NET':
                net = names.get(fields[1], fields[1].replace('\\', ''))
                part = None
                ground = 0.0
                continue
            if net not in wanted:
                continue
            if fields[0] in ('*CONN', '*CAP', '*RES'):
                part = fields[0]
            elif fields[0] == '*END':
                totals[net] = ground
                net = None
            elif part == '*CAP' and len(fields) == 4:
                other = fields[2].split(':')[0]
                result[net][names.get(other, other)] += float(fields[3]) * 1e3
            elif part == '*CAP' and len(fields) == 3:
                ground += float(fields[2]) * 1e3
    return result, totals


def segments(def_path, wanted):
    found = collections.defaultdict(list)
    net = None
    in_nets = False
    with open(def_path) as source:
        units = 1000.0
        for line in source:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('NETS '):
                in_nets = True
                continue
            if line.startswith('END NETS'):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith('- '):
                net = text.split()[1].replace('\\', '')
                net = net if net in wanted else None
            if net is None:
                continue
            for match in re.finditer(r'(?:ROUTED|NEW)\s+(M\d)[^(]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)', text):
                layer = match.group(1)
                points = re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)', match.group(2))
                x = y = None
                previous = None
                for px, py in points:
                    x = x if px == '*' else int(px)
                    y = y if py == '*' else int(py)
                    if previous is not None and (x, y) != previous:
                        found[net].append((layer, previous[0] / units, previous[1] / units, x / units, y / units))
                    previous = (x, y)
    return found


def beside(first, second):
    """Length on one layer within two pitches of each other, in um."""
    total = 0.0
    for layer, ax1, ay1, ax2, ay2 in first:
        for other_layer, bx1, by1, bx2, by2 in second:
            if layer != other_layer:
                continue
            reach = 2 * PITCH.get(layer, 0.05) + 1e-6
            if ay1 == ay2 and by1 == by2 and abs(ay1 - by1) <= reach:
                total += max(0.0, min(max(ax1, ax2), max(bx1, bx2)) - max(min(ax1, ax2), min(bx1, bx2)))
            elif ax1 == ax2 and bx1 == bx2 and abs(ax1 - bx1) <= reach:
                total += max(0.0, min(max(ay1, ay2), max(by1, by2)) - max(min(ay1, ay2), min(by1, by2)))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('sessions', nargs='+')
    parser.add_argument('--spef', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--prefix', default='', help='hierarchy of the level in the session names')
    parser.add_argument('--count', type=int, default=20)
    args = parser.parse_args()
    found = changes(args.sessions, args.prefix)
    if not found:
        sys.exit('crosstalk_victims: no change rows')
    worst = sorted(found.items(), key=lambda item: item[1][2] - item[1][1], reverse=True)[:args.count]
    victims = {net for net, _ in worst}
    coupled, grounds = couplings(args.spef, victims)
    neighbours = set()
    for net in victims:
        neighbours.update(name for name, _ in coupled[net].most_common(1))
    wires = segments(args.def_path, victims | neighbours)
    print('victim\tdriver pin\tnominal ps\tbound ps\tchange ps\tground fF\tcoupling fF\tneighbours (fF)\t'
          'longest layer (um)\tbeside first neighbour (um)')
    for net, (pin, before, after) in worst:
        if net not in grounds:
            sys.exit(f'crosstalk_victims: {net} not in {args.spef}')
        top = coupled[net].most_common(3)
        layers = collections.Counter()
        for layer, x1, y1, x2, y2 in wires.get(net, []):
            layers[layer] += abs(x2 - x1) + abs(y2 - y1)
        layer, length = layers.most_common(1)[0] if layers else ('-', 0.0)
        side = beside(wires.get(net, []), wires.get(top[0][0], [])) if top else 0.0
        print(f'{net}\t{pin}\t{before:.1f}\t{after:.1f}\t{after - before:.1f}\t{grounds[net]:.2f}\t'
              f'{sum(coupled[net].values()):.2f}\t' + ', '.join(f'{name} {value:.2f}' for name, value in top)
              + f'\t{layer} {length:.1f}\t{side:.1f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
