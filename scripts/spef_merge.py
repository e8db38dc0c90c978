#!/usr/bin/env python3
"""Merge a top level's SPEF with its blocks' SPEFs into one file.

Each block file is given as PATH=FILE, PATH the block's instance. The timer
keeps one file for each parasitic set, so a hierarchy read file by file ends
with the last block alone annotated; one merged file avoids that.
"""
import argparse
import re
import sys

MAPPED = re.compile(r'^\*(\d+)(.*)$')


class SpefError(Exception):
    pass


def sections(lines):
    """Split a SPEF into its header lines, name map, ports and nets."""
    header, names, ports, nets = [], {}, [], []
    part = 'header'
    net = None
    for line in lines:
        fields = line.split()
        if part == 'header':
            if fields[:1] == ['*NAME_MAP']:
                part = 'names'
                continue
            if fields[:1] == ['*PORTS']:
                part = 'ports'
                continue
            header.append(line)
            continue
        if line.startswith('*D_NET'):
            net = [line]
            part = 'net'
            continue
        if part == 'net':
            net.append(line)
            if line.startswith('*END'):
                nets.append(net)
                net = None
                part = 'between'
            continue
        if not fields:
            continue
        if part == 'names':
            if fields[0] == '*PORTS':
                part = 'ports'
            elif len(fields) == 2 and fields[0].startswith('*'):
                names[int(fields[0][1:])] = fields[1]
            else:
                raise SpefError(f'unparsed name map line: {line.strip()}')
        elif part == 'ports':
            if len(fields) >= 2:
                ports.append(fields)
            else:
                raise SpefError(f'unparsed port line: {line.strip()}')
        elif part == 'between':
            raise SpefError(f'unparsed line between nets: {line.strip()}')
    if net is not None:
        raise SpefError('the file ends inside a net')
    return header, names, ports, nets


def node(token, path, offset, ports, names):
    """A node of a block's file as the top's file names it."""
    match = MAPPED.match(token)
    if match:
        index = int(match.group(1))
        if index not in names:
            raise SpefError(f'unmapped name {token}')
        if not match.group(2) and names[index].replace('\\', '') in ports:
            return f'{path}:{names[index]}'
        return f'*{index + offset}{match.group(2)}'
    if ':' in token:
        return f'{path}/{token}'
    if token in ports:
        return f'{path}:{token}'
    return f'{path}/{token}'


def block_net(lines, path, offset, ports, names):
    out = []
    part = None
    for line in lines:
        fields = line.split()
        if not fields:
            out.append(line)
            continue
        if fields[0] == '*D_NET':
            out.append(f'*D_NET {node(fields[1], path, offset, set(), names)} {" ".join(fields[2:])}\n')
            continue
        if fields[0] in ('*CONN', '*CAP', '*RES', '*END'):
            part = fields[0]
            out.append(line)
            continue
        if part == '*CONN':
            if fields[0] == '*P':
                out.append(f'*I {node(fields[1], path, offset, ports, names)} {" ".join(fields[2:])}\n')
            elif fields[0] == '*I':
                out.append(f'*I {node(fields[1], path, offset, ports, names)} {" ".join(fields[2:])}\n')
            elif fields[0] == '*N':
                out.append(f'*N {node(fields[1], path, offset, ports, names)} {" ".join(fields[2:])}\n')
            else:
                raise SpefError(f'unparsed connection: {line.strip()}')
        elif part == '*CAP' and len(fields) in (3, 4):
            nodes = [node(token, path, offset, ports, names) for token in fields[1:-1]]
            out.append(' '.join([fields[0], *nodes, fields[-1]]) + '\n')
        elif part == '*RES' and len(fields) == 4:
            out.append(' '.join([fields[0], node(fields[1], path, offset, ports, names),
                                 node(fields[2], path, offset, ports, names), fields[3]]) + '\n')
        else:
            raise SpefError(f'unparsed line in a net of {path}: {line.strip()}')
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('top')
    parser.add_argument('blocks', nargs='+', help='PATH=FILE')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()
    try:
        with open(args.top) as source:
            header, names, ports, nets = sections(source)
        merged_names = dict(names)
        offset = max(names) if names else 0
        bodies = [line for net in nets for line in net]
        counts = [(args.top, len(nets))]
        for entry in args.blocks:
            path, _, file = entry.partition('=')
            if not path or not file:
                raise SpefError(f'not PATH=FILE: {entry}')
            with open(file) as source:
                _, block_names, block_ports, block_nets = sections(source)
            port_names = {fields[0] for fields in block_ports}
            for index, name in block_names.items():
                merged_names[index + offset] = f'{path}/{name}'
            for net in block_nets:
                bodies.extend(block_net(net, path, offset, port_names, block_names))
            counts.append((f'{path}={file}', len(block_nets)))
            offset += max(block_names) if block_names else 0
    except (OSError, SpefError) as error:
        sys.exit(f'spef_merge: {error}')

    with open(args.output, 'w') as target:
        target.writelines(header)
        target.write('\n*NAME_MAP\n\n')
        for index in sorted(merged_names):
            target.write(f'*{index} {merged_names[index]}\n')
        target.write('\n*PORTS\n\n')
        for fields in ports:
            target.write(' '.join(fields) + '\n')
        target.write('\n')
        target.writelines(bodies)
    for name, count in counts:
        print(f'spef_merge: {count} nets from {name}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
