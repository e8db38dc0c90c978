#!/usr/bin/env python3
"""Summaries of the flat and Liberty timing sessions: verdict, crosstalk margin, and Liberty against flat."""
import argparse
import json
import os
import re
import sys

FIELDS = {"timing": 1, "corner": 1, "stage": 1, "netlist": 2, "def": 2, "spef": 2, "missing": 1, "liberty": 1,
          "group": 3, "path": 4, "member": 4, "boundary": 6}
# The broadcast is the window row and its valid: the flat session's broadcast
# group must hold the tiles' pins of both and the registers that drive them.
BROADCAST_PATTERNS = ("win_row*", "win_valid")
PICO = 1e12


class Failure(Exception):
    pass


class Session:
    """The records that one timing session wrote, one corner of flat or Liberty timing."""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.files = {"netlist": {}, "def": {}, "spef": {}}
        self.missing = []
        self.libraries = []
        self.groups = {}
        self.paths = {}
        self.members = {}
        self.boundary = {}
        if not os.path.isfile(path):
            raise Failure(f"{path}: not found")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind, values = fields[0], fields[1:]
                if FIELDS.get(kind) != len(values):
                    raise Failure(f"{path}:{number}: cannot read {line.strip()!r}")
                try:
                    self.add(kind, values)
                except ValueError:
                    raise Failure(f"{path}:{number}: bad number in {line.strip()!r}")
        for key in ("timing", "corner", "stage"):
            if key not in self.header:
                raise Failure(f"{path}: no {key} line")

    def add(self, kind, values):
        if kind in ("timing", "corner", "stage"):
            self.header[kind] = values[0]
        elif kind in self.files:
            self.files[kind][values[0]] = values[1]
        elif kind == "missing":
            self.missing.append(values[0])
        elif kind == "liberty":
            self.libraries.append(values[0])
        elif kind == "group":
            name, side, slack = values
            self.groups[(name, side)] = float(slack)
        elif kind == "path":
            name, side, start, end = values
            self.paths[(name, side)] = (start, end)
        elif kind == "member":
            group, pattern, pins, registers = values
            self.members[(group, pattern)] = (int(pins), int(registers))
        else:
            group, tile, side, slack, start, end = values
            self.boundary[(group, tile, side)] = (None if slack == "none" else float(slack), start, end)

    def expect(self, timing, corner):
        if self.header["timing"] != timing or self.header["corner"] != corner:
            raise Failure(f"{self.path}: {self.header['timing']} timing at {self.header['corner']}, "
                          f"{timing} at {corner} wanted")


def same_design(first, second):
    for kind in ("netlist", "spef"):
        one, other = first.files[kind].get("mitosis_hdr"), second.files[kind].get("mitosis_hdr")
        if not one or one != other:
            raise Failure(f"{first.path} and {second.path} read different top {kind}s ({one}, {other})")
    if first.header["stage"] != second.header["stage"]:
        raise Failure(f"{first.path} and {second.path} timed different stages")


def verdict(arguments):
    setup, hold = Session(arguments.setup), Session(arguments.hold)
    setup.expect("flat", "SS")
    hold.expect("flat", "FF")
    same_design(setup, hold)
    names = [name for name, side in setup.groups if side == "max"]
    if not names:
        raise Failure(f"{setup.path}: no groups")
    failed = False
    for session in (setup, hold):
        for pattern in BROADCAST_PATTERNS:
            pins, registers = session.members.get(("broadcast", pattern), (0, 0))
            if not pins or not registers:
                print(f"flat: {session.path}: the broadcast group has {pins} tile pins {pattern} and "
                      f"{registers} registers driving them")
                failed = True
    for name in names:
        if (name, "min") not in hold.groups:
            raise Failure(f"{hold.path}: no hold slack of {name}")
        late, early = setup.groups[(name, "max")], hold.groups[(name, "min")]
        failed |= late < 0 or early < 0
        print(f"flat: {name:<28} setup {late:9.2f} ps at SS, hold {early:9.2f} ps at FF")
        for session, side, check in ((setup, "max", "setup"), (hold, "min", "hold")):
            if (name, side) in session.paths:
                start, end = session.paths[(name, side)]
                print(f"flat: {'':<28} worst {check}: {start} -> {end}")
    # Estimated parasitics carry no coupling, so a verdict on them is no
    # verdict on the layout.
    estimated = setup.missing or hold.missing
    if estimated:
        print(f"flat: not found {', '.join(sorted(set(setup.missing + hold.missing)))}")
    failed |= bool(estimated)
    print(f"flat: {'FAIL' if failed else 'PASS'}{' (on placed data, estimated parasitics)' if estimated else ''}")
    return 1 if failed else 0


# crosstalk margin

def split_pin(name):
    """Instance and pin of a leaf pin name; a top port has no instance."""
    if "/" not in name:
        return "", name
    instance, pin = name.rsplit("/", 1)
    return instance, pin


def local_pin(name):
    """Level of a flat pin name and the pin as (instance, pin) within it: u_tile_k/... lies in the tile."""
    instance, pin = split_pin(name)
    found = re.match(r"^u_tile_\d+/(.*)$", instance)
    return ("sad_tile", (found.group(1), pin)) if found else ("mitosis_hdr", (instance, pin))


class Path:
    """One worst path: slack and arrivals in ps from the session, the launch clock from its JSON report."""

    def __init__(self, entry):
        try:
            self.group, self.tile = entry["group"], entry["tile"]
            self.slack, self.arrival = float(entry["slack"]), float(entry["arrival"])
            points = [(str(pin), float(arrival)) for pin, arrival in entry["points"]]
            checks = entry["report"]["checks"]
        except (KeyError, TypeError, ValueError):
            raise Failure(f"path entry without group, tile, slack, arrival, points or report: {str(entry)[:80]}")
        if len(checks) != 1 or not points:
            raise Failure(f"{self.group} {self.tile}: {len(checks)} reports and {len(points)} points")
        check = checks[0]
        if check.get("endpoint") != points[-1][0]:
            raise Failure(f"{self.group} {self.tile}: the report ends at {check.get('endpoint')}, "
                          f"the path at {points[-1][0]}")
        try:
            clock = check.get("source_clock_path") or []
            self.launch = clock[-1]["arrival"] * PICO if clock else 0.0
        except (KeyError, TypeError):
            raise Failure(f"{self.group} {self.tile}: unreadable launch clock path")
        self.startpoint, self.endpoint = points[0][0], points[-1][0]
        self.data = self.arrival - self.launch
        self.arcs = []
        for (driver, left), (load, right) in zip(points, points[1:]):
            if split_pin(driver)[0] != split_pin(load)[0]:
                self.arcs.append((driver, load, right - left))
        self.wire = sum(delay for _, _, delay in self.arcs)
        if self.data <= 0:
            raise Failure(f"{self.group} {self.tile}: data path of {self.data:.1f} ps")

    def margin(self):
        return self.slack / self.wire if self.wire > 0 else float("inf")


def clean(name):
    return name.replace("\\", "")


def spef_nets(path, pins):
    """Net of each wanted (instance, pin) in a SPEF: name, total and coupling capacitance in fF."""
    if not path or not os.path.isfile(path):
        raise Failure(f"SPEF {path or '(none)'} not found")
    names, found = {}, {}
    scale, section, net = None, None, None

    def resolve(node):
        instance, _, pin = node.rpartition(":")
        if not instance:
            return "", clean(names.get(node, node))
        return clean(names.get(instance, instance)), clean(pin)

    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*C_UNIT":
                scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0, "NF": 1e6}[fields[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                section = "conn"
                net = {"name": clean(names.get(fields[1], fields[1])), "total": float(fields[2]), "coupling": 0.0,
                       "pins": []}
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head[1:].lower()
            elif head == "*END":
                for pin in net["pins"]:
                    found[pin] = (net["name"], net["total"], net["coupling"])
                net, section = None, None
            elif section == "map" and len(fields) == 2:
                names[head] = fields[1]
            elif section == "conn" and head in ("*I", "*P"):
                pin = resolve(fields[1])
                if pin in pins:
                    net["pins"].append(pin)
            elif section == "cap" and len(fields) == 4:
                net["coupling"] += float(fields[3])
    if scale is None:
        raise Failure(f"{path}: no *C_UNIT line")
    return {pin: (name, total * scale, coupling * scale) for pin, (name, total, coupling) in found.items()}


def def_lengths(path, nets):
    """Routed length of each named net in a DEF, in um."""
    if not path or not os.path.isfile(path):
        raise Failure(f"DEF {path or '(none)'} not found")
    lengths, units, inside, name, geometry = {}, None, False, None, False
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(tokens[3])
            elif tokens[0] == "NETS":
                inside = True
                continue
            elif tokens[:2] == ["END", "NETS"]:
                break
            if not inside:
                continue
            if tokens[0] == "-":
                name = clean(tokens[1])
                name = name if name in nets else None
                geometry, last, skip, point = False, None, False, None
                if name:
                    lengths[name] = 0.0
            if not name:
                continue
            for token in tokens:
                if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                    geometry, last = True, None
                elif token == "RECT":
                    skip = True
                elif token == "(":
                    point = []
                elif token == ")" and point is not None:
                    if geometry and not skip and len(point) >= 2:
                        x = last[0] if point[0] == "*" else float(point[0])
                        y = last[1] if point[1] == "*" else float(point[1])
                        if last:
                            lengths[name] += abs(x - last[0]) + abs(y - last[1])
                        last = (x, y)
                    point, skip = None, False
                elif point is not None:
                    point.append(token)
            if tokens[-1] == ";":
                name = None
    if units is None:
        raise Failure(f"{path}: no UNITS line")
    missing = sorted(set(nets) - set(lengths))
    if missing:
        raise Failure(f"{path}: no routes of {', '.join(missing)}")
    return {net: length / units for net, length in lengths.items()}


def crosstalk(arguments):
    session = Session(arguments.session)
    session.expect("flat", "SS")
    if not os.path.isfile(arguments.paths):
        raise Failure(f"{arguments.paths}: not found")
    try:
        entries = json.load(open(arguments.paths))
    except json.JSONDecodeError as error:
        raise Failure(f"{arguments.paths}: {error}")
    paths = [Path(entry) for entry in entries]
    if not paths:
        raise Failure(f"{arguments.paths}: no paths")

    # Each arc of the enable paths is a net at the top, a net inside the tile,
    # or both where it crosses the tile's edge.
    wanted = {"mitosis_hdr": set(), "sad_tile": set()}
    arcs = []
    for path in paths:
        if path.group != arguments.nets_of:
            continue
        for driver, load, delay in path.arcs:
            keys = [local_pin(driver)]
            if local_pin(load)[0] != keys[0][0]:
                keys.append(local_pin(load))
            for level, pin in keys:
                wanted[level].add(pin)
            arcs.append((path.tile, keys, delay))
    if not arcs:
        raise Failure(f"{arguments.paths}: no paths of {arguments.nets_of}")
    spef = {level: spef_nets(session.files["spef"].get(level), pins) for level, pins in wanted.items() if pins}
    nets = {}
    for tile, keys, delay in arcs:
        for level, pin in keys:
            if pin not in spef[level]:
                raise Failure(f"{session.files['spef'][level]}: no net on {'/'.join(pin)}")
            name, total, coupling = spef[level][pin]
            record = nets.setdefault((level, name), {"total": total, "coupling": coupling, "tiles": set(),
                                                      "delay": 0.0})
            record["tiles"].add(tile)
            record["delay"] = max(record["delay"], delay)
    lengths = {}
    for level in wanted:
        names = {name for net_level, name in nets if net_level == level}
        if names:
            lengths[level] = def_lengths(session.files["def"].get(level), names)

    lines = [f"Crosstalk margin at SS, flat timing of {session.files['netlist'].get('mitosis_hdr')} "
             f"and {session.files['netlist'].get('sad_tile')}", ""]
    lines += ["Worst setup path of each broadcast and enable group (ps). Wire is the sum of the path's net arcs,",
              "from each driver pin to the next load pin, as timed (derated, coupling taken as ground). Data is",
              "the arrival at the endpoint less the launch clock's arrival at the register's clock pin, and",
              "arrival counts from the clock edge, so it holds the launch clock latency too. Margin is the",
              "slack over the wire delay, the factor by which the wires could slow down before the path fails.",
              ""]
    header = (f"{'group':<15} {'tile':<9} {'slack':>7} {'arrival':>8} {'data':>7} {'wire':>7} {'wire/data':>9} "
              f"{'wire/arrival':>12} {'margin':>7}  endpoint")
    lines += [header, "-" * len(header)]
    for path in paths:
        margin = f"{path.margin():6.1f}x" if path.margin() < 100 else f"{'>100x':>7}"
        lines.append(f"{path.group:<15} {path.tile:<9} {path.slack:7.1f} {path.arrival:8.1f} {path.data:7.1f} "
                     f"{path.wire:7.1f} {100 * path.wire / path.data:8.1f}% {100 * path.wire / path.arrival:11.1f}% "
                     f"{margin}  {path.endpoint}")
    lines += ["", f"Nets on the worst paths of {arguments.nets_of}, from the spine enable register into each tile.",
              "Coupling is the sum of the net's coupling capacitances in its level's SPEF, and total is its whole",
              "wire capacitance. Delay is the worst driver-to-load arc that the net carries. An arc across the",
              "tile's edge runs on a top net and the tile's port net, so both show its delay. A tile net is the",
              "same in every copy.", ""]
    header = f"{'level':<12} {'net':<16} {'length um':>9} {'total fF':>9} {'coupling fF':>11} {'coupled':>8} {'delay ps':>8}  tiles"
    lines += [header, "-" * len(header)]
    for (level, name), record in sorted(nets.items(), key=lambda item: (item[0][0] != "mitosis_hdr", item[0][1])):
        tiles = ",".join(tile.rsplit("_", 1)[1] for tile in sorted(record["tiles"]))
        share = 100 * record["coupling"] / record["total"] if record["total"] else 0.0
        lines.append(f"{level:<12} {name:<16} {lengths[level][name]:9.1f} {record['total']:9.2f} "
                     f"{record['coupling']:11.2f} {share:7.1f}% {record['delay']:8.1f}  {tiles}")
    lines += ["", "Each level is extracted alone, so the top's wires over a tile and the tile's own wires beneath",
              "them are coupled in neither SPEF."]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    tightest = min(paths, key=Path.margin)
    print(f"crosstalk: {len(paths)} paths, {len(nets)} enable nets, table {arguments.output}")
    print(f"crosstalk: least margin {tightest.group} {tightest.tile}: slack {tightest.slack:.1f} ps over "
          f"{tightest.wire:.1f} ps of wire ({100 * tightest.wire / tightest.data:.1f}% of its data path)")
    return 0


# Liberty views against flat timing

def compare(arguments):
    flat_setup, flat_hold = Session(arguments.flat_setup), Session(arguments.flat_hold)
    liberty_setup, liberty_hold = Session(arguments.liberty_setup), Session(arguments.liberty_hold)
    flat_setup.expect("flat", "SS")
    flat_hold.expect("flat", "FF")
    liberty_setup.expect("liberty", "SS")
    liberty_hold.expect("liberty", "FF")
    for other in (flat_hold, liberty_setup, liberty_hold):
        same_design(flat_setup, other)
    keys = [(group, tile) for group, tile, side in flat_setup.boundary if side == "max"]
    if not keys:
        raise Failure(f"{flat_setup.path}: no boundary groups")

    def pair(liberty, flat, key, side):
        values = []
        for session in (liberty, flat):
            if key + (side,) not in session.boundary:
                raise Failure(f"{session.path}: no {side} record of {' '.join(key)}")
            values.append(session.boundary[key + (side,)])
        (liberty_slack, *_), (flat_slack, _, endpoint) = values
        if (liberty_slack is None) != (flat_slack is None):
            raise Failure(f"{' '.join(key)} {side}: a path in one timing only (Liberty {liberty_slack}, "
                          f"flat {flat_slack})")
        return liberty_slack, flat_slack, endpoint

    rows, differences = [], []
    for key in keys:
        setup = pair(liberty_setup, flat_setup, key, "max")
        hold = pair(liberty_hold, flat_hold, key, "min")
        rows.append((key, setup, hold))
        for (liberty, flat, endpoint), check in ((setup, "setup at SS"), (hold, "hold at FF")):
            if liberty is not None:
                differences.append((liberty - flat, key, check, endpoint))
    if not differences:
        raise Failure("no path in any group")

    def cell(value):
        return f"{value:8.1f}" if value is not None else f"{'none':>8}"

    lines = [f"Tiles' Liberty views against flat timing, {flat_setup.header['stage']}", ""]
    lines += ["Worst slack (ps) of the paths through each tile's pins, setup at SS and hold at FF. Liberty",
              "times the top with each tile as its view; flat reads each tile's netlist and SPEF. The",
              "difference is Liberty less flat, so a positive one means the view promises slack that the",
              "tile's own layout does not give. Reference is the chain into the tile from the previous tile's",
              "ref_out pins, or from the broadcast into u_tile_0.", ""]
    header = (f"{'group':<10} {'tile':<9} {'setup SS':>8} {'flat':>8} {'diff':>7}   {'hold FF':>8} {'flat':>8} "
              f"{'diff':>7}  flat endpoint (setup)")
    lines += [header, "-" * len(header)]
    for (group, tile), (late_liberty, late_flat, endpoint), (early_liberty, early_flat, _) in rows:
        late = f"{late_liberty - late_flat:7.1f}" if late_liberty is not None else f"{'-':>7}"
        early = f"{early_liberty - early_flat:7.1f}" if early_liberty is not None else f"{'-':>7}"
        lines.append(f"{group:<10} {tile:<9} {cell(late_liberty)} {cell(late_flat)} {late}   "
                     f"{cell(early_liberty)} {cell(early_flat)} {early}  {endpoint}")
    lines += ["", "Worst of each group over the tiles:", ""]
    header = f"{'group':<10} {'setup SS':>8} {'flat':>8}   {'hold FF':>8} {'flat':>8}   {'largest |diff|':>14}"
    lines += [header, "-" * len(header)]
    for group in dict.fromkeys(group for (group, _), _, _ in rows):
        members = [row for row in rows if row[0][0] == group]
        worst = []
        for index in (1, 2):
            for side in (0, 1):
                values = [row[index][side] for row in members if row[index][side] is not None]
                worst.append(min(values) if values else None)
        largest = max((abs(difference) for difference, key, _, _ in differences if key[0] == group), default=None)
        lines.append(f"{group:<10} {cell(worst[0])} {cell(worst[1])}   {cell(worst[2])} {cell(worst[3])}   "
                     f"{cell(largest):>14}")
    difference, key, check, endpoint = max(differences, key=lambda item: abs(item[0]))
    optimistic = max(differences, key=lambda item: item[0])
    summary = [f"largest difference {difference:+.1f} ps: {' '.join(key)}, {check}, flat endpoint {endpoint}",
               f"most optimistic view {optimistic[0]:+.1f} ps: {' '.join(optimistic[1])}, {optimistic[2]}"]
    lines += [""] + [line[0].upper() + line[1:] + "." for line in summary]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in summary:
        print(f"liberty: {line}")
    print(f"liberty: table {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("verdict", help="setup at SS and hold at FF of the judged groups")
    command.add_argument("setup", help="records of the flat session at SS")
    command.add_argument("hold", help="records of the flat session at FF")
    command.set_defaults(run=verdict)
    command = commands.add_parser("crosstalk", help="wire share of the broadcast and enable paths at SS")
    command.add_argument("session", help="records of the flat session at SS")
    command.add_argument("paths", help="path reports of the flat session at SS (JSON)")
    command.add_argument("-o", "--output", required=True)
    command.add_argument("--nets-of", default="L2 -> tile L3", help="group whose nets are measured")
    command.set_defaults(run=crosstalk)
    command = commands.add_parser("compare", help="the tiles' Liberty views against flat timing")
    command.add_argument("flat_setup")
    command.add_argument("flat_hold")
    command.add_argument("liberty_setup")
    command.add_argument("liberty_hold")
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=compare)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (Failure, OSError) as error:
        print(f"{arguments.command}: cannot run: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
