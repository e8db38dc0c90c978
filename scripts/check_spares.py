#!/usr/bin/env python3
"""Spare cells from their stage to the final DEF: which spares are still free, which a fix has used, and any that
moved, changed master or vanished."""
import argparse
import collections
import os
import re
import sys

STAGES = ["5_place", "6_cts", "7_route", "7_eco", "8_final"]
TIE_MASTER = re.compile(r"TIE(LO|HI)")
TIE_NAME = re.compile(r"spare_(\w+)_tie_\d+$")
COMPONENT = re.compile(r"- (\S+) (\S+)")
PLACE = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?")
PIN = re.compile(r"\( (\S+) (\S+) \)")
SHOWN = 10

Cell = collections.namedtuple("Cell", "master x y")
Spare = collections.namedtuple("Spare", "name tie kind region master x y inputs")


class Unreadable(Exception):
    pass


def read_def(path, wanted=None, places=None, names_only=False):
    """Components {name: Cell} in DEF units and nets {net: [(component, pin)]}, with the units per um. With wanted,
    only those components, any component standing at one of places {(master, x, y)}, and the nets that touch
    them; with names_only, the component names alone."""
    if not os.path.exists(path):
        raise Unreadable(f"no {path}")
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    net = None
    members = []
    in_head = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith(("COMPONENTS", "NETS")):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                if names_only and section == "COMPONENTS":
                    break
                section = None
                continue

            if section == "COMPONENTS":
                statement += line
                if ";" not in line:
                    continue
                found = COMPONENT.search(statement)
                text, statement = statement, ""
                if not found:
                    raise Unreadable(f"{path}: unparsed component '{text.strip()}'")
                name, master = found.groups()
                if names_only:
                    components[name] = None
                    continue
                place = PLACE.search(text)
                if not place or place.group(2) is None:
                    if wanted is None or name in wanted:
                        raise Unreadable(f"{path}: {name} has no place")
                    continue
                cell = Cell(master, int(place.group(2)), int(place.group(3)))
                if wanted is None or name in wanted or (places and cell in places):
                    components[name] = cell

            elif section == "NETS":
                if net is None:
                    found = re.match(r"\s*- (\S+)", line)
                    if not found:
                        continue
                    net, members, in_head = found.group(1), [], True
                    line = line[found.end():]
                if in_head:
                    head, plus, _ = line.partition("+")
                    members += PIN.findall(head.split(";")[0])
                    in_head = not plus and ";" not in line
                if ";" in line:
                    if wanted is None or any(component in components for component, _ in members):
                        nets[net] = members
                    net = None
    if units is None:
        raise Unreadable(f"{path}: no units")
    return components, nets, units


def pins_by_cell(nets):
    """{component: {pin: net}} over the given nets, ports aside."""
    pins = collections.defaultdict(dict)
    for net, members in nets.items():
        for component, pin in members:
            if component != "PIN":
                pins[component][pin] = net
    return pins


def spare_groups(components, nets):
    """The spare stage's cells, found by structure: a tie cell and the cells whose connected pins all sit on the
    tie's net. Each is returned with its tie, a type and region for the listing, and its input pins.

    The input pins are those that the spare stage connected. It leaves every output open, so a pin connected later
    and not among them is an output, and no cell library is needed to tell them apart."""
    pins = pins_by_cell(nets)
    spares = {}
    for tie, cell in components.items():
        if not TIE_MASTER.match(cell.master) or len(pins.get(tie, {})) != 1:
            continue
        net = next(iter(pins[tie].values()))
        members = [c for c in dict.fromkeys(c for c, _ in nets[net])
                   if c not in ("PIN", tie) and set(pins[c].values()) == {net}]
        if not members:
            continue
        named = TIE_NAME.match(tie)
        region = named.group(1) if named else net
        spares[tie] = Spare(tie, tie, "tie", region, cell.master, cell.x, cell.y, frozenset())
        for member in members:
            cell = components[member]
            typed = re.match(rf"spare_{re.escape(region)}_(\w+?)_\d+$", member)
            spares[member] = Spare(member, tie, typed.group(1) if typed else cell.master, region, cell.master,
                                   cell.x, cell.y, frozenset(pins[member]))
    return spares


def listed(faults):
    """Fault lines of a kind, the first few in full."""
    out = faults[:SHOWN]
    if len(faults) > SHOWN:
        out.append(f"and {len(faults) - SHOWN} more like them")
    return out


def examine(spares, stage, max_move):
    """A stage against the spare stage: faults, the spares it moved, and the used and free spares."""
    components, nets, units = stage
    pins = pins_by_cell(nets)
    tie_nets = {s.name: next(iter(pins[s.name].values()), None) if pins.get(s.name) else None
                for s in spares.values() if s.kind == "tie"}
    tie_net_names = {net for net in tie_nets.values() if net}
    by_place = {}
    for name, cell in components.items():
        if name not in spares:
            by_place.setdefault(cell, name)

    faults = collections.defaultdict(list)
    moves, used, free = {}, [], []
    for spare in spares.values():
        label = f"{spare.name} ({spare.kind}, {spare.region})"
        cell = components.get(spare.name)
        if cell is None:
            twin = by_place.get(Cell(spare.master, spare.x, spare.y))
            if twin:
                driven = sorted(net for pin, net in pins.get(twin, {}).items() if pin not in spare.inputs)
                faults["gone"].append(f"{label} is gone, and {twin} stands at its place with its master"
                                      + (f", driving {', '.join(driven)}" if driven else ""))
            else:
                faults["gone"].append(f"{label} is gone")
            continue
        if cell.master != spare.master:
            faults["master"].append(f"{label} changed master from {spare.master} to {cell.master}")
        moves[spare.name] = (abs(cell.x - spare.x) + abs(cell.y - spare.y)) / units
        if moves[spare.name] > max_move:
            faults["moved"].append(f"{label} moved by {moves[spare.name]:.3f} um")

        connected = pins.get(spare.name, {})
        if spare.kind == "tie":
            net = tie_nets[spare.name]
            group = {s.name for s in spares.values() if s.tie == spare.name}
            loads = [(c, p) for c, p in nets.get(net, []) if c != spare.name and c not in group]
            if loads:
                used.append((spare, [net], len(loads)))
            else:
                free.append(spare)
            continue

        own = tie_nets.get(spare.tie)
        loose = sorted(spare.inputs - set(connected))
        off = sorted((pin, connected[pin]) for pin in spare.inputs & set(connected) if connected[pin] != own)
        driven = sorted(net for pin, net in connected.items() if pin not in spare.inputs)
        if loose:
            faults["loose"].append(f"{label} has input {', '.join(loose)} on no net")
        shorted = [net for net in driven if net in tie_net_names]
        if shorted:
            faults["shorted"].append(f"{label} drives the spare tie net {shorted[0]}")
        if driven:
            used.append((spare, driven, sum(len(nets[net]) - 1 for net in driven)))
        elif off:
            pin, net = off[0]
            faults["off"].append(f"{label} has input {pin} on {net}, not on its tie's net {own}, and drives nothing")
        elif not loose:
            free.append(spare)
    return [line for kind in faults.values() for line in listed(kind)], moves, used, free


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(spares, free):
    """Free spares by region and type, in the order of the spare stage's DEF, ties last."""
    regions = list(dict.fromkeys(s.region for s in spares.values()))
    kinds = list(dict.fromkeys(s.kind for s in spares.values() if s.kind != "tie")) + ["tie"]
    counts = collections.Counter((s.region, s.kind) for s in free)
    width = max(len(r) for r in regions + ["total"])
    lines = [f"  {'region':<{width}} " + " ".join(f"{k:>6}" for k in kinds) + "  total"]
    for region in regions + ["total"]:
        row = [sum(counts[(r, k)] for r in regions) if region == "total" else counts[(region, k)] for k in kinds]
        lines.append(f"  {region:<{width}} " + " ".join(f"{n:>6}" for n in row) + f"  {sum(row):>5}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="the level's build folder, such as build/sad_tile")
    parser.add_argument("--stages", nargs="+", default=STAGES)
    parser.add_argument("--before", default="4_pdn", help="a stage ahead of the spares, which holds none of them")
    parser.add_argument("--max-move", type=float, default=1.0, help="largest move of a spare from its inserted "
                                                                    "place, in um (Manhattan)")
    args = parser.parse_args()

    # spares of the spare stage
    try:
        components, nets, _ = read_def(os.path.join(args.build, "5_spares.def"))
        before, _, _ = read_def(os.path.join(args.build, args.before + ".def"), names_only=True)
    except Unreadable as error:
        print(f"FAIL  5_spares: {error}")
        return 1
    spares = spare_groups(components, nets)
    if not spares:
        print("FAIL  5_spares: no tie cell with a group of cells tied to it")
        return 1
    kinds = collections.Counter(s.kind for s in spares.values())
    inputs = sum(len(s.inputs) for s in spares.values())
    print(f"5_spares: {len(spares)} spares in {kinds['tie']} tie groups "
          f"({', '.join(f'{k} {n}' for k, n in sorted(kinds.items()))}), {inputs} inputs on their groups' ties")
    failed = False
    earlier = sorted(set(spares) & set(before))
    if earlier:
        print(f"FAIL  5_spares: {len(earlier)} of the spares stand in {args.before} already, such as {earlier[0]}")
        failed = True
    strays = sorted(n for n in components if n.startswith("spare_") and n not in spares)
    if strays:
        print(f"FAIL  5_spares: {len(strays)} cells named spare_* are in no tie group, such as {strays[0]}")
        failed = True

    # each later stage
    places = {Cell(s.master, s.x, s.y) for s in spares.values()}
    used, free = [], list(spares.values())
    for stage in args.stages:
        try:
            faults, moves, used, free = examine(spares, read_def(os.path.join(args.build, stage + ".def"),
                                                                 set(spares), places), args.max_move)
        except Unreadable as error:
            faults, moves, used, free = [str(error)], {}, [], []
        if faults:
            failed = True
            for fault in faults:
                print(f"FAIL  {stage}: {fault}")
            continue
        moved = [move for move in moves.values() if move > 0]
        print(f"pass  {stage}: {len(moves)} spares, {len(free)} free, {len(used)} used, {len(moved)} moved"
              + (f" (most {max(moved):.3f} um)" if moved else ""))

    last = args.stages[-1]
    if used:
        print(f"used after {last}:")
        for spare, driven, loads in sorted(used, key=lambda entry: natural(entry[0].name)):
            print(f"  {spare.name}  {spare.kind}  {spare.region}  drives {', '.join(driven)} ({loads} loads)")
    else:
        print(f"used after {last}: none")
    print(f"free after {last}:")
    for line in table(spares, free):
        print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
