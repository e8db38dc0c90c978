#!/usr/bin/env python3
"""Power of one level by class, by unit and by repeater, from the sign-off's
per-instance power table and the routed netlist.

    power_breakdown.py INSTANCES.tsv NETLIST.v [--top NAME] [--units N] [--classes FILE]

Classes: registers, latches, clock gates, clock buffers (the cells of the
clock network, traced from the clock port through buffers, inverters and
clock gates), data repeaters (every other buffer and inverter, by the prefix
of its instance name), other combinational cells, macros. A data repeater is
charged to the net it repeats: the first cell upstream that is not a buffer
or an inverter, and that cell's unit and register or port. Every row is in mW.
A line of the netlist that the reader can't parse, or an instance of the
table that the netlist lacks, stops the script.
"""
import argparse
import collections
import json
import re
import sys

REPEATER = re.compile(r'^(BUF|INV|HB)')
REGISTER = re.compile(r'^(DFF|SDF)')
LATCH = re.compile(r'^(DHL|DLL)')
GATE = re.compile(r'^ICG')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP|TIE)')
INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*;\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN', 'rd_out', 'Z'}


def clean(name):
    return name.strip().replace('\\', '')


def read_netlist(path, top):
    """Cell and pin connections of every instance of module TOP."""
    text = open(path).read()
    match = re.search(r'\bmodule\s+%s\b(.*?)\bendmodule' % re.escape(top), text, re.S)
    if not match:
        sys.exit('power_breakdown: no module %s in %s' % (top, path))
    body = match.group(1)
    statements = body.split(';')
    cells = {}
    pins = {}
    ports = set()
    for statement in statements:
        statement = statement.strip()
        if not statement or statement.startswith(('//', 'wire', ')')):
            continue
        head = statement.split(None, 1)[0]
        if head in ('input', 'output', 'inout'):
            for name in re.split(r'[\s,]+', re.sub(r'\[[^]]*\]', ' ', statement.split(None, 1)[1])):
                if name:
                    ports.add(name)
            continue
        if head in ('assign',):
            continue
        if statement.startswith('('):
            continue
        found = INSTANCE.match(statement + ';')
        if not found:
            sys.exit('power_breakdown: unparsed netlist statement: %s' % statement[:120])
        cell, name, connections = found.group(1), clean(found.group(2)), found.group(3)
        cells[name] = cell
        pins[name] = {pin: clean(net) for pin, net in PIN.findall(connections) if net.strip()}
    return cells, pins, ports


def outputs(cell, connections):
    if cell.startswith(('fakeram', 'sad_tile')):
        return {}
    return {p: n for p, n in connections.items() if p in OUTPUT_PINS}


def inputs(cell, connections):
    return {p: n for p, n in connections.items() if p not in OUTPUT_PINS}


def unit_of(name, depth):
    parts = name.split('.')
    if len(parts) == 1:
        return '(top level)'
    return '.'.join(parts[:depth])


def register_of(name):
    return re.sub(r'(\[\d+\])*(\$\S*)?$', '', name)


def read_table(path, cells):
    """(instance, cell, total W) from the sign-off's table or the flow's JSON."""
    if path.endswith('.json'):
        for row in json.load(open(path)):
            name = clean(row['name'])
            if name not in cells:
                sys.exit('power_breakdown: %s of the report is not in the netlist' % name)
            yield name, cells[name], row['total']
        return
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header[:6] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            sys.exit('power_breakdown: unexpected table header %s' % header)
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                sys.exit('power_breakdown: unparsed table line: %s' % line.strip())
            yield fields[0], fields[1], float(fields[5])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('instances')
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--depth', type=int, default=1, help='hierarchy levels that name a unit')
    parser.add_argument('--rows', type=int, default=25)
    parser.add_argument('--classes', help='table of the classes and the own logic, cells and mW')
    args = parser.parse_args()

    cells, pins, ports = read_netlist(args.netlist, args.top)
    driver = {}
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        cell = cells[name]
        outs = outputs(cell, connections)
        for pin, net in connections.items():
            if pin in outs:
                driver[net] = name
            else:
                loads[net].append(name)

    # clock network: from the clock port through repeaters and clock gates
    clock_cells = set()
    front = [args.clock]
    seen = set(front)
    while front:
        net = front.pop()
        for load in loads.get(net, ()):
            cell = cells[load]
            if REPEATER.match(cell) or GATE.match(cell):
                clock_cells.add(load)
                for out in outputs(cell, pins[load]).values():
                    if out not in seen:
                        seen.add(out)
                        front.append(out)

    def clock_source(net):
        """'ungated' for a clock net reached from the port through repeaters alone."""
        while True:
            name = driver.get(net)
            if name is None:
                return 'ungated'
            if GATE.match(cells[name]):
                return 'gated'
            if not REPEATER.match(cells[name]):
                return 'other'
            net = pins[name].get('A')

    def source_of(net, hops=0):
        """The first cell upstream of NET that is not a repeater, or the port."""
        while hops < 10000:
            name = driver.get(net)
            if name is None:
                return ('port', net)
            if not REPEATER.match(cells[name]) or name in clock_cells:
                return ('cell', name)
            net = pins[name].get('A')
            if net is None:
                return ('cell', name)
            hops += 1
        sys.exit('power_breakdown: repeater loop at %s' % net)

    classes = collections.Counter()
    counts = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    banks = collections.Counter()
    clocking = collections.Counter()
    clocking_counts = collections.Counter()
    bank_counts = collections.Counter()
    kinds = collections.Counter()
    kind_counts = collections.Counter()
    sources = collections.Counter()
    source_counts = collections.Counter()
    missing = []
    for name, cell, total in read_table(args.instances, cells):
        name = clean(name)
        mw = total * 1e3
        if PHYSICAL.match(cell) and mw == 0.0:
            continue
        if name not in cells and not PHYSICAL.match(cell):
            missing.append(name)
            continue
        if cell.startswith(('fakeram', 'sad_tile')):
            klass = 'macro ' + cell
        elif REGISTER.match(cell):
            klass = 'registers'
            banks[register_of(name)] += mw
            clocked = clock_source(pins[name].get('CLK', ''))
            clocking[clocked] += mw
            clocking_counts[clocked] += 1
            bank_counts[register_of(name)] += 1
        elif LATCH.match(cell):
            klass = 'latches'
        elif GATE.match(cell):
            klass = 'clock gates'
        elif name in clock_cells:
            klass = 'clock buffers'
        elif REPEATER.match(cell):
            klass = 'data repeaters'
            kind = re.match(r'[A-Za-z_]*?(?=\d|$)', name).group(0).rstrip('_') or '(synthesis)'
            if kind.startswith('u_') or kind == '':
                kind = '(synthesis)'
            kinds[kind] += mw
            kind_counts[kind] += 1
            origin, source = source_of(pins[name].get('A', ''))
            if origin == 'cell':
                key = register_of(source) if REGISTER.match(cells[source]) else unit_of(source, args.depth) + ' (logic)'
            else:
                key = 'port ' + re.sub(r'\[\d+\]$', '', source)
            sources[key] += mw
            source_counts[key] += 1
        elif PHYSICAL.match(cell):
            klass = 'physical'
        else:
            klass = 'other combinational'
        classes[klass] += mw
        counts[klass] += 1
        if not klass.startswith('macro'):
            units[unit_of(name, args.depth) if klass not in ('clock buffers',) else '(clock network)'][klass] += mw
    if missing:
        sys.exit('power_breakdown: %d instances of the table are not in the netlist, first %s' % (len(missing), missing[0]))

    own = sum(v for k, v in classes.items() if not k.startswith('macro'))
    if args.classes:
        with open(args.classes, 'w') as table:
            table.write('class\tcells\tmW\n')
            for klass, mw in sorted(classes.items(), key=lambda item: -item[1]):
                table.write('%s\t%d\t%.4f\n' % (klass, counts[klass], mw))
            table.write('own logic\t%d\t%.4f\n' % (sum(n for k, n in counts.items() if not k.startswith('macro')),
                                                     own))
    print('# %s: power by class (mW), own logic %.3f mW' % (args.top, own))
    for klass, mw in classes.most_common():
        print('%-28s %7d cells %9.3f mW' % (klass, counts[klass], mw))
    print('\n# data repeaters by kind (instance-name prefix)')
    for kind, mw in kinds.most_common(args.rows):
        print('%-28s %7d cells %9.3f mW' % (kind, kind_counts[kind], mw))
    print('\n# data repeaters by the net they repeat (register, port or unit logic)')
    for key, mw in sources.most_common(args.rows):
        print('%-48s %6d cells %8.3f mW' % (key, source_counts[key], mw))
    print('\n# registers by clock: ungated (port through repeaters) or behind a clock gate')
    for clocked, mw in clocking.most_common():
        print('%-28s %7d cells %9.3f mW' % (clocked, clocking_counts[clocked], mw))
    print('\n# registers by name (uW per flop)')
    for bank, mw in banks.most_common(args.rows):
        print('%-48s %6d bits %8.3f mW %6.2f uW' % (bank, bank_counts[bank], mw, 1e3 * mw / bank_counts[bank]))
    print('\n# own logic by unit (mW): registers, clock gates, data repeaters, other combinational')
    order = sorted(units.items(), key=lambda item: -sum(item[1].values()))
    for unit, row in order[:args.rows]:
        print('%-40s %8.3f  reg %7.3f  icg %6.3f  rep %7.3f  comb %7.3f  clk %7.3f' % (
            unit, sum(row.values()), row['registers'], row['clock gates'], row['data repeaters'],
            row['other combinational'], row['clock buffers']))


if __name__ == '__main__':
    main()
