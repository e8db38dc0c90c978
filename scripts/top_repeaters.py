#!/usr/bin/env python3
"""Data repeaters of the top's layout by stage, kind, slack, span and bus.

    top_repeaters.py TABLES DEF POWER RC.tcl LIBERTY_DIR [--period PS] [--title TEXT]
        [--report FILE] [--broadcast FILE] [--rows FILE] [--nets NETS.tsv --summary FILE]

TABLES is the folder that scripts/top_repeaters.tcl and scripts/stage_instances.tcl
wrote. POWER is the sign-off's instance table or the flow's JSON report
(flow/power.tcl), and NETS the capacitance and activity table of the same
power session. A table that is missing or a line that does not parse stops
the script.
"""
import argparse
import collections
import gzip
import glob
import json
import os
import re
import statistics
import sys

REPEATER = re.compile(r'^(BUF|INV|HB)')
REGISTER = re.compile(r'^(DFF|SDF)')
GATE = re.compile(r'^ICG')
EXCLUDED = ('clkbuf_', 'clkload', 'sram_clock_', 'spare_', 'scan_enable_')
STAGES = ['4_pdn', '5_1_stitched', '5_gplace', '5_spares', '5_place', '6_cts', '7_global', '7_route', '7_eco',
          '8_final']
# release 1.4 saved its global route as 7_1_global
STAGE_LABEL = {'4_pdn': 'synthesis', '5_1_stitched': '5_gplace', '7_1_global': '7_global'}
SLACK_BINS = [(None, 0, 'below 0'), (0, 30, '0 to 30'), (30, 90.9, '30 to 90.9'), (90.9, 227, '90.9 to 227'),
              (227, 455, '227 to 455'), (455, None, 'above 455')]
SPAN_BINS = [(0, 25), (25, 50), (50, 100), (100, 150), (150, 200), (200, 300), (300, None)]
POWER_COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
NET_COLUMNS = ['net', 'driver', 'wire_ff', 'pin_ff', 'density', 'duty', 'origin']
# the reference and first alternate line buffers stand at the north end
NORTH_SRAMS = ('u_input_side.u_linebuf_ref.', 'u_input_side.u_linebuf_alt1.')

# Trees that the layout trials follow, each chosen by its root, the key of
# the net it repeats and its loads.
TREES = [
    ('m_axis_tdata', lambda root, key, leaves: key == 'u_output_stage.m_axis_tdata'),
    ('alt2_pair_words', lambda root, key, leaves: key == 'u_input_side.u_linebuf_alt2.pair_words'),
    ('alt3_pair_words', lambda root, key, leaves: key == 'u_input_side.u_linebuf_alt3.pair_words'),
    ('input_side_into_read_capture', lambda root, key, leaves: key == 'u_input_side logic into u_read_capture'),
    ('top_into_north_srams', lambda root, key, leaves: key == '(top level) logic into sram' and
     any(leaf[0].startswith(NORTH_SRAMS) for leaf in leaves)),
    ('reference_hop_t3_t4', lambda root, key, leaves: root[0] == 'u_tile_3' and root[1].startswith('ref_out_row')
     and any(leaf[0] == 'u_tile_4' and leaf[1].startswith('ref_in_row') for leaf in leaves)),
]


def fail(message):
    sys.exit('top_repeaters: ' + message)


def clock_network(loads, outputs, master, root='clk'):
    """Repeaters and clock gates reached from the clock port. loads maps a net to terms whose first field is the
    instance, outputs an instance to the net it drives."""
    clock = set()
    front = [root]
    while front:
        net = front.pop()
        for term in loads.get(net, ()):
            inst = term[0]
            if inst in clock or not (REPEATER.match(master(inst)) or GATE.match(master(inst))):
                continue
            clock.add(inst)
            if inst in outputs:
                front.append(outputs[inst])
    return clock


def is_data_repeater(inst, cell, clock, inputs, outputs):
    return bool(REPEATER.match(cell) and inst not in clock and not inst.startswith(EXCLUDED)
                and inst in inputs and inst in outputs)


def clean(name):
    return name.replace('\\', '')


def read_tsv(path, columns):
    if not os.path.exists(path):
        fail('no %s' % path)
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != columns:
            fail('%s: header %s, expected %s' % (path, header, columns))
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(columns):
                fail('%s line %d does not parse' % (path, number))
            yield fields


def read_power(path):
    """Internal, switching, leakage and total power (uW) of each instance, from the sign-off's table or the flow's
    JSON report."""
    power = {}
    if not path.endswith('.json'):
        for fields in read_tsv(path, POWER_COLUMNS):
            power[clean(fields[0])] = [float(value) * 1e6 for value in fields[2:6]]
        return power
    if not os.path.exists(path):
        fail('no %s' % path)
    try:
        rows = json.load(open(path))
        for row in rows:
            power[clean(row['name'])] = [float(row[part]) * 1e6 for part in ('internal', 'switching', 'leakage',
                                                                               'total')]
    except (ValueError, KeyError, TypeError) as error:
        fail('%s does not parse: %s' % (path, error))
    return power


def read_nets(path):
    """Wire and pin capacitance (fF) and toggles a cycle of each net, the clock net's density counting two."""
    nets = {}
    for net, driver, wire, pin, density, duty, origin in read_tsv(path, NET_COLUMNS):
        try:
            nets[clean(net)] = (float(wire), float(pin), float(density))
        except ValueError:
            fail('%s: net %s has a figure that is not a number' % (path, net))
    clock = nets.get('clk')
    if clock is None or clock[2] <= 0:
        fail('%s: no clock net with a toggle density' % path)
    return {net: (wire, pin, 2.0 * density / clock[2]) for net, (wire, pin, density) in nets.items()}


def read_stages(folder, stages):
    born = {}
    for stage in stages:
        path = os.path.join(folder, 'stage_%s.tsv' % stage)
        if not os.path.exists(path):
            fail('no %s' % path)
        with open(path) as table:
            for line in table:
                name = clean(line.split('\t', 1)[0])
                if name not in born:
                    born[name] = STAGE_LABEL.get(stage, stage)
    return born


def read_layers(path):
    """Routed length (um) by layer of every net in the DEF's NETS section."""
    layers = {}
    units = None
    point = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
    with open(path) as deffile:
        for line in deffile:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('NETS '):
                break
        if units is None:
            fail('%s has no UNITS or NETS' % path)
        net = None
        for line in deffile:
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if text.startswith('- '):
                net = clean(text.split()[1])
                layers[net] = collections.Counter()
                continue
            words = text.split()
            if net is None or len(words) < 2:
                continue
            if words[0] == '+' and words[1] == 'ROUTED':
                words = words[2:]
            elif words[0] == 'NEW':
                words = words[1:]
            else:
                continue
            if 'RECT' in words or not words:
                continue
            layer = words[0]
            points = point.findall(' '.join(words[1:]))
            x, y = None, None
            for px, py in points:
                nx = x if px == '*' else float(px)
                ny = y if py == '*' else float(py)
                if x is not None:
                    layers[net][layer] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
    return layers


def read_rc(path):
    rc = {}
    for line in open(path):
        found = re.match(r'set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)', line)
        if found:
            rc[found.group(1)] = (float(found.group(2)) * 1e3, float(found.group(3)))
    if not rc:
        fail('no layer RC in %s' % path)
    return rc


def read_buffers(folder, names):
    """Input capacitance (fF), drive resistance (kohm, the slope of delay on load) and delay at no load
    (ps) of each buffer at SS, at the middle input slew of its rise table."""
    found = {}
    for path in glob.glob(os.path.join(folder, 'asap7sc7p5t_INVBUF_*_SS_nldm_*.lib*')):
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        for name in names:
            at = text.find('cell (%s)' % name)
            if at < 0:
                continue
            body = text[at:text.find('\n  cell (', at + 10)]
            capacitance = float(re.search(r'pin \(A\).*?capacitance : ([\d.]+)', body, re.S).group(1))
            table = re.search(r'cell_rise \((\w+)\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);'
                              r'\s*values \(([^;]+)\);', body, re.S)
            loads = [float(v) for v in table.group(3).split(',')]
            rows = [[float(v) for v in row.split(',')] for row in re.findall(r'"([^"]+)"', table.group(4))]
            row = rows[len(rows) // 2]
            resistance = (row[-1] - row[-3]) / (loads[-1] - loads[-3])
            found[name] = (capacitance, resistance, row[0] - resistance * loads[0])
    missing = [name for name in names if name not in found]
    if missing:
        fail('no SS Liberty for %s' % ', '.join(missing))
    return found


def spanning_length(points):
    """Rectilinear minimum spanning tree over the points (um), at most 1.5 times the shortest tree."""
    if len(points) < 2:
        return 0.0
    distance = {i: abs(points[i][0] - points[0][0]) + abs(points[i][1] - points[0][1]) for i in range(1, len(points))}
    total = 0.0
    while distance:
        nearest = min(distance, key=distance.get)
        total += distance.pop(nearest)
        for i in distance:
            distance[i] = min(distance[i], abs(points[i][0] - points[nearest][0]) + abs(points[i][1] - points[nearest][1]))
    return total


def bin_of(value, bins):
    for low, high, label in bins:
        if (low is None or value >= low) and (high is None or value < high):
            return label
    return bins[-1][2]


def span_label(value):
    for low, high in SPAN_BINS:
        if high is None or value < high:
            return '%d to %d' % (low, high) if high is not None else 'above %d' % low
    return ''


def bus_of(name):
    return re.sub(r'\[\d+\]$', '', name)


def register_of(name):
    return re.sub(r'(\[\d+\])*(\$\S*)?$', '', name)


def unit_of(name):
    parts = name.split('.')
    return '(top level)' if len(parts) == 1 else parts[0]


def size_of(master):
    found = re.match(r'(BUF|INV|HB)x?(\d+)', master)
    return found.group(1) + 'x' + found.group(2) if found else master


def vt_of(master):
    return {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT'}.get(master.rsplit('_', 1)[-1], '?')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('tables')
    parser.add_argument('deffile')
    parser.add_argument('power')
    parser.add_argument('rc')
    parser.add_argument('liberty')
    parser.add_argument('--period', type=float, default=909.0)
    parser.add_argument('--far', type=float, default=100.0, help='span (um) that counts as far apart')
    parser.add_argument('--title', default='')
    parser.add_argument('--report', default='-')
    parser.add_argument('--broadcast')
    parser.add_argument('--rows')
    parser.add_argument('--stages', nargs='+', default=STAGES, help='stage databases, earliest first')
    parser.add_argument('--nets', help='net capacitance and activity of the power session')
    parser.add_argument('--summary', help='kinds and followed trees as a table')
    args = parser.parse_args()
    if args.summary and not args.nets:
        fail('--summary needs --nets')

    cells = {}
    for name, master, x, y, slack in read_tsv(os.path.join(args.tables, 'cells.tsv'),
                                              ['instance', 'master', 'x_um', 'y_um', 'slack_ps']):
        cells[clean(name)] = (master, float(x), float(y), float(slack) if slack else None)
    driver = {}
    loads = collections.defaultdict(list)
    inputs = {}
    outputs = {}
    for net, inst, pin, direction, x, y in read_tsv(os.path.join(args.tables, 'terms.tsv'),
                                                     ['net', 'instance', 'pin', 'direction', 'x_um', 'y_um']):
        net, inst = clean(net), clean(inst)
        term = (inst, pin, float(x), float(y))
        if direction == 'out':
            driver[net] = term
            if inst != 'PORT':
                outputs[inst] = net
        else:
            loads[net].append(term)
            if inst != 'PORT' and pin == 'A':
                inputs[inst] = net
    if not cells or not driver:
        fail('empty tables in %s' % args.tables)
    born = read_stages(args.tables, args.stages)
    layers = read_layers(args.deffile)
    routed = {net: sum(lengths.values()) for net, lengths in layers.items()}
    parts = read_power(args.power)
    power = {name: values[3] for name, values in parts.items()}

    def master(inst):
        return cells[inst][0] if inst in cells else ''

    clock = clock_network(loads, outputs, master)

    def repeater(inst):
        return is_data_repeater(inst, master(inst), clock, inputs, outputs)

    repeaters = [inst for inst in cells if repeater(inst)]
    excluded = collections.Counter()
    for inst in cells:
        if REPEATER.match(master(inst)) and not repeater(inst):
            excluded['clock tree' if inst in clock else next((p.rstrip('_') for p in EXCLUDED if inst.startswith(p)),
                                                             'unconnected')] += 1

    # the tree of repeaters behind each root driver
    def root_of(inst):
        seen = set()
        while True:
            net = inputs[inst]
            if net not in driver:
                return None
            up = driver[net]
            if up[0] == 'PORT' or not repeater(up[0]) or up[0] in seen:
                return up
            seen.add(up[0])
            inst = up[0]

    trees = {}

    def tree_of(root):
        key = (root[0], root[1])
        if key in trees:
            return trees[key]
        members = set()
        leaves = []
        front = [root_net[key]]
        while front:
            net = front.pop()
            for term in loads.get(net, ()):
                if term[0] != 'PORT' and repeater(term[0]) and term[0] not in members:
                    members.add(term[0])
                    front.append(outputs[term[0]])
                else:
                    leaves.append(term)
        trees[key] = (members, leaves)
        return trees[key]

    root_net = {}
    for net, term in driver.items():
        root_net[(term[0], term[1])] = net

    def kind_of(inst):
        kind = re.match(r'[A-Za-z_]*?(?=\d|$)', inst).group(0).rstrip('_')
        return '(synthesis)' if not kind or kind.startswith('u_') else kind

    def endpoint_class(term):
        inst = term[0]
        if inst == 'PORT':
            return 'port'
        cell = master(inst)
        if cell == 'sad_tile':
            return 'tile'
        if cell.startswith('fakeram'):
            return 'sram'
        if REGISTER.match(cell):
            return 'register'
        return 'logic'

    def key_of(root):
        inst, pin = root[0], root[1]
        if inst == 'PORT':
            return 'port ' + bus_of(pin)
        if master(inst) == 'sad_tile':
            return 'tile ' + bus_of(pin)
        if REGISTER.match(master(inst)):
            return register_of(inst)
        fed = collections.Counter()
        for leaf in tree_of(root)[1]:
            kind = endpoint_class(leaf)
            fed[unit_of(leaf[0]) if kind in ('register', 'logic') else kind] += 1
        return '%s logic into %s' % (unit_of(inst), fed.most_common(1)[0][0] if fed else 'nothing')

    rows = []
    for inst in repeaters:
        root = root_of(inst)
        if root is None:
            fail('%s has an undriven input' % inst)
        members, leaves = tree_of(root)
        span = max((abs(leaf[2] - root[2]) + abs(leaf[3] - root[3]) for leaf in leaves), default=0.0)
        ends = collections.Counter(endpoint_class(leaf) for leaf in leaves)
        crossing = 'tile' in ends or endpoint_class(root) == 'tile'
        out = outputs[inst]
        cell, x, y, slack = cells[inst]
        if inst not in power:
            fail('%s has no power in %s' % (inst, args.power))
        rows.append(dict(
            name=inst, master=cell, size=size_of(cell), vt=vt_of(cell), stage=born.get(inst, '?'), kind=kind_of(inst),
            x=x, y=y, net=out, routed=routed.get(out, 0.0), layers=layers.get(out, collections.Counter()),
            slack=slack, uw=power[inst], root=root, key=key_of(root), span=span, tree=len(members),
            ends=ends, crossing=crossing, leaves=len(leaves)))
    if any(row['stage'] == '?' for row in rows):
        fail('repeaters in no stage database, such as %s' % next(r['name'] for r in rows if r['stage'] == '?'))

    out = sys.stdout if args.report == '-' else open(args.report, 'w')

    def table(title, groups, order=None, width=36):
        print('\n# %s' % title, file=out)
        print('%-*s %7s %9s %12s %12s' % (width, '', 'cells', 'mW', 'median slack', 'median wire'), file=out)
        keys = order or sorted(groups, key=lambda k: -sum(r['uw'] for r in groups[k]))
        for key in keys:
            members = groups.get(key, [])
            if not members:
                continue
            slacks = [r['slack'] for r in members if r['slack'] is not None]
            print('%-*s %7d %9.3f %12s %12.1f' % (
                width, key, len(members), sum(r['uw'] for r in members) / 1e3,
                '%.0f' % statistics.median(slacks) if slacks else '-',
                statistics.median(r['routed'] for r in members)), file=out)
        total = [r for k in keys for r in groups.get(k, [])]
        print('%-*s %7d %9.3f' % (width, 'total', len(total), sum(r['uw'] for r in total) / 1e3), file=out)

    def grouped(rows, key):
        groups = collections.defaultdict(list)
        for row in rows:
            groups[key(row)].append(row)
        return groups

    margin = 0.1 * args.period
    rc = read_rc(args.rc)
    print('# Generated by scripts/top_repeaters.py%s' % (' from ' + args.title if args.title else ''), file=out)
    print('# Data repeaters: buffers and inverters on data nets, without the clock network (traced from clk),',
          file=out)
    print('# the spares and the scan-enable tree. Slack is the worst setup slack at the repeater\'s output at SS,',
          file=out)
    print('# power the sign-off\'s at TT on the workload (mW), slack in ps, and wire the routed um of the net that',
          file=out)
    print('# each repeater drives. A tree is a root driver with every repeater behind it, and its span the distance',
          file=out)
    print('# from the root to its farthest load, the connection before any repeater.', file=out)
    print('# Left out: %s' % ', '.join('%s %d' % item for item in sorted(excluded.items())), file=out)

    stage_order = ['synthesis', '5_gplace', '5_spares', '5_place', '6_cts', '7_global', '7_route', '7_eco',
                   '8_final']
    table('by the stage that placed them (first database that holds the name)', grouped(rows, lambda r: r['stage']),
          stage_order)
    table('by kind (instance-name prefix)', grouped(rows, lambda r: r['kind']))
    table('by stage and kind', grouped(rows, lambda r: '%s %s' % (r['stage'], r['kind'])),
          ['%s %s' % (s, k) for s in stage_order for k in sorted({r['kind'] for r in rows})])
    slack_order = [label for _, _, label in SLACK_BINS] + ['no setup path']
    table('by worst setup slack at SS (ps); the repair needs 0, and 90.9 is 10% of the period',
          grouped(rows, lambda r: 'no setup path' if r['slack'] is None else bin_of(r['slack'], SLACK_BINS)),
          slack_order)
    kinds = sorted({r['kind'] for r in rows}, key=lambda k: -sum(r['uw'] for r in rows if r['kind'] == k))
    print('\n# slack by kind: cells, then mW, in each slack class', file=out)
    print('%-14s' % 'kind' + ''.join('%14s' % label for label in slack_order), file=out)
    for kind in kinds:
        members = grouped([r for r in rows if r['kind'] == kind],
                          lambda r: 'no setup path' if r['slack'] is None else bin_of(r['slack'], SLACK_BINS))
        print('%-14s' % kind + ''.join('%14s' % ('%d/%.2f' % (len(members.get(label, [])),
                                                             sum(r['uw'] for r in members.get(label, [])) / 1e3))
                                         for label in slack_order), file=out)

    table('by what the tree connects: crossing into or out of a tile, or within the top',
          grouped(rows, lambda r: ('crossing' if r['crossing'] else 'top only') +
                  (', slack above %.1f' % margin if r['slack'] is not None and r['slack'] > margin else
                   ', no setup path' if r['slack'] is None else ', slack to %.1f' % margin)))
    table('by span of the unbuffered connection (um, root driver to farthest load)',
          grouped(rows, lambda r: span_label(r['span'])), [span_label(low) for low, _ in SPAN_BINS])
    table('by the net they repeat (register bus, port, tile pin bus or unit logic), 30 largest',
          {k: v for k, v in sorted(grouped(rows, lambda r: r['key']).items(),
                                   key=lambda kv: -sum(r['uw'] for r in kv[1]))[:30]}, width=44)

    # units and buses whose trees span far
    print('\n# trees spanning over %.0f um, by the net they repeat: driver place and load places (um)' % args.far,
          file=out)
    print('%-44s %6s %8s %6s %6s %15s %15s' % ('', 'cells', 'mW', 'trees', 'span', 'driver x,y', 'loads x,y'),
          file=out)
    far = grouped([r for r in rows if r['span'] > args.far], lambda r: r['key'])
    for key in sorted(far, key=lambda k: -sum(r['uw'] for r in far[k]))[:20]:
        members = far[key]
        roots = {r['root'][:2]: r['root'] for r in members}
        leaves = [leaf for root in roots for leaf in tree_of(roots[root])[1]]
        print('%-44s %6d %8.3f %6d %6.0f %7.0f,%-7.0f %7.0f,%-7.0f' % (
            key, len(members), sum(r['uw'] for r in members) / 1e3, len(roots),
            statistics.median(r['span'] for r in members),
            statistics.median(r[2] for r in roots.values()), statistics.median(r[3] for r in roots.values()),
            statistics.median(l[2] for l in leaves), statistics.median(l[3] for l in leaves)), file=out)

    # layer use of the nets that repeaters drive
    print('\n# routed length (um) of the nets that data repeaters drive, by layer', file=out)
    for label, members in (('all', rows), ('crossing', [r for r in rows if r['crossing']]),
                           ('u_broadcast.win_row', [r for r in rows if r['key'] == 'u_broadcast.win_row'])):
        total = collections.Counter()
        for row in members:
            total.update(row['layers'])
        whole = sum(total.values()) or 1.0
        print('%-22s %9.0f um  ' % (label, whole) + '  '.join('%s %.0f%%' % (layer, 100 * total[layer] / whole)
                                                              for layer in sorted(total)), file=out)

    # power parts: the wire's switching stays with whatever drives it
    print('\n# power parts (mW): internal and leakage go with the repeater, switching with the net it drives',
          file=out)
    print('# wire pF is the layers\' capacitance over the routed length of the nets they drive, and loads the pins',
          file=out)
    print('%-36s %7s %9s %9s %9s %8s %7s' % ('', 'cells', 'internal', 'switching', 'leakage', 'wire pF', 'loads'),
          file=out)
    for label, members in (('all', rows), ('crossing', [r for r in rows if r['crossing']]),
                           ('u_broadcast.win_row', [r for r in rows if r['key'] == 'u_broadcast.win_row']),
                           ('u_output_stage.m_axis_tdata', [r for r in rows if r['key'] ==
                                                            'u_output_stage.m_axis_tdata']),
                           ('slack above %.1f' % margin, [r for r in rows if r['slack'] is not None and
                                                         r['slack'] > margin]),
                           ('top only, slack above %.1f' % margin, [r for r in rows if not r['crossing'] and
                                                                   r['slack'] is not None and r['slack'] > margin]),
                           ('placed at 5_gplace', [r for r in rows if r['stage'] == '5_gplace'])):
        sums = [sum(parts[r['name']][i] for r in members) / 1e3 for i in range(3)]
        wire = sum(length * rc[layer][1] for r in members for layer, length in r['layers'].items() if layer in rc)
        pins = sum(len(loads[r['net']]) for r in members)
        print('%-36s %7d %9.3f %9.3f %9.3f %8.1f %7d' % (label, len(members), *sums, wire / 1e3, pins), file=out)

    # hold buffers apart
    hold = [r for r in rows if r['kind'] == 'hold']
    table('hold buffers by stage', grouped(hold, lambda r: r['stage']), stage_order)
    table('hold buffers by what the tree connects', grouped(hold, lambda r: 'crossing' if r['crossing'] else 'top only'))

    # broadcast and port buses against the wire's RC
    buffer_names = ['BUFx2_ASAP7_75t_R', 'BUFx4_ASAP7_75t_R', 'BUFx6f_ASAP7_75t_R', 'BUFx8_ASAP7_75t_R',
                    'BUFx12f_ASAP7_75t_R']
    drive = read_buffers(args.liberty, buffer_names)
    print('\n# what the wire asks: a chain of one buffer at the spacing L that gives the least delay per um,', file=out)
    print('# L = sqrt((d0 + R0 C0) / (0.38 r c)), with d0 the delay at no load, R0 the slope of delay on load and C0', file=out)
    print('# the input pin at SS (RVT), r and c the layer\'s RC; delay per 100 um at that spacing', file=out)
    print('%-28s' % 'buffer: d0 ps, R0 kohm, C0 fF' + ''.join('%16s' % layer for layer in ('M4', 'M5', 'M6', 'M7')),
          file=out)
    for name in buffer_names:
        capacitance, resistance, intrinsic = drive[name]
        cells_text = ''
        for layer in ('M4', 'M5', 'M6', 'M7'):
            ohms, farads = rc[layer]
            wire = 0.38 * ohms * farads * 1e-3
            spacing = ((intrinsic + resistance * capacitance) / wire) ** 0.5
            delay = (intrinsic + resistance * (farads * spacing + capacitance) + ohms * 1e-3 * spacing * capacitance
                     + wire * spacing ** 2)
            cells_text += '%16s' % ('%.0f um %.0f ps' % (spacing, 100 * delay / spacing))
        print('%-28s' % ('%s: %.1f, %.2f, %.2f' % (size_of(name), intrinsic, resistance, capacitance)) + cells_text,
              file=out)

    print('\n# buses into the tiles and onto the ports with ten repeaters or more: per wire (tree), medians', file=out)
    print('# span and routed um of the whole tree, routed um per repeater, the worst slack of its repeaters (ps)',
          file=out)
    print('# and the spanning tree over the root and its loads (um), a floor for the wire that any tree needs',
          file=out)
    print('%-34s %5s %6s %6s %7s %7s %8s %8s %8s  %s' % ('', 'wires', 'cells', 'mW', 'span', 'routed', 'spanning',
                                                       'per cell', 'worst', 'sizes and threshold voltages'), file=out)
    buses = grouped([r for r in rows if r['crossing'] or r['key'].startswith('port ') or
                     r['ends'].get('port')], lambda r: r['key'])
    for key in sorted(buses, key=lambda k: -sum(r['uw'] for r in buses[k])):
        members = buses[key]
        if len(members) < 10:
            continue
        wires = grouped(members, lambda r: r['root'][:2])
        per_wire = [len(m) for m in wires.values()]
        wire_routed = [sum(r['routed'] for r in m) + routed.get(root_net[w], 0.0) for w, m in wires.items()]
        sizes = collections.Counter('%s %s' % (r['size'], r['vt']) for r in members)
        slacks = [r['slack'] for r in members if r['slack'] is not None]
        spanning = [spanning_length([m[0]['root'][2:4]] + [leaf[2:4] for leaf in tree_of(m[0]['root'])[1]])
                    for m in wires.values()]
        print('%-34s %5d %6d %6.3f %7.0f %7.0f %8.0f %8.1f %8s  %s' % (
            key, len(wires), len(members), sum(r['uw'] for r in members) / 1e3,
            statistics.median(r['span'] for r in members), statistics.median(wire_routed), statistics.median(spanning),
            statistics.median(w / n for w, n in zip(wire_routed, per_wire)),
            '%.0f' % min(slacks) if slacks else '-',
            ', '.join('%s %d' % item for item in sizes.most_common(4))), file=out)
    if out is not sys.stdout:
        out.close()

    if args.broadcast:
        with open(args.broadcast, 'w') as table_out:
            table_out.write('# Generated by scripts/top_repeaters.py%s\n' % (' from ' + args.title if args.title else ''))
            table_out.write('# u_broadcast.win_row, one wire a row: repeaters, routed um of the whole tree by layer, '
                            'span to the farthest load, deepest chain of repeaters, worst slack (ps), uW\n')
            table_out.write('bit\tdriver_x\tdriver_y\tloads\trepeaters\tstages\tspan_um\trouted_um\tM2\tM3\tM4'
                            '\tM5\tM6\tM7\tslack_ps\tuW\tsizes\n')
            broadcast = grouped([r for r in rows if r['key'] == 'u_broadcast.win_row'], lambda r: r['root'][:2])
            for wire in sorted(broadcast, key=lambda w: int(re.search(r'\[(\d+)\]', w[0]).group(1))):
                members = broadcast[wire]
                root = members[0]['root']
                total = collections.Counter(layers.get(root_net[wire], {}))
                for row in members:
                    total.update(row['layers'])
                depth = {}

                def chain(inst):
                    if inst not in depth:
                        up = driver[inputs[inst]][0]
                        depth[inst] = 1 + (chain(up) if up in {r['name'] for r in members} else 0)
                    return depth[inst]
                stages = max(chain(r['name']) for r in members)
                slacks = [r['slack'] for r in members if r['slack'] is not None]
                sizes = collections.Counter('%s_%s' % (r['size'], r['vt']) for r in members)
                table_out.write('\t'.join(str(v) for v in [
                    re.search(r'\[(\d+)\]', wire[0]).group(1), '%.1f' % root[2], '%.1f' % root[3],
                    tree_of(root)[1].__len__(), len(members), stages, '%.1f' % members[0]['span'],
                    '%.1f' % sum(total.values())] + ['%.1f' % total[l] for l in ('M2', 'M3', 'M4', 'M5', 'M6', 'M7')] +
                    ['%.1f' % min(slacks) if slacks else '', '%.2f' % sum(r['uw'] for r in members),
                     ' '.join('%s:%d' % item for item in sorted(sizes.items()))]) + '\n')

    if args.rows:
        with open(args.rows, 'w') as table_out:
            table_out.write('instance\tmaster\tstage\tkind\tx_um\ty_um\tnet\trouted_um\tlayers\tslack_ps\tuW\tserves'
                            '\troot\tspan_um\tcrossing\tloads\n')
            for r in rows:
                table_out.write('\t'.join(str(v) for v in [
                    r['name'], r['master'], r['stage'], r['kind'], r['x'], r['y'], r['net'], '%.2f' % r['routed'],
                    ','.join('%s=%.1f' % item for item in sorted(r['layers'].items())),
                    '' if r['slack'] is None else r['slack'], '%.3f' % r['uw'], r['key'], '/'.join(r['root'][:2]),
                    '%.1f' % r['span'], int(r['crossing']),
                    ','.join('%s=%d' % item for item in sorted(r['ends'].items()))]) + '\n')

    if args.summary:
        roots = [(net, term) for net, term in driver.items() if term[0] == 'PORT' or not repeater(term[0])]
        write_summary(args.summary, rows, read_nets(args.nets), roots, tree_of, key_of)


def write_summary(path, rows, nets, roots, tree_of, key_of):
    """Repeaters by kind, and each followed tree: its wires, repeaters, their power, and the switched
    capacitance of every net from the root through the repeaters."""
    def switched(net):
        if net not in nets:
            fail('net %s is not in the power session\'s net table' % net)
        wire, pin, toggles = nets[net]
        return (wire + pin) * toggles

    found = collections.defaultdict(list)
    for net, root in roots:
        members, leaves = tree_of(root)
        key = key_of(root)
        for label, chosen in TREES:
            if chosen(root, key, leaves):
                found[label].append((net, members))
    by_name = {r['name']: r for r in rows}
    with open(path, 'w') as table:
        table.write('group\tname\twires\trepeaters\tmW\tswitched_ff\n')
        kinds = collections.defaultdict(list)
        for row in rows:
            kinds[row['kind']].append(row)
        for kind in sorted(kinds, key=lambda k: -sum(r['uw'] for r in kinds[k])):
            table.write('kind\t%s\t-\t%d\t%.4f\t-\n' % (kind, len(kinds[kind]),
                                                       sum(r['uw'] for r in kinds[kind]) / 1e3))
        table.write('kind\ttotal\t-\t%d\t%.4f\t-\n' % (len(rows), sum(r['uw'] for r in rows) / 1e3))
        for label, _ in TREES:
            wires = found.get(label, [])
            if not wires:
                fail('no tree of %s in the layout' % label)
            members = set().union(*(tree for _, tree in wires))
            uw = sum(by_name[name]['uw'] for name in members)
            capacitance = sum(switched(net) for net, _ in wires) + sum(switched(by_name[name]['net'])
                                                                        for name in members)
            table.write('tree\t%s\t%d\t%d\t%.4f\t%.1f\n' % (label, len(wires), len(members), uw / 1e3, capacitance))


if __name__ == '__main__':
    main()
