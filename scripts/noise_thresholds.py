#!/usr/bin/env python3
"""DC noise thresholds of the receiving pins of the standard cells in the layout netlists, from transfer curves
simulated at the SS and FF corners.

    noise_thresholds.py NETLIST... [--output FILE] [--jobs N] [--work DIR]

Every input pin is swept from 0 to VDD and back with the other inputs held at each assignment that lets the
observed node follow the pin. The low-side threshold is the first unity-gain point (|dVout/dVin| = 1) met when
the pin rises from 0, the high-side threshold the first one met when it falls from VDD, and a row keeps the worst
of its assignments (lowest low-side, highest high-side). Each sweep is a DC sweep that starts from the state left
by a power-up transient (rising) or by the rising sweep (falling), so that a latch keeps its state.

Combinational cells are observed at their outputs. A sequential cell's output cannot follow a data pin at DC, so
its pins are observed at the first stage they drive (the node reached through the channels of both an nmos and a
pmos gated by the pin). The rest of the cell only sharpens the curve, so this threshold is the lower one. The
clock is held low during data-pin sweeps, which keeps the master latch of a rising-edge flop and the latch of a
clock gate or lockup latch transparent and loading the stage. Clock sweeps hold the data pins at every assignment.

Every curve must stay within the rails and cross VDD/2 exactly once on the way up and once on the way down, and
the unity-gain point is taken on the branch through that crossing. A pin with a curve that breaks these rules gets
no row, and the script then writes no table and exits 1.

Receivers with no transistor netlist (SRAM macros, hardened tiles) get a stated row per corner with the smallest
margin of all simulated pins at that corner on each side: the lowest low-side and the highest high-side threshold.
"""
import argparse
import concurrent.futures
import glob
import gzip
import itertools
import os
import re
import subprocess
import sys
import tempfile

import numpy

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
PDK = "/opt/pdk/asap7"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("ss", "ff")
STATED = ("fakeram_256x64", "sad_tile")
STEP = 0.0025
RAMP = 1e-6
POWER_UP = 1e-7
NODE_CAPACITANCE = 1e-15
RAIL_TOLERANCE = 0.02
# more sensitizing assignments than this per pin are thinned to a spread sample
MOST_ASSIGNMENTS = 6
SWING = 0.5
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", re.M)


def used_cells(netlists):
    cells = set()
    for path in netlists:
        for cell, _ in INSTANCE.findall(open(path).read()):
            if cell not in ("module", "input", "output", "wire", "inout", "assign"):
                cells.add(cell)
    standard = sorted(cell for cell in cells if re.search(r"_ASAP7_75t_(R|L|SL)$", cell))
    others = sorted(cells - set(standard))
    return standard, others


def flavour(cell):
    return cell.rsplit("_", 1)[1]


# Liberty

def liberty_files(corner):
    tag = corner.upper()
    return sorted(path for path in glob.glob(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_*_{tag}_nldm_*.lib*"))
                  if not re.search(r"_(SRAM|FAKE)|_250407", path) and "DFFHQN" not in path)


def read_text(path):
    return gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()


def corner_conditions(corner):
    voltages, temperatures = set(), set()
    for path in liberty_files(corner):
        text = read_text(path)
        voltages.add(float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1)))
        temperatures.add(float(re.search(r"nom_temperature\s*:\s*([-\d.]+)", text).group(1)))
    if len(voltages) != 1 or len(temperatures) != 1:
        sys.exit(f"Liberty files at {corner} disagree on conditions: {voltages} {temperatures}")
    return voltages.pop(), temperatures.pop()


def liberty_cells(cells):
    """Pins of each cell: direction, function, clock flag, and whether the cell has state."""
    wanted = set(cells)
    found = {}
    for path in liberty_files("ss"):
        text = read_text(path)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                block = body[pin.end():pin.end() + 3000]
                block = block[:re.search(r"^\s*(timing|internal_power|pin)\s*\(|\Z", block, re.M).start()]
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                pins[pin.group(1)] = {"direction": direction.group(1) if direction else None,
                                      "function": function.group(1) if function else None,
                                      "clock": bool(re.search(r"\bclock\s*:\s*true", block))}
            sequential = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M))
            found[name] = {"pins": pins, "sequential": sequential}
    missing = wanted - set(found)
    if missing:
        sys.exit(f"cells with no Liberty view: {' '.join(sorted(missing))}")
    return found


def evaluate(function, values):
    """Value of a Liberty function (! * + ^, parentheses, juxtaposition as AND) for 0/1 pin values."""
    tokens = re.findall(r"\w+|[!*+^()']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = 1 - primary()
        elif token == "(":
            value = expression()
            take()
        else:
            value = values[token] if token not in ("0", "1") else int(token)
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def term():
        value = primary()
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            value &= primary()
        return value

    def expression():
        value = term()
        while peek() in ("+", "^"):
            operator = take()
            value = value | term() if operator == "+" else value ^ term()
        return value

    return expression()


# transistor netlists

def read_subcircuits(path):
    text = open(path).read()
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^\.subckt (\S+).*?^\.ends", text, re.S | re.M)}


def schematic(text, cell):
    """Devices of the cell with each parasitic network merged into one node: (ports, devices, node of each
    extracted node name)."""
    header, body = re.sub(r"\n\+", " ", text.split(f".subckt {cell} ", 1)[1]).split("\n", 1)
    ports = header.split()
    node_of = {}
    devices = []
    for line in body.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0].startswith("x_PM_"):
            net = fields[-1].split("%", 1)[1]
            for node in fields[2:-1]:
                node_of[node] = net if net in ports else f"n{net}"
        elif re.match(r"^M\d+$", fields[0]):
            parameters = [field for field in fields[6:] if re.match(r"^(L|nfin)=", field)]
            devices.append((fields[0], fields[1:5], fields[5], parameters))
    devices = [(name, [node_of.get(node, node) for node in nodes], model, parameters)
               for name, nodes, model, parameters in devices]
    return ports, devices


def cell_deck(text, cell):
    """Subcircuit of the cell for DC, with devices renamed for the OSDI model."""
    ports, devices = schematic(text, cell)
    # Parasitic networks are merged because at DC their resistances carry only leakage and their capacitances
    # nothing, while they multiply the nodes and slow the solver tenfold. OSDI devices must be N elements, and
    # BSIM-CMG takes its width from nfin.
    lines = [f".subckt {cell} {' '.join(ports)}"]
    lines += [f"N{name} {' '.join(nodes)} {model} {' '.join(parameters)}" for name, nodes, model, parameters in devices]
    # A stack node between two off devices floats and makes the matrix singular, so every internal node gets a
    # 1 Gohm leak to ground. With 1 Tohm the solver still returned points at -2.6e12 V.
    internal = sorted({node for _, nodes, _, _ in devices for node in nodes} - set(ports))
    lines += [f"rleak{index} {node} VSS 1e9" for index, node in enumerate(internal)]
    # The capacitors serve only the transient fallback, where without them a latch flipping inside the cell is a
    # jump the solver cannot follow. On a 1 us ramp 1 fF moves the inverter's unity-gain points by under 0.1 mV.
    outputs = [port for port in ports if port not in ("VDD", "VSS") and port in
               {nodes[0] for _, nodes, _, _ in devices} | {nodes[2] for _, nodes, _, _ in devices}]
    lines += [f"cnode{index} {node} VSS {NODE_CAPACITANCE:g}" for index, node in enumerate(internal + outputs)]
    return "\n".join(lines + [".ends"])


def internal_nodes(deck_text):
    return re.findall(r"^rleak\d+ (\S+) VSS", deck_text, re.M)


def stage_nodes(text, cell, pin):
    """Nodes of the first stages that the pin drives: those reached through the channels of both an nmos and a
    pmos gated by the pin, passing through stack nodes that drive no gate."""
    ports, devices = schematic(text, cell)
    supplies = {"VDD", "VSS"}
    gate_nodes = {nodes[1] for _, nodes, _, _ in devices} | set(ports)
    reached = {}
    for _, (drain, gate, source, _), model, _ in devices:
        if gate != pin:
            continue
        work, seen = [drain, source], set()
        while work:
            current = work.pop()
            if current in seen or current in supplies or current == pin:
                continue
            seen.add(current)
            if current in gate_nodes:
                reached.setdefault(current, set()).add(model[0])
                continue
            for _, nodes, _, _ in devices:
                if current in (nodes[0], nodes[2]):
                    work += [nodes[0], nodes[2]]
    return sorted(node for node, kinds in reached.items() if kinds == {"n", "p"})


# assignments

def assignments(cell, info, pin):
    """(held values of the other inputs, observed outputs) that let an output follow the pin."""
    pins = info["pins"]
    inputs = [name for name, data in pins.items() if data["direction"] == "input"]
    others = [name for name in inputs if name != pin]
    if info["sequential"]:
        clock = [name for name in inputs if pins[name]["clock"]]
        free = [name for name in others if name not in clock]
        fixed = {name: 0 for name in clock if name != pin}
        return [({**fixed, **dict(zip(free, bits))}, None)
                for bits in itertools.product((0, 1), repeat=len(free))]
    outputs = [name for name, data in pins.items() if data["direction"] == "output" and data["function"]]
    found = []
    for bits in itertools.product((0, 1), repeat=len(others)):
        held = dict(zip(others, bits))
        following = [output for output in outputs
                     if evaluate(pins[output]["function"], {**held, pin: 0})
                     != evaluate(pins[output]["function"], {**held, pin: 1})]
        if following:
            found.append((held, following))
    if len(found) > MOST_ASSIGNMENTS:
        found = [found[round(index * (len(found) - 1) / (MOST_ASSIGNMENTS - 1))] for index in range(MOST_ASSIGNMENTS)]
    return found


# simulation

def curve_error(sweep, response, vdd):
    """Why a transfer curve cannot be used, or None: it must stay within the rails and cross VDD/2 exactly once."""
    tolerance = RAIL_TOLERANCE * vdd
    if response.min() < -tolerance or response.max() > vdd + tolerance:
        return f"leaves the rails ({response.min():.4f} to {response.max():.4f} V)"
    side = numpy.sign(response - vdd / 2)
    side = side[side != 0]
    crossings = int(numpy.count_nonzero(side[1:] != side[:-1]))
    if crossings != 1:
        return f"crosses VDD/2 {crossings} times"
    return None


def unity_gain(sweep, response, vdd):
    """Unity-gain point met first along the sweep on the branch that crosses VDD/2, interpolated, or None if the
    gain at the crossing is below 1 or stays above 1 back to the start of the sweep."""
    keep = numpy.concatenate(([True], numpy.abs(numpy.diff(sweep)) > 1e-5))
    sweep, response = sweep[keep], response[keep]
    gain = numpy.abs(numpy.diff(response) / numpy.diff(sweep))
    middle = (sweep[1:] + sweep[:-1]) / 2
    side = numpy.sign(response - vdd / 2)
    changes = numpy.nonzero((side[1:] != side[:-1]) & (side[1:] != 0))[0]
    if len(changes) == 0:
        return None
    index = int(changes[0])
    if gain[index] < 1:
        return None
    while index > 0 and gain[index - 1] >= 1:
        index -= 1
    if index == 0:
        return None
    fraction = (1 - gain[index - 1]) / (gain[index] - gain[index - 1])
    return float(middle[index - 1] + fraction * (middle[index] - middle[index - 1]))


def power_up(cell, pin, corner, vdd, temperature, deck_text, connections):
    # The supply rises from 0 with every node at 0. A DC operating point solved from nothing often landed on a
    # false solution (an output held at 50 mV with a stack node at -4 kV), while the power-up walks the solver
    # along the physical branch from a known state.
    return [f"* DC transfer curve of {cell}/{pin} at {corner.upper()}",
            f".include {PDK}/models/ngspice/7nm_{corner.upper()}.pm", deck_text,
            ".options klu method=gear", f".temp {temperature:g}",
            f"vdd vdd 0 pwl(0 0 {POWER_UP:g} {vdd:g})", f"x1 {connections} {cell}"]


def sweep_decks(cell, pin, corner, vdd, temperature, deck_text, connections, probes, nodes, solver, step):
    """Power-up, then DC sweeps up and down that start from the state the previous run left."""
    base = power_up(cell, pin, corner, vdd, temperature, deck_text, connections)
    saved = " ".join(f"v({node})" for node in nodes)
    decks = [("power", base + ["vin sweep 0 0", ".control", "set wr_singlescale", "set wr_vecnames",
                               f"tran {POWER_UP / 100:g} {POWER_UP:g} 0 {POWER_UP / 100:g} uic",
                               f"wrdata power.txt {saved}", ".endc", ".end"])]
    for name, first, last, increment in (("up", 0, vdd, step), ("down", vdd, 0, -step)):
        decks.append((name, base[:3] + ["NODESET", f".options {solver}", f".temp {temperature:g}",
                                         f"vdd vdd 0 {vdd:g}", f"vin sweep 0 {first:g}", base[-1],
                                         ".control", "set wr_singlescale", "set wr_vecnames",
                                         f"dc vin {first:g} {last:g} {increment:g}",
                                         f"wrdata {name}.txt v(sweep) {' '.join(probes)} {saved}", ".endc", ".end"]))
    return decks


def ramp_deck(cell, pin, corner, vdd, temperature, deck_text, connections, probes):
    return power_up(cell, pin, corner, vdd, temperature, deck_text, connections) + [
        f"vin sweep 0 pwl(0 0 {POWER_UP:g} 0 {POWER_UP + RAMP:g} {vdd:g} {POWER_UP + 2 * RAMP:g} 0)",
        ".control", "set wr_singlescale", "set wr_vecnames",
        f"tran {RAMP * STEP / vdd:g} {POWER_UP + 2 * RAMP:g} 0 {RAMP * STEP / vdd:g} uic",
        f"wrdata ramp.txt v(sweep) {' '.join(probes)}", ".endc", ".end"]


def run_deck(folder, name, lines, output):
    with open(os.path.join(folder, f"{name}.sp"), "w") as deck:
        deck.write("\n".join(lines) + "\n")
    curve = os.path.join(folder, output)
    if os.path.exists(curve):
        os.remove(curve)
    result = subprocess.run(["ngspice", "-b", f"{name}.sp"], cwd=folder, capture_output=True, text=True,
                            env={**os.environ, "OMP_NUM_THREADS": "1"})
    if not os.path.exists(curve) or "aborted" in result.stdout + result.stderr:
        return None
    return numpy.loadtxt(curve, skiprows=1, ndmin=2)


def dc_curves(folder, index, decks, nodes, count):
    """Rising and falling curves (sweep, probes) from the DC sweeps, or None if a run failed."""
    state, curves = None, {}
    for name, lines in decks:
        if state is not None:
            lines = [".nodeset " + " ".join(f"v({node})={value:.6g}" for node, value in zip(nodes, state))
                     if line == "NODESET" else line for line in lines]
        data = run_deck(folder, f"{name}_{index}", lines, f"{name}.txt")
        if data is None:
            return None
        state = data[-1, 1:] if name == "power" else data[-1, 2 + count:]
        if name != "power":
            curves[name] = data[:, 1:2 + count]
    return curves["up"], curves["down"]


def ramp_curves(folder, index, lines):
    """Rising and falling curves from the transient ramp, or None if it stopped early."""
    data = run_deck(folder, f"ramp_{index}", lines, "ramp.txt")
    if data is None:
        return None
    data = data[data[:, 0] >= POWER_UP]
    top = int(numpy.argmax(data[:, 1]))
    return data[:top + 1, 1:], data[top:, 1:]


def judge(up, down, vdd, observed, sensitized):
    """Thresholds of each usable column and the errors of the rest. A stage node of a sequential cell that does
    not swing is not sensitized by this assignment and is left out; any other column must pass."""
    found, errors = {}, []
    for column, node in enumerate(observed, start=1):
        if not sensitized and numpy.ptp(up[:, column]) < SWING * vdd and numpy.ptp(down[:, column]) < SWING * vdd:
            continue
        problems = []
        for direction, branch in (("up", up), ("down", down)):
            problem = curve_error(branch[:, 0], branch[:, column], vdd)
            if problem:
                problems.append(f"{node} {direction} {problem}")
        if not problems:
            low = unity_gain(up[:, 0], up[:, column], vdd)
            high = unity_gain(down[:, 0], down[:, column], vdd)
            if low is None or high is None:
                problems.append(f"{node} has no unity-gain point on the branch through VDD/2")
            else:
                found[node] = (low, high)
        errors += problems
    return found, errors


def simulate(job):
    cell, corner, vdd, temperature, deck_text, ports, plan, work = job
    folder = os.path.join(work, f"{cell}_{corner}")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as init:
        init.write(f"osdi {PDK}/models/osdi/bsimcmg.osdi\nset num_threads=1\n")

    # One deck per assignment, because a single hard point sends a shared matrix into gmin stepping for every
    # instance in it and a deck of 48 instances then takes 25 minutes instead of 10 seconds.
    rows, errors = {}, []
    for index, (pin, held, observed, sensitized) in enumerate(plan):
        nets = {"VSS": "0", "VDD": "vdd", pin: "sweep"}
        nets.update({name: "vdd" if value else "0" for name, value in held.items()})
        connections = " ".join(nets.get(port, f"open_{port}") for port in ports)
        probes = [f"v(open_{node})" if node in ports else f"v(x1.{node})" for node in observed]
        setting = " ".join(f"{name}={value}" for name, value in sorted(held.items())) or "-"

        # A DC sweep can land on a false point where it falls back to gmin stepping, so a failed curve is swept
        # again with the other matrix package and with half the step. The transient ramp comes last, with 1 fF on
        # every node tied to VSS and then to VDD, because which one gets through differs from curve to curve.
        nodes = [f"x1.{node}" for node in internal_nodes(deck_text)] + \
            [f"open_{port}" for port in ports if f"open_{port}" in connections.split()]
        found, problems, method = {}, ["no curve"], None
        attempts = [("dc", "klu", STEP, "VSS"), ("dc", "sparse", STEP, "VSS"), ("dc", "klu", STEP / 2, "VSS"),
                    ("ramp", "klu", STEP, "VSS"), ("ramp", "klu", STEP, "VDD")]
        for method, solver, step, supply in attempts:
            text = re.sub(r"^(cnode\d+ \S+) VSS", rf"\1 {supply}", deck_text, flags=re.M)
            if method == "dc":
                curves = dc_curves(folder, index, sweep_decks(cell, pin, corner, vdd, temperature, text, connections,
                                                              probes, nodes, solver, step), nodes, len(probes))
            else:
                curves = ramp_curves(folder, index, ramp_deck(cell, pin, corner, vdd, temperature, text,
                                                              connections, probes))
            if curves is None:
                problems = [f"{method} run failed"]
                continue
            found, problems = judge(*curves, vdd, observed, sensitized)
            if not problems:
                break
        if problems:
            errors.append(f"{cell}/{pin} at {corner} ({setting}): {'; '.join(problems)}")
            continue

        for node, (low, high) in found.items():
            entry = rows.setdefault(pin, {"low": (low, setting, node), "high": (high, setting, node),
                                          "methods": set()})
            entry["methods"].add(method)
            if low < entry["low"][0]:
                entry["low"] = (low, setting, node)
            if high > entry["high"][0]:
                entry["high"] = (high, setting, node)
    return cell, corner, rows, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--output", default="flow/noise_thresholds.tsv")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", help="folder for the decks and curves (a temporary one if not given)")
    parser.add_argument("--cells", help="simulate only the cells matching this expression (no table is written)")
    args = parser.parse_args()

    standard, others = used_cells(args.netlists)
    if args.cells:
        standard = [cell for cell in standard if re.search(args.cells, cell)]
    unknown = [cell for cell in others if cell not in STATED]
    if unknown:
        sys.exit(f"cells with neither a transistor netlist nor a stated threshold: {' '.join(unknown)}")
    info = liberty_cells(standard)
    conditions = {corner: corner_conditions(corner) for corner in CORNERS}
    subcircuits = {tag: read_subcircuits(os.path.join(PDK, "netlist", f"asap7sc7p5t_28_{tag}.sp"))
                   for tag in FLAVOURS}

    # decks
    work = args.work or tempfile.mkdtemp(prefix="noise_thresholds_")
    jobs, expected = [], set()
    for cell in standard:
        text = subcircuits[flavour(cell)].get(cell)
        if text is None:
            sys.exit(f"{cell}: no transistor netlist")
        ports = schematic(text, cell)[0]
        plan = []
        for pin, data in info[cell]["pins"].items():
            if data["direction"] != "input":
                continue
            if pin not in ports:
                sys.exit(f"{cell}: Liberty pin {pin} is not a port of the transistor netlist")
            expected.add((cell, pin))
            for held, outputs in assignments(cell, info[cell], pin):
                observed = outputs if outputs is not None else stage_nodes(text, cell, pin)
                if not observed:
                    sys.exit(f"{cell}/{pin}: no stage found to observe")
                plan.append((pin, held, observed, outputs is not None))
        if not plan:
            continue
        deck_text = cell_deck(text, cell)
        for corner in CORNERS:
            jobs.append((cell, corner, *conditions[corner], deck_text, ports, plan, work))

    # simulation
    results, failures = {}, []
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for cell, corner, rows, errors in pool.map(simulate, jobs):
            failures += errors
            for pin, entry in rows.items():
                results[(cell, pin, corner)] = entry
    for failure in failures:
        cell_pin, corner = failure.split(" (", 1)[0].split(" at ")
        results.pop((*cell_pin.split("/"), corner), None)
    for cell, pin in sorted(expected):
        for corner in CORNERS:
            if (cell, pin, corner) not in results:
                failures.append(f"{cell}/{pin} at {corner}: no row")
    print("\n".join(failures))
    print(f"{len(results)} simulated rows of {len(expected) * len(CORNERS)}, {len(failures)} errors")
    if args.cells:
        for cell, pin, corner in sorted(results):
            entry = results[(cell, pin, corner)]
            print(f"{cell}\t{pin}\t{corner}\t{entry['low'][0]:.4f}\t{entry['high'][0]:.4f}\t"
                  f"{'+'.join(sorted(entry['methods']))}")
        return 1 if failures else 0
    if failures:
        # no partial table, so that the screen never reads one
        print(f"FAIL {args.output} not written")
        return 1

    # table
    lowest = {corner: min(entry["low"][0] for key, entry in results.items() if key[2] == corner)
              for corner in CORNERS}
    highest = {corner: max(entry["high"][0] for key, entry in results.items() if key[2] == corner)
               for corner in CORNERS}
    with open(args.output, "w") as table:
        sources = " and ".join("/".join(os.path.abspath(path).split("/")[-3:]) for path in args.netlists)
        table.write(f"# Generated by scripts/noise_thresholds.py from the cells of {sources}, simulated with "
                    f"asap7sc7p5t_28_{{R,L,SL}}.sp and 7nm_{{SS,FF}}.pm; do not edit.\n")
        table.write("# " + ", ".join(f"{corner.upper()} at {vdd:g} V and {temperature:g} C"
                                     for corner, (vdd, temperature) in conditions.items())
                    + ". Thresholds are unity-gain points in volts.\n")
        table.write(f"# Stated rows ({', '.join(STATED)}) have no transistor netlist and take the smallest margin "
                    f"of all simulated pins at the corner on each side: the lowest low-side threshold and the "
                    f"highest high-side one.\n")
        table.write("cell\tpin\tcorner\tvdd\tlow_v\thigh_v\tsource\tobserved\theld_low\theld_high\tmethod\n")
        for cell, pin, corner in sorted(results):
            entry = results[(cell, pin, corner)]
            table.write(f"{cell}\t{pin}\t{corner}\t{conditions[corner][0]:g}\t{entry['low'][0]:.4f}\t"
                        f"{entry['high'][0]:.4f}\tsimulated\t{entry['low'][2]}\t{entry['low'][1]}\t"
                        f"{entry['high'][1]}\t{'+'.join(sorted(entry['methods']))}\n")
        for corner in CORNERS:
            for cell in STATED:
                if cell in others:
                    table.write(f"{cell}\t*\t{corner}\t{conditions[corner][0]:g}\t{lowest[corner]:.4f}\t"
                                f"{highest[corner]:.4f}\tstated\t-\t-\t-\t-\n")
    print(f"written to {args.output}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
