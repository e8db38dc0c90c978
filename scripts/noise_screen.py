#!/usr/bin/env python3
"""First-order crosstalk glitch screen of one level against the receivers' DC noise thresholds.

    noise_screen.py --spef FILE --netlist FILE... --thresholds flow/noise_thresholds.tsv
        --liberty-ss FILE... --liberty-ff FILE... [--top NAME] [--slews TSV] [--output TSV]

For each victim net, corner and held state (low or high), aggressor i adds

    V_i = min(VDD * Cc_i / C_total, R_hold * Cc_i * VDD / t_i)

where C_total is the victim's wire and coupling capacitance from the SPEF plus its receivers' pin capacitance,
R_hold the victim driver's holding resistance (slope of the 50% delay against load at the smallest input slew,
divided by ln 2, from the falling arcs for a low net and the rising arcs for a high net, weakest arc), and t_i the
aggressor's fastest edge: the --slews table's value if the net is in it, else the fastest output transition of
the aggressor driver's Liberty tables at the smallest input slew and the aggressor's load. A net driven from a port
has no holding resistance and an aggressor driven from a port no edge, so both take the charge-sharing term
alone. The sum is capped at VDD and compared with the lowest low-side threshold of the net's receivers (low net)
or VDD minus the highest high-side one (high net).

A net over its threshold is classed by what it reaches through repeaters: a flop clock, a clock gate's clock, a
lockup latch, scan enable, a reset, or else data sampled at an edge, which the delay bound covers. The script
exits 1 when a net of the first five classes is over its threshold, or when an input cannot be read.
"""
import argparse
import collections
import csv
import gzip
import math
import re
import sys

TO_FIX = ("clock", "clock gate clock", "lockup latch", "scan_en", "reset")
CLASSES = TO_FIX + ("data sampled at an edge",)
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
RESET_NAME = re.compile(r"(^|[._/])(rst|reset)", re.I)
SCAN_ENABLE_NAME = re.compile(r"(^|[._/])scan_en(able)?\b")
TIME_UNITS = {"1ps": 1e-12, "1ns": 1e-9, "10ps": 1e-11, "100ps": 1e-10}
CAP_UNITS = {"ff": 1e-15, "pf": 1e-12}


class ReadError(Exception):
    pass


def plain(name):
    """A net or instance name without escapes, as both the netlist and the SPEF spell it."""
    return name.replace("\\", "").strip()


# Liberty

TOKEN = re.compile(r'"[^"]*"|[{}();,:]|[^\s{}();,:"]+')


def parse_group(tokens, position):
    """Attributes and subgroups of the group whose body starts after the token at position."""
    group = {"attributes": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        following = tokens[position + 1]
        if following == ":":
            value = tokens[position + 2]
            group["attributes"][name] = value.strip('"')
            position += 3
            while position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if following != "(":
            raise ReadError(f"Liberty: unexpected token {name!r} {following!r}")
        arguments = []
        position += 2
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            child, position = parse_group(tokens, position + 1)
            child["type"], child["arguments"] = name, arguments
            group["groups"].append(child)
        else:
            group["attributes"][name] = arguments
            while position < len(tokens) and tokens[position] == ";":
                position += 1
    return group, position


def parse_text(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    group, _ = parse_group(tokens, 0)
    return group


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(number) for number in value.replace('"', "").split(",") if number.strip()]


class Liberty:
    """Pins, pin capacitance, holding resistance and fastest output edge of the cells of one corner."""

    def __init__(self, paths, wanted):
        self.cells = {}
        self.wanted = wanted
        for path in paths:
            self.read(path)

    def read(self, path):
        text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
        starts = [match.start() for match in re.finditer(r"^\s*cell\s*\(", text, re.M)]
        if not starts:
            raise ReadError(f"{path}: no cells")
        header = parse_text(text[text.index("{") + 1:starts[0]] + "}")
        time_unit = TIME_UNITS[header["attributes"]["time_unit"].lower()]
        load_unit = header["attributes"]["capacitive_load_unit"]
        cap_unit = float(load_unit[0]) * CAP_UNITS[load_unit[1].lower()]
        templates = {group["arguments"][0]: group for group in header["groups"]
                     if group["type"] == "lu_table_template"}
        buses = {group["arguments"][0]: group["attributes"] for group in header["groups"] if group["type"] == "type"}
        for start, end in zip(starts, starts[1:] + [text.rfind("}")]):
            name = re.match(r"\s*cell\s*\(\s*\"?([^\"\s)]+)", text[start:]).group(1)
            if name in self.cells or name not in self.wanted:
                continue
            cell = parse_text(text[start:end])["groups"][0]
            self.cells[name] = self.cell(cell, templates, buses, time_unit, cap_unit)

    @staticmethod
    def cell(group, templates, buses, time_unit, cap_unit):
        kinds = {child["type"] for child in group["groups"]}
        if "clock_gating_integrated_cell" in group["attributes"]:
            kind = "clock gate"
        elif "latch" in kinds:
            kind = "latch"
        elif "ff" in kinds:
            kind = "flop"
        elif "statetable" in kinds or "memory" in kinds:
            kind = "state"
        else:
            kind = "logic"
        pins = {}

        def add(pin_group, name, inherited):
            attributes = {**inherited, **pin_group["attributes"]}
            capacitance = max(float(attributes.get(key, 0)) for key in
                              ("capacitance", "rise_capacitance", "fall_capacitance"))
            arcs = []
            for timing in pin_group["groups"]:
                if timing["type"] != "timing":
                    continue
                if timing["attributes"].get("timing_type", "combinational") in (
                        "setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
                        "removal_rising", "min_pulse_width", "minimum_period", "skew_rising", "skew_falling",
                        "non_seq_setup_rising", "non_seq_hold_rising"):
                    continue
                for table in timing["groups"]:
                    if table["type"] in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                        arcs.append((table["type"], Liberty.table(table, templates, time_unit, cap_unit)))
            pins[name] = {"direction": attributes.get("direction"), "capacitance": capacitance * cap_unit,
                          "clock": attributes.get("clock") == "true", "arcs": arcs}

        for child in group["groups"]:
            if child["type"] == "pin":
                for name in child["arguments"]:
                    add(child, name, {})
            elif child["type"] == "bus":
                bus = child["arguments"][0]
                inherited = {key: value for key, value in child["attributes"].items() if key != "bus_type"}
                add(child, bus, inherited)
                for pin in child["groups"]:
                    if pin["type"] == "pin":
                        for name in pin["arguments"]:
                            add(pin, name, inherited)
        return {"kind": kind, "pins": pins}

    @staticmethod
    def table(group, templates, time_unit, cap_unit):
        """(slews in s, loads in F, values in s, one row per slew)."""
        template = templates.get(group["arguments"][0], {"attributes": {}})["attributes"]
        attributes = group["attributes"]
        variables = [template.get("variable_1"), template.get("variable_2")]
        indices = [numbers(attributes.get("index_1", template.get("index_1", "0"))),
                   numbers(attributes.get("index_2", template.get("index_2", "0")))]
        rows = [numbers(row) for row in attributes["values"]]
        if variables[0] == "total_output_net_capacitance" and variables[1] is None:
            slews, loads, values = [0.0], indices[0], [rows[0]]
        elif variables[1] is None:
            # an extracted block's arcs can depend on the input slew alone
            slews, loads, values = indices[0], [0.0], [[value] for value in rows[0]]
        elif variables[0] == "total_output_net_capacitance":
            loads, slews = indices
            values = [[rows[load][slew] for load in range(len(loads))] for slew in range(len(slews))]
        else:
            slews, loads, values = indices[0], indices[1], rows
        if len(loads) != len(values[0]):
            raise ReadError(f"Liberty table {group['arguments'][0]}: {len(loads)} loads, {len(values[0])} values")
        return ([slew * time_unit for slew in slews], [load * cap_unit for load in loads],
                [[value * time_unit for value in row] for row in values])

    def pin(self, cell, pin):
        pins = self.cells[cell]["pins"]
        return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))

    def holding_resistance(self, cell, pin, state):
        """Weakest slope of delay against load at the smallest input slew, over ln 2."""
        kind = "cell_fall" if state == "low" else "cell_rise"
        slopes = []
        for table_kind, (_, loads, values) in self.pin(cell, pin)["arcs"]:
            if table_kind == kind and len(loads) > 1:
                slopes.append((values[0][1] - values[0][0]) / (loads[1] - loads[0]))
        return max(slopes) / math.log(2) if slopes else None

    def fastest_edge(self, cell, pin, load):
        edges = []
        for table_kind, (_, loads, values) in self.pin(cell, pin)["arcs"]:
            if table_kind in ("rise_transition", "fall_transition"):
                edges.append(interpolate(loads, values[0], load))
        return min(edges) if edges else None


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    index = 1
    while index < len(points) - 1 and points[index] < x:
        index += 1
    x0, x1 = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (x - x0) / (x1 - x0)


# netlist

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def parse_module(body):
    declared, ports = set(), {}
    for kind, _, high, low, names in DECLARATION.findall(body):
        for name in names.split(","):
            name = plain(name)
            bits = ([f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                    if high else [name])
            declared.update(bits)
            if kind != "wire":
                ports.update({bit: kind for bit in bits})
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                bits = [bit for bit in re.split(r",\s*", net.strip("{}").strip())]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = plain(bit)
            elif net:
                connections[pin] = plain(net)
        instances[plain(name)] = (cell, connections)
    return instances, ports, declared


def read_netlist(paths, top):
    """Instances, ports and nets of the top module. An instance of a module defined in the given netlists is
    flattened into it, its nets named with the instance path and a slash as in a flat extraction."""
    modules = {}
    for index, path in enumerate(paths):
        found = re.findall(r"module\s+(\S+)\s*\((.*?)endmodule", open(path).read(), re.S)
        if index == 0 and top is None and found:
            top = found[-1][0]
        modules.update({name: body for name, body in found})
    if top not in modules:
        raise ReadError(f"{' '.join(paths)}: no module {top}")
    instances, ports, declared = parse_module(modules[top])
    while any(cell in modules for cell, _ in instances.values()):
        for name, (cell, connections) in list(instances.items()):
            if cell not in modules:
                continue
            del instances[name]
            inner, inner_ports, inner_declared = parse_module(modules[cell])

            def outside(net):
                return connections.get(net) or f"{name}/{net}"

            declared.update(outside(net) for net in inner_declared)
            for inner_name, (inner_cell, inner_connections) in inner.items():
                instances[f"{name}/{inner_name}"] = (inner_cell, {pin: outside(net)
                                                                  for pin, net in inner_connections.items()})
    return instances, ports, declared


# SPEF

def read_spef(path):
    """Total capacitance (F) and couplings {other node: F} of every net, and the net of every instance pin."""
    names, totals, couplings, pin_net = {}, {}, {}, {}
    units = {"C": None}
    section = "header"
    net = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as spef:
        for number, line in enumerate(spef, start=1):
            fields = line.split()
            if not fields or line.startswith("//"):
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
            elif keyword == "*D_NET":
                net = fields[1]
                totals[net] = float(fields[2]) * units["C"]
                couplings[net] = collections.defaultdict(float)
                section = "net"
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                net, section = None, "between"
            elif keyword == "*C_UNIT":
                units["C"] = float(fields[1]) * CAP_UNITS[fields[2].lower()]
            elif section == "header" and keyword.startswith("*"):
                pass
            elif section == "names" and len(fields) == 2 and keyword.startswith("*"):
                names[keyword] = plain(fields[1])
            elif section == "ports" and len(fields) >= 2:
                pass
            elif section == "*CONN" and keyword in ("*I", "*P") and len(fields) >= 3:
                if keyword == "*I":
                    pin_net[fields[1]] = net
            elif section == "*CONN" and keyword in ("*C", "*L", "*S", "*D"):
                pass
            elif section == "*CAP" and len(fields) == 3:
                pass
            elif section == "*CAP" and len(fields) == 4:
                couplings[net][(fields[1], fields[2])] += float(fields[3]) * units["C"]
            elif section == "*RES" and len(fields) == 4:
                pass
            else:
                raise ReadError(f"{path}:{number}: unparsed SPEF line: {line.strip()}")
    if units["C"] is None or not totals:
        raise ReadError(f"{path}: no C_UNIT or no nets")

    by_name = {names.get(net, net): net for net in totals}

    def net_of(node):
        if plain(node) in by_name:
            return by_name[plain(node)]
        base, _, suffix = node.partition(":")
        if base in totals and (not suffix or suffix.isdigit()):
            return base
        if node in pin_net:
            return pin_net[node]
        if base in totals:
            return base
        raise ReadError(f"{path}: coupling to node {node} of no net")

    nets = {}
    for net, total in totals.items():
        pairs = collections.defaultdict(float)
        for (first, second), value in couplings[net].items():
            other = net_of(second) if net_of(first) == net else net_of(first)
            if other != net:
                pairs[names.get(other, other)] += value
        nets[names.get(net, net)] = {"total": total, "couplings": dict(pairs)}
    return nets


# thresholds and slews

def read_thresholds(path):
    rows, supplies = {}, {}
    with open(path) as table:
        lines = [line for line in table if not line.startswith("#")]
    for row in csv.DictReader(lines, delimiter="\t"):
        rows[(row["cell"], row["pin"], row["corner"])] = (float(row["low_v"]), float(row["high_v"]))
        supplies[row["corner"]] = float(row["vdd"])
    return rows, supplies


def read_slews(path):
    slews = {}
    with open(path) as table:
        for row in csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t"):
            slews[(row["net"], row.get("corner") or "*")] = float(row["slew_ns"]) * 1e-9
    return slews


# screen

def connectivity(instances, ports, libraries):
    drivers, receivers = {}, collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for library in libraries.values():
            if cell not in library.cells:
                raise ReadError(f"unknown cell {cell} ({name})")
        library = next(iter(libraries.values()))
        for pin, net in connections.items():
            data = library.pin(cell, pin)
            if data is None:
                raise ReadError(f"{cell} has no pin {pin} ({name})")
            if data["direction"] == "output":
                drivers[net] = (name, cell, pin)
            elif data["direction"] == "input":
                receivers[net].append((name, cell, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers.setdefault(port, ("port", None, port))
    return drivers, receivers


def classify(nets, instances, drivers, receivers, library):
    """Class of every net by the pins it reaches through repeaters."""
    repeater_output = {}
    for name, (cell, connections) in instances.items():
        if REPEATER.match(cell) and "A" in connections and "Y" in connections:
            repeater_output[name] = connections["Y"]

    def own(net):
        found = set()
        for name, cell, pin in receivers.get(net, []):
            kind = library.cells[cell]["kind"]
            clock = library.pin(cell, pin)["clock"]
            if kind == "clock gate" and clock:
                found.add("clock gate clock")
            elif kind == "latch":
                found.add("lockup latch")
            elif clock or pin.lower() in ("clk", "clock"):
                found.add("clock")
            elif pin == "SE" or SCAN_ENABLE_NAME.search(pin):
                found.add("scan_en")
            elif RESET_NAME.search(pin):
                found.add("reset")
        return found

    # names of reset and scan enable nets carry through repeaters
    named = {}
    order = sorted(nets, key=lambda net: drivers.get(net, ("",))[0] != "port")
    for net in order:
        if RESET_NAME.search(net):
            named[net] = {"reset"}
        elif SCAN_ENABLE_NAME.search(net):
            named[net] = {"scan_en"}
    changed = True
    while changed:
        changed = False
        for net, classes in list(named.items()):
            for name, cell, pin in receivers.get(net, []):
                output = repeater_output.get(name)
                if output and pin == "A" and not classes <= named.get(output, set()):
                    named[output] = named.get(output, set()) | classes
                    changed = True

    reached = {}

    def reach(net, depth=0):
        if net in reached:
            return reached[net]
        reached[net] = set()
        found = own(net) | named.get(net, set())
        if depth < 64:
            for name, cell, pin in receivers.get(net, []):
                if pin == "A" and name in repeater_output:
                    found |= reach(repeater_output[name], depth + 1)
        reached[net] = found
        return found

    classes = {}
    for net in nets:
        found = reach(net)
        classes[net] = next((name for name in CLASSES if name in found), CLASSES[-1])
    return classes


def screen(args):
    rows, supplies = read_thresholds(args.thresholds)
    instances, ports, declared = read_netlist(args.netlist, args.top)
    used = {cell for cell, _ in instances.values()}
    libraries = {"ss": Liberty(args.liberty_ss, used), "ff": Liberty(args.liberty_ff, used)}
    drivers, receivers = connectivity(instances, ports, libraries)
    spef = read_spef(args.spef)
    slews = read_slews(args.slews) if args.slews else {}

    known = declared | set(drivers) | set(receivers)
    missing = sorted(net for net in spef if net not in known)
    if missing:
        raise ReadError(f"{len(missing)} SPEF nets not in the netlist, first {missing[0]}")

    classes = classify(spef, instances, drivers, receivers, libraries["ss"])
    results, unchecked = [], collections.Counter()
    for corner, library in libraries.items():
        vdd = supplies[corner]

        def load(net):
            return spef[net]["total"] + sum(library.pin(cell, pin)["capacitance"]
                                            for _, cell, pin in receivers.get(net, []))

        def edge(net):
            if (net, corner) in slews or (net, "*") in slews:
                return slews.get((net, corner), slews.get((net, "*")))
            name, cell, pin = drivers.get(net, ("port", None, None))
            return library.fastest_edge(cell, pin, load(net)) if cell else None

        edges = {}
        for net, data in spef.items():
            loads = receivers.get(net, [])
            if not loads:
                unchecked["no receiver"] += 1
                continue
            thresholds = []
            for name, cell, pin in loads:
                row = rows.get((cell, pin, corner)) or rows.get((cell, re.sub(r"\[\d+\]$", "", pin), corner)) \
                    or rows.get((cell, "*", corner))
                if row is None:
                    raise ReadError(f"no threshold row for {cell}/{pin} at {corner} ({name}, net {net})")
                thresholds.append((row, f"{cell}/{pin}"))
            total = load(net)
            driver = drivers.get(net, ("port", None, None))
            for state in ("low", "high"):
                if state == "low":
                    (allowed, _), receiver = min(((row[0], row), name) for row, name in thresholds)
                else:
                    (highest, _), receiver = max(((row[1], row), name) for row, name in thresholds)
                    allowed = vdd - highest
                resistance = library.holding_resistance(driver[1], driver[2], state) if driver[1] else None
                terms = []
                for aggressor, coupling in data["couplings"].items():
                    share = vdd * coupling / total
                    if aggressor not in edges:
                        edges[aggressor] = edge(aggressor)
                    if resistance is not None and edges[aggressor]:
                        share = min(share, resistance * coupling * vdd / edges[aggressor])
                    terms.append((share, aggressor, coupling))
                peak = min(vdd, sum(term[0] for term in terms))
                if peak > allowed:
                    terms.sort(reverse=True)
                    worst = " ".join(f"{aggressor}:{coupling * 1e15:.3f}fF:{share:.3f}V"
                                     for share, aggressor, coupling in terms[:3])
                    results.append((corner, net, state, classes[net], peak, allowed, receiver,
                                    f"{driver[1] or 'port'}/{driver[2]}",
                                    "" if resistance is None else f"{resistance:.0f}", total * 1e15, worst))
    return results, unchecked, len(spef)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", nargs="+", required=True,
                        help="netlist of the level, then those of any blocks to flatten into it")
    parser.add_argument("--top", help="module to screen (the last one in the first netlist if not given)")
    parser.add_argument("--thresholds", required=True)
    parser.add_argument("--liberty-ss", nargs="+", required=True)
    parser.add_argument("--liberty-ff", nargs="+", required=True)
    parser.add_argument("--slews", help="TSV of net, optional corner and slew_ns, from the timer")
    parser.add_argument("--output", help="TSV of the nets over their threshold")
    args = parser.parse_args()

    try:
        results, unchecked, count = screen(args)
    except (ReadError, KeyError, ValueError, OSError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    results.sort(key=lambda row: (CLASSES.index(row[3]), row[5] - row[4]))
    if args.output:
        with open(args.output, "w") as table:
            table.write("corner\tnet\tstate\tclass\tpeak_v\tthreshold_v\treceiver\tdriver\tr_hold_ohm\t"
                        "c_total_ff\taggressors\n")
            for corner, net, state, kind, peak, allowed, receiver, driver, resistance, total, worst in results:
                table.write(f"{corner}\t{net}\t{state}\t{kind}\t{peak:.4f}\t{allowed:.4f}\t{receiver}\t{driver}\t"
                            f"{resistance}\t{total:.3f}\t{worst}\n")

    counts = collections.Counter((row[3], row[0]) for row in results)
    print(f"{count} nets screened at SS and FF, low and high")
    for reason, number in sorted(unchecked.items()):
        print(f"  {number // 2} nets skipped ({reason})")
    print("class\tss\tff")
    for kind in CLASSES:
        print(f"{kind}\t{counts[(kind, 'ss')]}\t{counts[(kind, 'ff')]}")
    failing = [row for row in results if row[3] in TO_FIX]
    for corner, net, state, kind, peak, allowed, receiver, *_ in failing[:20]:
        print(f"  {kind}: {net} {state} at {corner}, {peak:.3f} V over {allowed:.3f} V ({receiver})")
    if failing:
        print(f"FAIL {len(failing)} nets of a to-fix class over their threshold")
        return 1
    print("PASS no clock, clock gate, lockup latch, scan enable or reset net over its threshold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
