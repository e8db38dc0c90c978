#!/usr/bin/env python3
"""Capacitance of top nets over the tiles: flat extraction against the top alone."""

import argparse
import re
import sys
from collections import defaultdict

TILE_NET = re.compile(r"u_tile_\d+/")
UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}


class Figures:
    def __init__(self):
        self.total = 0.0
        self.ground = 0.0
        self.partners = defaultdict(float)


def read_spef(path, wanted):
    """Figures in fF for the wanted nets, with each coupling partner's net."""
    names = {}
    nets = {}
    net_ids = set()
    scale = None
    current = None
    section = None
    pins = {}
    ports = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                net = names.get(key[1:], key) if key.startswith("*") else key
                net_ids.add(key)
                current = None
                section = None
                if net in wanted:
                    if scale is None:
                        raise ValueError(f"{path}: no *C_UNIT ahead of the nets")
                    current = nets.setdefault(net, Figures())
                    current.total = float(words[2]) * scale
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0][1:]] = words[1]
            elif section == "conn" and line.startswith("*I"):
                pins[line.split()[1]] = key
            elif section == "conn" and line.startswith("*P"):
                ports.add(names.get(key[1:], key) if key.startswith("*") else key)
            elif section == "cap" and current is not None:
                words = line.split()
                if len(words) == 3:
                    current.ground += float(words[2]) * scale
                elif len(words) == 4:
                    current.partners[words[2]] += float(words[3]) * scale
                else:
                    raise ValueError(f"{path}: unparsed capacitance line {line.strip()!r}")

    net_names = {names.get(key[1:], key) if key.startswith("*") else key for key in net_ids}

    def net_of(node):
        prefix = node.split(":")[0]
        if prefix in net_ids:
            key = prefix
        elif node in pins:
            key = pins[node]
        elif node in net_names:
            return node
        else:
            raise ValueError(f"{path}: coupling node {node} belongs to no net")
        return names.get(key[1:], key) if key.startswith("*") else key

    missing = sorted(set(wanted) - set(nets))
    if missing:
        raise ValueError(f"{path}: nets not found: {', '.join(missing)}")
    for figures in nets.values():
        resolved = defaultdict(float)
        for node, value in figures.partners.items():
            resolved[net_of(node)] += value
        figures.partners = resolved
    tile_ports = defaultdict(list)
    for pin, key in pins.items():
        instance, _, port = pin.partition(":")
        instance = names.get(instance[1:], instance) if instance.startswith("*") else instance
        net = names.get(key[1:], key) if key.startswith("*") else key
        if net in wanted and re.fullmatch(r"u_tile_\d+", instance):
            tile_ports[net].append((instance, port))
    return nets, tile_ports, ports


def coupling(figures, tile=None, ports=()):
    """Coupling in all, or only to (tile=True) or off (tile=False) the tiles' own nets.

    In the flat SPEF a tile's own net carries the instance path. In the tile's
    own SPEF every net is the tile's except those on its ports, which the top
    nets take over in the merged layout.
    """
    values = figures.partners.items()
    if tile is None:
        return sum(value for _, value in values)
    return sum(value for net, value in values
               if (bool(TILE_NET.match(net)) or bool(ports and net not in ports)) == tile)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="SPEF of the merged layout")
    parser.add_argument("--top", required=True, help="SPEF of the top alone, coupling threshold 0")
    parser.add_argument("--tile", help="SPEF of the tile alone, coupling threshold 0")
    parser.add_argument("--flow", help="the top's own SPEF, default threshold, shown for reference")
    parser.add_argument("nets", help="file of top net names, one a line")
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = [line.split("#")[0].strip() for line in handle if line.split("#")[0].strip()]
    if not wanted:
        print("flat_coupling: FAIL no nets listed")
        return 1
    try:
        top, tile_ports, _ = read_spef(args.top, set(wanted))
        flat, _, _ = read_spef(args.flat, set(wanted))
        flow = read_spef(args.flow, set(wanted))[0] if args.flow else {}
        reached = {port for pins in tile_ports.values() for _, port in pins}
        tile, _, tile_port_nets = read_spef(args.tile, reached) if args.tile and reached else ({}, {}, set())
    except (OSError, ValueError, KeyError) as error:
        print(f"flat_coupling: FAIL {error}")
        return 1
    if tile_ports and not args.tile:
        print("flat_coupling: FAIL nets reach tile pins, so the tile's own SPEF is needed (--tile)")
        return 1

    # Tile side: what the tile's own net at each reached port has alone.
    print("capacitance in fF; top = top alone, tile = tile-side nets alone, flat = merged layout")
    header = ("net", "tiles", "flow total", "top total", "top gnd", "top cc", "tile total", "tile gnd",
              "tile cc", "tile cc port", "flat total", "flat gnd", "cc tile", "cc top", "d total", "d gnd",
              "d cc tile", "d cc top")
    print(f"{header[0]:>16}  " + "  ".join(f"{h:>12}" for h in header[1:]))
    sums = defaultdict(float)
    for net in wanted:
        reached = tile_ports.get(net, [])
        side = [tile[port] for _, port in reached]
        row = {
            "top total": top[net].total, "top gnd": top[net].ground, "top cc": coupling(top[net]),
            "tile total": sum(f.total for f in side), "tile gnd": sum(f.ground for f in side),
            "tile cc": sum(coupling(f, tile=True, ports=tile_port_nets) for f in side),
            "tile cc port": sum(coupling(f, tile=False, ports=tile_port_nets) for f in side),
            "flat total": flat[net].total, "flat gnd": flat[net].ground,
            "cc tile": coupling(flat[net], tile=True), "cc top": coupling(flat[net], tile=False),
        }
        if coupling(top[net], tile=True):
            print(f"flat_coupling: FAIL {net} couples to tile nets in the top-alone SPEF")
            return 1
        for name, figures in (("top", top[net]), ("flat", flat[net])):
            parts = figures.ground + coupling(figures)
            if abs(parts - figures.total) > 1e-3 * max(figures.total, 1e-6) + 1e-6:
                print(f"flat_coupling: FAIL {net} in the {name} SPEF: ground + coupling {parts:.4f} "
                      f"differs from the total {figures.total:.4f}")
                return 1
        row["d total"] = row["flat total"] - row["top total"] - row["tile total"]
        row["d gnd"] = row["flat gnd"] - row["top gnd"] - row["tile gnd"]
        row["d cc tile"] = row["cc tile"] - row["tile cc"]
        row["d cc top"] = row["cc top"] - row["top cc"] - row["tile cc port"]
        flow_total = f"{flow[net].total:12.3f}" if net in flow else f"{'-':>12}"
        tiles = ",".join(sorted(instance[len("u_tile_"):] for instance, _ in reached)) or "-"
        print(f"{net:>16}  {tiles:>12}  {flow_total}  " + "  ".join(f"{row[h]:12.3f}" for h in header[3:]))
        for key, value in row.items():
            sums[key] += value
    print(f"{'sum':>16}  {'':>12}  {'':>12}  " + "  ".join(f"{sums[h]:12.3f}" for h in header[3:]))
    print(f"flat_coupling: over {len(wanted)} nets the merged layout changes the total by "
          f"{sums['d total']:+.3f} fF: ground {sums['d gnd']:+.3f}, coupling to the tiles' own nets "
          f"{sums['d cc tile']:+.3f}, coupling to top nets {sums['d cc top']:+.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
