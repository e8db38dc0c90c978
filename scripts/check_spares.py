#!/usr/bin/env python3
"""Spare cells from their stage to the final DEF: every stage keeps each spare with its master and place, its
inputs on its group's tie net and its outputs open."""
import argparse
import collections
import os
import re
import sys

STAGES = ["5_place", "6_cts", "7_route", "7_eco", "8_final"]
NAME = re.compile(r"spare_(\w+?)_([a-z0-9]+)_(\d+)$")
TIE_PINS = {"L", "H"}


class Unreadable(Exception):
    pass


def read_def(path):
    """Spare components {name: (master, x, y, status)} in um, and the nets that touch a spare pin
    {net: [(component, pin)]}."""
    if not os.path.exists(path):
        raise Unreadable(f"no {path}")
    units = None
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*- (spare_\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|UNPLACED)(?: \( (-?\d+) (-?\d+) \))?",
                                 line)
                if found:
                    name, master, status, x, y = found.groups()
                    if status == "UNPLACED" or units is None:
                        raise Unreadable(f"{path}: {name} has no place")
                    components[name] = (master, int(x) / units, int(y) / units, status)
                elif re.match(r"\s*- spare_", line):
                    raise Unreadable(f"{path}: unparsed component line '{line.strip()}'")
            elif section == "NETS":
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    net = found.group(1)
                    nets[net] = []
                if net is None:
                    continue
                head = line.split("+")[0]
                nets[net] += re.findall(r"\( (\S+) (\S+) \)", head)
                if "+" in line or ";" in line:
                    net = None
    if units is None or not components:
        raise Unreadable(f"{path}: no units or no spare cells")
    spare_nets = {name: pins for name, pins in nets.items() if any(c.startswith("spare_") for c, _ in pins)}
    return components, spare_nets


def kind(name):
    found = NAME.match(name)
    if not found:
        raise Unreadable(f"spare {name} does not follow spare_REGION_TYPE_N")
    return found.group(2)


def tied_pins(components, nets):
    """Pins of the spare cells, each with the tie that drives its net; faults where a net is not a spare tie's."""
    pins, faults = {}, []
    for net, members in nets.items():
        ties = [(c, p) for c, p in members if c in components and kind(c) == "tie" and p in TIE_PINS]
        others = [(c, p) for c, p in members if not c.startswith("spare_")]
        if len(ties) != 1 or others:
            faults.append(f"net {net} joins {len(ties)} spare ties and {len(others)} other pins, "
                          f"such as {(others or members)[0]}")
        for component, pin in members:
            if component.startswith("spare_") and (component, pin) not in ties:
                pins[(component, pin)] = ties[0][0] if ties else None
    return pins, faults


def compare(reference, stage, moved_limit):
    """Faults of a stage against the spare stage, and the spares it moved."""
    components, nets = stage
    base_components, base_nets = reference
    faults = []
    missing = sorted(set(base_components) - set(components))
    if missing:
        faults.append(f"{len(missing)} spares missing, such as {missing[0]}")
    extra = sorted(set(components) - set(base_components))
    if extra:
        faults.append(f"{len(extra)} spare names not in the spare stage, such as {extra[0]}")
    changed = sorted(n for n in set(components) & set(base_components) if components[n][0] != base_components[n][0])
    if changed:
        name = changed[0]
        faults.append(f"{len(changed)} spares changed master, such as {name} from {base_components[name][0]} to "
                      f"{components[name][0]}")
    base_pins, _ = tied_pins(base_components, base_nets)
    pins, net_faults = tied_pins(components, nets)
    faults += net_faults
    lost = sorted(set(base_pins) - set(pins))
    if lost:
        faults.append(f"{len(lost)} spare inputs no longer tied, such as {'/'.join(lost[0])}")
    gained = sorted(set(pins) - set(base_pins))
    if gained:
        faults.append(f"{len(gained)} spare pins newly connected, such as {'/'.join(gained[0])}")
    moves = {n: abs(components[n][1] - base_components[n][1]) + abs(components[n][2] - base_components[n][2])
             for n in set(components) & set(base_components)}
    far = sorted((move, n) for n, move in moves.items() if move > moved_limit)
    if far:
        faults.append(f"{len(far)} spares moved over {moved_limit:g} um, such as {far[-1][1]} by {far[-1][0]:.2f} um")
    return faults, moves


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="the level's build folder, such as build/sad_tile")
    parser.add_argument("--stages", nargs="+", default=STAGES)
    parser.add_argument("--max-move", type=float, default=1.0, help="largest move of a spare from its inserted "
                                                                    "place, in um (Manhattan)")
    args = parser.parse_args()

    failed = False
    try:
        reference = read_def(os.path.join(args.build, "5_spares.def"))
        base_pins, base_faults = tied_pins(*reference)
    except Unreadable as error:
        print(f"FAIL  5_spares: {error}")
        return 1
    counts = collections.Counter(kind(n) for n in reference[0])
    open_inputs = sum(1 for tie in base_pins.values() if tie is None)
    print(f"5_spares: {sum(counts.values())} instances ({', '.join(f'{t} {n}' for t, n in sorted(counts.items()))}), "
          f"{len(base_pins)} inputs on {len(reference[1])} tie nets")
    if base_faults or open_inputs or not base_pins:
        print(f"FAIL  5_spares: {(base_faults or ['no tied input'])[0]}")
        failed = True
    for stage in args.stages:
        try:
            faults, moves = compare(reference, read_def(os.path.join(args.build, stage + ".def")), args.max_move)
        except Unreadable as error:
            faults, moves = [str(error)], {}
        moved = [move for move in moves.values() if move > 0]
        detail = (f"{len(moves)} instances, {len(moved)} moved, mean {sum(moves.values()) / len(moves):.3f} um, "
                  f"most {max(moves.values()):.3f} um") if moves else "not compared"
        if faults:
            failed = True
            for fault in faults:
                print(f"FAIL  {stage}: {fault}")
        else:
            print(f"pass  {stage}: {detail}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
