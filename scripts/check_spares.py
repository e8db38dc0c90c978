#!/usr/bin/env python3
"""Spare cells from their stage to the final DEF: which spares are still free, which a fix has used, and any that
moved, changed master or vanished, and a free spare AND2, INV and flop near every SRAM clock gate."""
import argparse
import collections
import glob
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
GATE_KINDS = ("and2", "inv", "flop")

Cell = collections.namedtuple("Cell", "master x y")
Spare = collections.namedtuple("Spare", "name tie kind region master x y inputs")


class Unreadable(Exception):
    pass


def read_def(path, wanted=None, places=None, names_only=False, masters=None):
    """Components {name: Cell} in DEF units and nets {net: [(component, pin)]}, with the units per um. With wanted,
    only those components, any component standing at one of places {(master, x, y)} or of a master that the
    pattern masters matches, and the nets that touch them; with names_only, the component names alone."""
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
                if wanted is None or name in wanted or (places and cell in places) or \
                        (masters and masters.match(master)):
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


def lef_sizes(folder):
    """{master: (width, height)} in um from the LEF files of a folder."""
    sizes = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        macro = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def gate_kind(master):
    """and2 or inv for an AND2 or inverter of drive 2 or more, flop for a flip-flop, else None."""
    found = re.match(r"(AND2|INV)x(\d+)_", master)
    if found and int(found.group(2)) >= 2:
        return found.group(1).lower()
    if re.match(r"SDF|DFF", master):
        return "flop"
    return None


def sram_clock_gates(components, nets, sram):
    """{SRAM: clock gate} for every SRAM of the master sram: the ICG whose GCLK is on the SRAM's clk, or None."""
    pins = pins_by_cell(nets)
    gates = {}
    for name, cell in components.items():
        if cell.master != sram:
            continue
        net = pins.get(name, {}).get("clk")
        gates[name] = next((c for c, p in nets.get(net, []) if p == "GCLK" and c in components
                            and components[c].master.startswith("ICG")), None)
    return gates


def shown(distance):
    return f"{distance:>7.2f}" if distance < float("inf") else f"{'none':>7}"


def gate_reach(stage, free, sram, sizes, reach):
    """Faults, a listing and the number of gates: the nearest free spare AND2, INV and flop to every SRAM clock
    gate of a stage, from centre to centre (Manhattan, um)."""
    components, nets, units = stage
    gates = sram_clock_gates(components, nets, sram)
    if not gates:
        return [f"no {sram} left, where the spare stage had them"], [], 0
    faults = [f"the clock of {name} comes from no clock gate" for name, gate in sorted(gates.items()) if not gate]

    def centre(name):
        cell = components[name]
        if cell.master not in sizes:
            raise Unreadable(f"no LEF size of {cell.master}")
        width, height = sizes[cell.master]
        return cell.x / units + width / 2, cell.y / units + height / 2

    spares = collections.defaultdict(list)
    for spare in free:
        kind = gate_kind(spare.master)
        if kind and spare.name in components:
            spares[kind].append(centre(spare.name))
    lines, largest = [], dict.fromkeys(GATE_KINDS, 0.0)
    for name, gate in sorted(gates.items(), key=lambda entry: natural(entry[0])):
        if not gate:
            continue
        x, y = centre(gate)
        nearest = {kind: min((abs(x - sx) + abs(y - sy) for sx, sy in spares[kind]), default=float("inf"))
                   for kind in GATE_KINDS}
        for kind, distance in nearest.items():
            largest[kind] = max(largest[kind], distance)
        far = [kind for kind in GATE_KINDS if nearest[kind] > reach]
        if far:
            faults.append(f"{gate} (clock gate of {name}) has no free spare {' or '.join(far)} within {reach:g} um")
        lines.append(f"  {gate:<60} " + " ".join(shown(nearest[kind]) for kind in GATE_KINDS))
    lines.append(f"  {'largest':<60} " + " ".join(shown(largest[kind]) for kind in GATE_KINDS))
    header = f"  {'gate':<60} " + " ".join(f"{kind:>7}" for kind in GATE_KINDS)
    return listed(faults), [header] + lines, len(lines) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="the level's build folder, such as build/sad_tile")
    parser.add_argument("--stages", nargs="+", default=STAGES)
    parser.add_argument("--before", default="4_pdn", help="a stage ahead of the spares, which holds none of them")
    parser.add_argument("--max-move", type=float, default=1.0, help="largest move of a spare from its inserted "
                                                                    "place, in um (Manhattan)")
    parser.add_argument("--sram", default="fakeram_256x64", help="the SRAM master whose clock gates need spares")
    parser.add_argument("--gate-reach", type=float, default=40.0, help="largest distance from an SRAM clock gate "
                                                                       "to a free spare of each kind, in um")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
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
    srams = sum(1 for cell in components.values() if cell.master == args.sram)
    masters = re.compile(rf"{re.escape(args.sram)}$|ICG") if srams else None
    used, free, final = [], list(spares.values()), None
    for stage in args.stages:
        try:
            final = read_def(os.path.join(args.build, stage + ".def"), set(spares), places, masters=masters)
            faults, moves, used, free = examine(spares, final, args.max_move)
        except Unreadable as error:
            faults, moves, used, free, final = [str(error)], {}, [], [], None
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

    # free spares near the SRAM clock gates
    if not srams:
        print(f"SRAM clock gates: none, as the spare stage has no {args.sram}")
        return 1 if failed else 0
    try:
        if final is None:
            raise Unreadable(f"{last} could not be read")
        faults, lines, count = gate_reach(final, free, args.sram, lef_sizes(args.lef_dir), args.gate_reach)
    except Unreadable as error:
        faults, lines, count = [str(error)], [], 0
    print(f"SRAM clock gates after {last}: nearest free spare in um (Manhattan, centre to centre), AND2 and INV "
          f"of drive 2 or more")
    for line in lines:
        print(line)
    for fault in faults:
        print(f"FAIL  SRAM clock gates: {fault}")
    if not faults:
        print(f"pass  SRAM clock gates: {count} gates, each with a free spare and2, inv and flop within "
              f"{args.gate_reach:g} um")
    return 1 if failed or faults else 0


if __name__ == "__main__":
    sys.exit(main())
