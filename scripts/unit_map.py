#!/usr/bin/env python3
"""Units of the top's flat layout: every placed cell by unit and class, what the units exchange, and a picture."""
import argparse
import collections
import heapq
import math
import os
import re
import struct
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from top_repeaters import GATE, REPEATER, clock_network, is_data_repeater  # noqa: E402

# Registers and clock gates go to the first unit with a matching pattern.
# Only * and ? are wildcards, [ and ] stand for themselves.
UNITS = [
    ("input_stage", "input stage", ["u_input_side.u_input_stage.*"]),
    ("normalizer", "normalizer and word packer", ["u_input_side.u_normalizer.*", "u_input_side.u_word_packer.*"]),
    ("ref_queues", "ref write queues", ["u_input_side.u_linebuf_ref.bank[*].u_queue.*"]),
    ("ref_pairs", "ref pair words", ["u_input_side.u_linebuf_ref.pair_*", "u_input_side.u_linebuf_ref.phase[*",
                                     "u_input_side.u_linebuf_ref.slot[*", "u_input_side.u_linebuf_ref.u_gate_pair.*",
                                     "u_input_side.u_linebuf_ref.u_gate_row.*"]),
    ("ref_banks", "ref SRAM bank logic", ["u_input_side.u_linebuf_ref.*"]),
    ("alt1_queues", "alt1 write queues", ["u_input_side.u_linebuf_alt1.bank[*].u_queue.*"]),
    ("alt1_pairs", "alt1 pair words", ["u_input_side.u_linebuf_alt1.pair_*", "u_input_side.u_linebuf_alt1.phase[*",
                                       "u_input_side.u_linebuf_alt1.slot[*", "u_input_side.u_linebuf_alt1.u_gate_pair.*",
                                       "u_input_side.u_linebuf_alt1.u_gate_row.*"]),
    ("alt1_banks", "alt1 SRAM bank logic", ["u_input_side.u_linebuf_alt1.*"]),
    ("alt2_queues", "alt2 write queues", ["u_input_side.u_linebuf_alt2.bank[*].u_queue.*"]),
    ("alt2_pairs", "alt2 pair words", ["u_input_side.u_linebuf_alt2.pair_*", "u_input_side.u_linebuf_alt2.phase[*",
                                       "u_input_side.u_linebuf_alt2.slot[*", "u_input_side.u_linebuf_alt2.u_gate_pair.*",
                                       "u_input_side.u_linebuf_alt2.u_gate_row.*"]),
    ("alt2_banks", "alt2 SRAM bank logic", ["u_input_side.u_linebuf_alt2.*"]),
    ("alt3_queues", "alt3 write queues", ["u_input_side.u_linebuf_alt3.bank[*].u_queue.*"]),
    ("alt3_pairs", "alt3 pair words", ["u_input_side.u_linebuf_alt3.pair_*", "u_input_side.u_linebuf_alt3.phase[*",
                                       "u_input_side.u_linebuf_alt3.slot[*", "u_input_side.u_linebuf_alt3.u_gate_pair.*",
                                       "u_input_side.u_linebuf_alt3.u_gate_row.*"]),
    ("alt3_banks", "alt3 SRAM bank logic", ["u_input_side.u_linebuf_alt3.*"]),
    ("read_issue", "read issue", ["u_read_issue.*"]),
    ("read_capture", "read capture", ["u_read_capture.*"]),
    ("aligners", "window and reference aligners", ["u_window_aligner.*", "u_reference_aligner.*"]),
    ("broadcast", "broadcast", ["u_broadcast.*"]),
    ("sequencer", "search sequencer", ["u_search_sequencer.*"]),
    ("enable_reset", "stall enable and reset pipeline", ["u_stall_enable.*", "u_reset_pipeline.*"]),
    ("collector", "result collector", ["u_result_collector.*"]),
    ("consensus", "consensus", ["u_consensus.*"]),
    ("patch", "patch reader and aligner", ["u_patch_reader.*", "u_patch_aligner.*"]),
    ("queues", "descriptor and block queues", ["u_descriptor_queue.*", "u_block_queue.*"]),
    ("output_fifo", "output FIFO", ["u_output_fifo.*"]),
    ("output_stage", "output stage", ["u_output_stage.*"]),
    ("spares", "spare cells", ["spare_*"]),
]
SPARES = "spares"
# Repeaters from one tile to another carry the reference chain, which the
# broadcast starts, so they are counted with it.
CHAIN = "broadcast"
COLOURS = {
    "input_stage": (90, 200, 230), "normalizer": (40, 150, 170),
    "ref_queues": (235, 90, 90), "ref_pairs": (255, 170, 170), "ref_banks": (160, 40, 40),
    "alt1_queues": (245, 150, 50), "alt1_pairs": (255, 205, 140), "alt1_banks": (170, 95, 20),
    "alt2_queues": (230, 220, 70), "alt2_pairs": (255, 250, 170), "alt2_banks": (150, 140, 30),
    "alt3_queues": (130, 210, 80), "alt3_pairs": (195, 245, 160), "alt3_banks": (70, 140, 40),
    "read_issue": (200, 120, 160), "read_capture": (240, 150, 240), "aligners": (150, 110, 250),
    "broadcast": (70, 100, 255), "sequencer": (160, 200, 255), "enable_reset": (180, 255, 230),
    "collector": (120, 60, 200), "consensus": (200, 60, 120), "patch": (0, 190, 120), "queues": (150, 150, 210),
    "output_fifo": (245, 245, 245), "output_stage": (255, 0, 255), "spares": (110, 110, 110),
}
CLASSES = ["register", "clock gate", "logic", "repeater", "clock buffer", "spare"]

SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SRAM_GROUP = re.compile(r"u_linebuf_(ref|alt1|alt2|alt3)\.")
TILE = re.compile(r"^u_tile_(\d+)$")
SCAN_PINS = {"SI", "SE", "TE"}
RESET_REGISTERS = "u_reset_pipeline.*"
# Nets of more loads than this are left out of the connection scores. They
# carry enables and selects into many units, and each load would weigh less
# than 1/256 anyway.
WIDEST_NET = 256


class Failure(Exception):
    pass


def glob_regex(pattern):
    """A glob where only * and ? are wildcards, as instance names hold [ and ] themselves."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern))


def clean(name):
    return name.replace("\\", "")


# LEF and DEF

def read_lefs(paths):
    masters = {}
    macro = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.S | re.M)
    pin = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.S | re.M)
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"{path}: {error.strerror}")
        for found in macro.finditer(text):
            name, body = found.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size:
                raise Failure(f"{path}: MACRO {name} has no SIZE")
            pins = {}
            for pin_found in pin.finditer(body):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_found.group(2))
                pins[pin_found.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = dict(width=float(size.group(1)), height=float(size.group(2)),
                                 kind=kind.group(1) if kind else "CORE", pins=pins)
    if not masters:
        raise Failure("no MACRO in the LEF files")
    return masters


class Layout:
    """The parts of a DEF that the map reads: die, components, pins and net connections, in um."""

    def __init__(self, path):
        self.path = path
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        scale = None
        section = None
        statement = []
        net = None
        head = False
        try:
            handle = open(path)
        except OSError as error:
            raise Failure(f"{path}: {error.strerror}")
        with handle:
            for line in handle:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        scale = float(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                        if scale is None or len(numbers) < 4:
                            raise Failure(f"{path}: DIEAREA does not parse")
                        self.die = tuple(v / scale for v in numbers[:4])
                    elif line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                        section = line.split()[0]
                        statement = []
                    continue
                if line.startswith("END " + section):
                    section = None
                    continue
                if section == "NETS":
                    text = line.strip()
                    if text.startswith("- "):
                        words = text.split(None, 2)
                        net = [clean(words[1]), "SIGNAL", []]
                        self.nets[net[0]] = net
                        text = words[2] if len(words) > 2 else ""
                        head = True
                    elif net is None:
                        continue
                    if head:
                        cut = min((i for i in (text.find("+"), text.find(";")) if i >= 0), default=-1)
                        part = text if cut < 0 else text[:cut]
                        for inst, pin_name in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part):
                            net[2].append((clean(inst) if inst != "PIN" else "PIN", clean(pin_name)))
                        if cut >= 0:
                            head = False
                    if "USE" in text and text.lstrip().startswith(("+", "(")):
                        use = re.search(r"\+\s*USE\s+(\w+)", text)
                        if use:
                            net[1] = use.group(1)
                    continue
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                     text)
                    if found:
                        name, master, status, x, y, orient = found.groups()
                        self.components[clean(name)] = (master, int(x) / scale, int(y) / scale, orient, status)
                    elif not re.match(r"-\s+\S+\s+\S+.*UNPLACED", text):
                        raise Failure(f"{path}: component does not parse: {text[:80]}")
                elif section == "PINS":
                    found = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
                    if not found:
                        raise Failure(f"{path}: pin does not parse: {text[:80]}")
                    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
                    use = re.search(r"\+\s*USE\s+(\w+)", text)
                    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    self.pins[clean(found.group(1))] = dict(
                        net=clean(found.group(2)), direction=direction.group(1) if direction else "INOUT",
                        use=use.group(1) if use else "SIGNAL",
                        x=int(place.group(1)) / scale if place else None, y=int(place.group(2)) / scale if place else None)
        if self.die is None or not self.components:
            raise Failure(f"{path}: no DIEAREA or COMPONENTS")


def footprint(layout, masters, name):
    """Lower-left corner and size (um) of a component, turned for E, W, FE and FW."""
    master, x, y, orient, _ = layout.components[name]
    if master not in masters:
        raise Failure(f"{name}: master {master} is in no LEF")
    width, height = masters[master]["width"], masters[master]["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, width, height


# units, classes and connections

class UnitMap:
    def __init__(self, layout, masters, units=UNITS):
        self.layout = layout
        self.masters = masters
        self.unit_keys = [key for key, _, _ in units]
        self.titles = {key: title for key, title, _ in units}
        self.unit_patterns = [(key, [glob_regex(p) for p in patterns]) for key, _, patterns in units]
        self.cells = {}
        self.macros = {}
        self.physical = 0
        for name, (master, *_) in layout.components.items():
            if master not in masters:
                raise Failure(f"{name}: master {master} is in no LEF")
            if PHYSICAL.match(master):
                self.physical += 1
            elif masters[master]["kind"] == "BLOCK" or master.startswith("fakeram"):
                self.macros[name] = master
            else:
                self.cells[name] = master
        self.unit = {}
        self.kind = {}
        self.notes = collections.Counter()
        self._connect()

    def master_of(self, inst):
        return self.cells.get(inst) or self.macros.get(inst) or ""

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.layout.pins.get(pin)
            if port is None:
                raise Failure(f"net names port {pin}, which PINS lacks")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port["direction"], "INOUT")
        master = self.master_of(inst)
        if not master:
            raise Failure(f"net names instance {inst}, which COMPONENTS lacks")
        return self.masters[master]["pins"].get(pin, "INOUT")

    def _connect(self):
        self.driver = {}
        self.loads = {}
        self.outputs = {}
        self.inputs = {}
        self.cell_nets = collections.defaultdict(list)
        for name, use, terms in self.layout.nets.values():
            if use in ("POWER", "GROUND"):
                continue
            driver = None
            loads = []
            for inst, pin in terms:
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    driver = (inst, pin)
                    if inst != "PIN":
                        self.outputs[inst] = name
                else:
                    loads.append((inst, pin))
                    if inst != "PIN" and pin == "A":
                        self.inputs[inst] = name
                if inst != "PIN":
                    self.cell_nets[inst].append((name, pin, direction))
            self.driver[name] = driver
            self.loads[name] = loads

    def name_unit(self, inst):
        for key, patterns in self.unit_patterns:
            if any(p.fullmatch(inst) for p in patterns):
                return key
        return None

    # trees of repeaters

    def _trace(self, root_net, member):
        """Repeaters and leaf terms behind a net, through the cells that member() accepts."""
        repeaters = []
        leaves = []
        front = [root_net]
        seen = set()
        while front:
            net = front.pop()
            for inst, pin in self.loads.get(net, ()):
                if inst != "PIN" and member(inst) and inst not in seen:
                    seen.add(inst)
                    repeaters.append(inst)
                    if inst in self.outputs:
                        front.append(self.outputs[inst])
                else:
                    leaves.append((inst, pin))
        return repeaters, leaves

    def classify(self):
        cells = self.cells
        clock = clock_network(self.loads, self.outputs, self.master_of)

        def buffer(inst):
            return bool(REPEATER.match(self.master_of(inst))) and not inst.startswith("spare_")

        self.scan_tree = set()
        if "scan_en" in self.layout.pins:
            self.scan_tree = set(self._trace(self.layout.pins["scan_en"]["net"], buffer)[0])

        def data_repeater(inst):
            return (is_data_repeater(inst, self.master_of(inst), clock, self.inputs, self.outputs)
                    and inst not in self.scan_tree)

        for inst, master in cells.items():
            if inst.startswith("spare_"):
                self.kind[inst] = "spare"
            elif SEQUENTIAL.match(master):
                self.kind[inst] = "register"
            elif GATE.match(master):
                self.kind[inst] = "clock gate"
            elif inst in clock:
                self.kind[inst] = "clock buffer"
            elif inst in self.scan_tree or data_repeater(inst):
                self.kind[inst] = "repeater"
            else:
                self.kind[inst] = "logic"
        self.clock = clock

        # trees: a root driver and its leaves behind data repeaters
        self.trees = []
        reset_roots = {("PIN", "rst_n")} if "rst_n" in self.layout.pins else set()
        reset_pattern = glob_regex(RESET_REGISTERS)
        for net, driver in self.driver.items():
            if driver is None:
                continue
            inst = driver[0]
            if inst != "PIN" and (data_repeater(inst) or inst in self.scan_tree):
                continue
            if inst != "PIN" and (inst in clock or self.kind.get(inst) == "spare"):
                continue
            if net in self.layout.nets and self.layout.nets[net][1] == "CLOCK":
                continue
            if inst == "PIN" and driver[1] in ("clk", "scan_en"):
                continue
            repeaters, leaves = self._trace(net, data_repeater)
            reset = driver in reset_roots or (inst != "PIN" and self.kind.get(inst) == "register"
                                              and reset_pattern.fullmatch(inst))
            self.trees.append(dict(net=net, root=driver, repeaters=repeaters, leaves=leaves, reset=bool(reset)))

    def assign(self):
        self.classify()
        cells, kind, unit = self.cells, self.kind, self.unit

        # registers and clock gates by name
        for inst in cells:
            if kind[inst] == "spare":
                unit[inst] = SPARES
            elif kind[inst] in ("register", "clock gate"):
                found = self.name_unit(inst)
                if found:
                    unit[inst] = found
        # other registers (the scan lockup latches) join the registers of their clock net
        for inst in cells:
            if kind[inst] == "register" and inst not in unit:
                clock_net = next((net for net, pin, _ in self.cell_nets[inst] if pin == "CLK"), None)
                votes = collections.Counter(unit[load] for load, _ in self.loads.get(clock_net, ())
                                            if load in unit and kind.get(load) == "register")
                if votes:
                    unit[inst] = votes.most_common(1)[0][0]
                    self.notes["registers by their clock net"] += 1

        self._propagate()
        self._neighbours([inst for inst in cells if inst not in unit and kind[inst] in ("logic", "register")])
        self._nearest([inst for inst in cells if inst not in unit and kind[inst] in ("logic", "register")])
        self._repeaters()
        self._clock_buffers()
        self._scan_tree()
        self._nearest([inst for inst in cells if inst not in unit])
        return self

    def functional(self, tree):
        return [leaf for leaf in tree["leaves"] if leaf[1] not in SCAN_PINS]

    def _propagate(self):
        """Logic joins the unit it is most strongly connected to, a tree of n loads weighing 1/n on each of its
        cells, taken strongest first outward from the registers."""
        cells, kind, unit = self.cells, self.kind, self.unit
        members = []
        trees_of = collections.defaultdict(list)
        for tree in self.trees:
            if tree["reset"]:
                continue
            leaves = self.functional(tree)
            if len(leaves) > WIDEST_NET:
                self.notes[f"trees of more than {WIDEST_NET} loads, left out of the scores"] += 1
                continue
            group = {inst for inst, _ in leaves if inst in cells}
            if tree["root"][0] in cells:
                group.add(tree["root"][0])
            group = sorted(inst for inst in group if kind[inst] != "spare")
            if len(group) < 2:
                continue
            index = len(members)
            members.append((1.0 / len(leaves), group))
            for inst in group:
                trees_of[inst].append(index)

        open_cells = {inst for inst in cells if inst not in unit and kind[inst] in ("logic", "register")}
        order = {key: i for i, key in enumerate(self.unit_keys)}
        scores = collections.defaultdict(lambda: collections.defaultdict(float))
        heap = []
        counter = 0

        def best(inst):
            return max(scores[inst].items(), key=lambda item: (item[1], -order[item[0]]))

        def spread(inst):
            nonlocal counter
            for index in trees_of[inst]:
                weight, group = members[index]
                for other in group:
                    if other in open_cells:
                        scores[other][unit[inst]] += weight
                        counter += 1
                        heapq.heappush(heap, (-best(other)[1], counter, other))

        for inst in list(unit):
            spread(inst)
        while heap:
            score, _, inst = heapq.heappop(heap)
            if inst not in open_cells or -score < best(inst)[1]:
                continue
            unit[inst] = best(inst)[0]
            open_cells.discard(inst)
            spread(inst)
        self.notes["logic by connection"] = sum(1 for inst in cells if kind[inst] == "logic" and inst in unit)

    def _repeaters(self):
        """Repeaters go with their tree's root, or, behind a port or macro, with the unit that the tree feeds most."""
        unit = self.unit
        for tree in self.trees:
            if not tree["repeaters"]:
                continue
            root = tree["root"][0]
            owner = unit.get(root)
            if owner is None:
                votes = collections.Counter(unit[inst] for inst, _ in tree["leaves"] if inst in unit and
                                            unit[inst] != SPARES)
                if votes:
                    owner = votes.most_common(1)[0][0]
                    self.notes["repeaters by the unit they feed"] += len(tree["repeaters"])
                elif TILE.match(root) and all(TILE.match(inst) for inst, _ in tree["leaves"]):
                    owner = CHAIN
                    self.notes["repeaters between tiles, with the broadcast"] += len(tree["repeaters"])
                else:
                    self._nearest(tree["repeaters"], "repeaters between pins and tiles, by the nearest register")
                    continue
            for inst in tree["repeaters"]:
                unit[inst] = owner

    def _by_sinks(self, members, label):
        """Each buffer of a tree goes to the unit whose registers it reaches most, else to its parent's. An SRAM's
        clock pin counts for its bank logic."""
        members = set(members)
        order = {key: i for i, key in enumerate(self.unit_keys)}
        memo = {}

        def reach(inst):
            if inst in memo:
                return memo[inst]
            counts = memo[inst] = collections.Counter()
            for load, _ in self.loads.get(self.outputs.get(inst), ()):
                if load in members:
                    counts.update(reach(load))
                elif self.kind.get(load) in ("register", "clock gate") and load in self.unit:
                    counts[self.unit[load]] += 1
                elif load in self.macros and SRAM_GROUP.search(load):
                    counts[SRAM_GROUP.search(load).group(1) + "_banks"] += 1
            return counts

        parent = {}
        for inst in members:
            for load, _ in self.loads.get(self.outputs.get(inst), ()):
                if load in members:
                    parent[load] = inst
        for inst in sorted(members):
            if self.kind.get(inst) == "clock gate" or inst not in self.cells:
                continue
            step = inst
            counts = reach(step)
            while not counts and step in parent:
                step = parent[step]
                counts = reach(step)
            if counts:
                self.unit[inst] = max(counts.items(), key=lambda item: (item[1], -order[item[0]]))[0]
                self.notes[label] += 1

    def _clock_buffers(self):
        self._by_sinks([inst for inst in self.clock if inst in self.cells], "clock buffers by their registers")

    def _scan_tree(self):
        self._by_sinks(list(self.scan_tree), "scan-enable buffers by their registers")

    def _neighbours(self, missing):
        """Cells that no scored net reaches, such as ties into scan pins, join the unit of most cells on their nets."""
        for inst in missing:
            votes = collections.Counter(self.unit[other] for net, _, _ in self.cell_nets[inst]
                                        for other, _ in self.loads.get(net, ()) + [self.driver.get(net) or ("", "")]
                                        if other in self.unit and other != inst)
            if votes:
                self.unit[inst] = votes.most_common(1)[0][0]
                self.notes[f"{self.kind[inst]} cells by their neighbours"] += 1

    def _nearest(self, missing, note=None):
        if not missing:
            return
        placed = [inst for inst in self.unit if self.kind.get(inst) == "register"]
        points = np.array([self.centre(inst) for inst in placed])
        for inst in missing:
            x, y = self.centre(inst)
            nearest = int(np.argmin(np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y)))
            self.unit[inst] = self.unit[placed[nearest]]
            self.notes[note or f"{self.kind[inst]} cells by the nearest register"] += 1

    def centre(self, inst):
        x, y, width, height = footprint(self.layout, self.masters, inst)
        return x + width / 2, y + height / 2

    def area(self, inst):
        _, _, width, height = footprint(self.layout, self.masters, inst)
        return width * height

    # endpoints of exchanges

    def position(self, inst, pin):
        """A port's place, or the centre of a cell or macro (um)."""
        if inst == "PIN":
            port = self.layout.pins[pin]
            return (port["x"], port["y"]) if port["x"] is not None else self.centre_of_die()
        return self.centre(inst)

    def centre_of_die(self):
        return (self.layout.die[0] + self.layout.die[2]) / 2, (self.layout.die[1] + self.layout.die[3]) / 2

    def endpoint(self, inst, pin):
        """A unit, an SRAM group, a tile column with its tile, or a side of the die's pins."""
        if inst == "PIN":
            port = self.layout.pins[pin]
            middle = (self.layout.die[0] + self.layout.die[2]) / 2
            side = "west" if port["x"] is not None and port["x"] < middle else "east"
            return f"{side} pins", None
        if inst in self.unit:
            return self.unit[inst], None
        tile = TILE.match(inst)
        if tile:
            number = int(tile.group(1))
            return ("west tiles" if number < 4 else "east tiles"), f"T{number}"
        group = SRAM_GROUP.search(inst)
        if group and inst in self.macros:
            return f"{group.group(1)} SRAMs", None
        raise Failure(f"{inst} is in no unit, tile or SRAM group")


# activity

def read_activity(path):
    """Toggle rates by pin or port name, as the sign-off's activity file holds them (Tcl quoting removed)."""
    rates = {}
    entry = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            found = entry.match(line)
            if found:
                name = re.sub(r"\\(.)", r"\1", found.group(1))
                rates[name] = float(found.group(2))
            elif line.startswith("set "):
                raise Failure(f"{path}: line does not parse: {line[:80]}")
    if "clk" not in rates or rates["clk"] <= 0:
        raise Failure(f"{path}: no toggle rate for clk")
    return rates


def pin_key(inst, pin):
    return pin if inst == "PIN" else f"{inst}.{pin}"


def exchanges(unit_map, rates):
    """Bits a cycle from each driver's endpoint to each load's, over the trees of signal nets."""
    cycle = 2.0 / rates["clk"]
    table = collections.defaultdict(lambda: dict(nets=0, missing=0, bits=0.0, tiles=collections.Counter(),
                                                 source=np.zeros(2), target=np.zeros(2)))
    counts = collections.Counter()
    for tree in unit_map.trees:
        if tree["reset"]:
            counts["reset trees"] += 1
            continue
        leaves = unit_map.functional(tree)
        if not leaves:
            counts["trees with scan loads only"] += 1
            continue
        root = tree["root"]
        if root[0] != "PIN" and unit_map.kind.get(root[0]) == "spare":
            continue
        source, source_tile = unit_map.endpoint(*root)
        rate = rates.get(pin_key(*root))
        counts["trees"] += 1
        if rate is None:
            counts["trees without activity"] += 1
        start = np.array(unit_map.position(*root))
        targets = collections.defaultdict(set)
        places = collections.defaultdict(list)
        for inst, pin in leaves:
            target, tile = unit_map.endpoint(inst, pin)
            targets[target].add(tile)
            places[target].append(unit_map.position(inst, pin))
        for target, tiles in targets.items():
            row = table[(source, target)]
            row["nets"] += 1
            row["source"] += start
            row["target"] += np.mean(places[target], axis=0)
            if rate is None:
                row["missing"] += 1
                continue
            bits = rate * cycle
            row["bits"] += bits
            for tile in tiles | {source_tile}:
                if tile:
                    row["tiles"][tile] += bits
    return table, counts, cycle


def check_names(unit_map, rates, sample=2000):
    """How many tree roots have an activity entry, and on a sample of nets whether every load's entry agrees."""
    roots = [tree["root"] for tree in unit_map.trees]
    found = sum(1 for root in roots if pin_key(*root) in rates)
    nets = [net for net in sorted(unit_map.driver) if unit_map.driver[net] and unit_map.loads[net]]
    step = max(1, len(nets) // sample)
    sampled = complete = agreed = 0
    for net in nets[::step][:sample]:
        sampled += 1
        driver = pin_key(*unit_map.driver[net])
        loads = [pin_key(*load) for load in unit_map.loads[net]]
        if driver not in rates or any(load not in rates for load in loads):
            continue
        complete += 1
        agreed += all(abs(rates[load] - rates[driver]) <= 1e-6 * max(rates[driver], 1.0) for load in loads)
    return dict(roots=len(roots), found=found, sampled=sampled, complete=complete, agreed=agreed)


# placement table

def read_placement(path):
    """Boxes of the placement table: a list of (group, (x0, y0, x1, y1), allowance, patterns, line)."""
    boxes = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) < 7:
                raise Failure(f"{path} line {number}: expected group, four coordinates, allowance and patterns")
            try:
                x0, y0, x1, y1, allowance = (float(v) for v in fields[1:6])
            except ValueError:
                raise Failure(f"{path} line {number}: a coordinate or the allowance is not a number")
            if not re.fullmatch(r"[A-Za-z_][\w.]*", fields[0]):
                raise Failure(f"{path} line {number}: group name {fields[0]!r}")
            if x0 >= x1 or y0 >= y1 or allowance < 0 or not all(map(math.isfinite, (x0, y0, x1, y1, allowance))):
                raise Failure(f"{path} line {number}: box or allowance out of order")
            boxes.append((fields[0], (x0, y0, x1, y1), allowance, fields[6:], number))
    if not boxes:
        raise Failure(f"{path}: no box")
    return boxes


# picture

GLYPHS = {
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1E11111111111E",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F", "0": "0E11131519110E", "1": "040C040404040E",
    "2": "0E11010204081F", "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E",
    "6": "0608101E11110E", "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C",
    "_": "0000000000001F", "-": "0000001F000000", ".": "00000000000C0C", " ": "00000000000000",
    "(": "02040808080402", ")": "08040202020408", ",": "000000000C0408", "/": "01010204081010",
    ":": "000C0C000C0C00",
}


def glyph_rows(char):
    code = GLYPHS.get(char.upper(), GLYPHS[" "])
    return [int(code[i:i + 2], 16) for i in range(0, 14, 2)]


class Canvas:
    """An indexed-colour image, drawn in die coordinates (um) with the origin at the lower left."""

    def __init__(self, width_um, height_um, scale, margin, background):
        self.scale = scale
        self.margin = margin
        self.palette = [background]
        self.image = np.zeros((int(height_um * scale) + 2 * margin, int(width_um * scale) + 2 * margin),
                              dtype=np.uint8)

    def colour(self, rgb):
        if rgb not in self.palette:
            if len(self.palette) == 256:
                raise Failure("more than 256 colours in the picture")
            self.palette.append(rgb)
        return self.palette.index(rgb)

    def pixel(self, x, y):
        return int(x * self.scale) + self.margin, self.image.shape[0] - 1 - self.margin - int(y * self.scale)

    def fill(self, x0, y0, x1, y1, rgb):
        left, bottom = self.pixel(x0, y0)
        right, top = self.pixel(x1, y1)
        self.image[max(top, 0):max(bottom, top + 1), max(left, 0):max(right, left + 1)] = self.colour(rgb)

    def outline(self, x0, y0, x1, y1, rgb, width=1):
        left, bottom = self.pixel(x0, y0)
        right, top = self.pixel(x1, y1)
        index = self.colour(rgb)
        self.image[top:top + width, left:right + 1] = index
        self.image[bottom - width + 1:bottom + 1, left:right + 1] = index
        self.image[top:bottom + 1, left:left + width] = index
        self.image[top:bottom + 1, right - width + 1:right + 1] = index

    def text(self, column, row, words, rgb, size=1, background=None):
        if background is not None:
            self.image[max(row - 1, 0):row + 8 * size, max(column - 1, 0):column + 6 * size * len(words)] = \
                self.colour(background)
        index = self.colour(rgb)
        for position, char in enumerate(words):
            for line, bits in enumerate(glyph_rows(char)):
                for bit in range(5):
                    if bits & (0x10 >> bit):
                        top = row + line * size
                        left = column + (position * 6 + bit) * size
                        if 0 <= top < self.image.shape[0] - size and 0 <= left < self.image.shape[1] - size:
                            self.image[top:top + size, left:left + size] = index

    def widen(self, columns):
        self.image = np.concatenate([self.image, np.zeros((self.image.shape[0], columns), dtype=np.uint8)], axis=1)

    def write(self, path):
        height, width = self.image.shape
        raw = b"".join(b"\x00" + self.image[row].tobytes() for row in range(height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
        palette = b"".join(bytes(rgb) for rgb in self.palette)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(unit_map, path, boxes=None, scale=2.0):
    layout = unit_map.layout
    margin = 8
    canvas = Canvas(layout.die[2] - layout.die[0], layout.die[3] - layout.die[1], scale, margin, (18, 18, 22))
    canvas.outline(layout.die[0], layout.die[1], layout.die[2], layout.die[3], (90, 90, 90))
    colours = collections.defaultdict(lambda: (200, 200, 200), COLOURS)
    for name, master in unit_map.macros.items():
        x, y, width, height = footprint(layout, unit_map.masters, name)
        fill = (35, 55, 85) if master == "sad_tile" else (30, 70, 45)
        canvas.fill(x, y, x + width, y + height, fill)
        canvas.outline(x, y, x + width, y + height, (150, 150, 150))
    for inst in unit_map.cells:
        x, y, width, height = footprint(layout, unit_map.masters, inst)
        canvas.fill(x, y, x + max(width, 1 / scale), y + max(height, 1 / scale), colours[unit_map.unit[inst]])
    for port in layout.pins.values():
        if port["x"] is not None and port["use"] not in ("POWER", "GROUND"):
            canvas.fill(port["x"] - 1.5, port["y"] - 0.5, port["x"] + 1.5, port["y"] + 0.5, (255, 255, 255))
    for group, (x0, y0, x1, y1), _, _, _ in boxes or []:
        canvas.outline(x0, y0, x1, y1, (255, 255, 255), width=2)
        column, row = canvas.pixel(x0, y1)
        canvas.text(column + 3, row + 3, group, (255, 255, 255), background=(18, 18, 22))

    # legend beside the die
    column = canvas.image.shape[1] + 4
    canvas.widen(220)
    row = margin
    for key in unit_map.unit_keys:
        canvas.image[row:row + 7, column:column + 10] = canvas.colour(colours[key])
        canvas.text(column + 14, row, unit_map.titles[key], (230, 230, 230))
        row += 11
    row += 6
    for label, rgb in (("tile", (35, 55, 85)), ("SRAM", (30, 70, 45))):
        canvas.image[row:row + 7, column:column + 10] = canvas.colour(rgb)
        canvas.text(column + 14, row, label, (230, 230, 230))
        row += 11
    if boxes:
        canvas.text(column, row + 6, "boxes: placement table", (230, 230, 230))
    canvas.write(path)
    return canvas.image.shape


# reports

def extent(points):
    if len(points) == 0:
        return None
    points = np.asarray(points)
    low = np.percentile(points, 10, axis=0)
    high = np.percentile(points, 90, axis=0)
    return dict(x=points[:, 0].mean(), y=points[:, 1].mean(), box=(*points.min(axis=0), *points.max(axis=0)),
                inner=(*low, *high))


def unit_rows(unit_map):
    rows = {}
    for key in unit_map.unit_keys:
        rows[key] = dict(count=collections.Counter(), area=collections.Counter(), registers=[], cells=[])
    for inst, key in unit_map.unit.items():
        if inst not in unit_map.cells:
            continue
        row = rows[key]
        kind = unit_map.kind[inst]
        row["count"][kind] += 1
        row["area"][kind] += unit_map.area(inst)
        point = unit_map.centre(inst)
        row["cells"].append(point)
        if kind == "register":
            row["registers"].append(point)
    for row in rows.values():
        row["register_extent"] = extent(row["registers"])
        row["cell_extent"] = extent(row["cells"])
    return rows


def box_text(box):
    return "" if box is None else "%.1f %.1f %.1f %.1f" % box


def write_units(rows, unit_map, path):
    with open(path, "w") as out:
        columns = ["unit"]
        for kind in CLASSES:
            columns += [kind.replace(" ", "_") + "_cells", kind.replace(" ", "_") + "_um2"]
        for part in ("register", "cell"):
            columns += [f"{part}_x", f"{part}_y", f"{part}_box", f"{part}_box_10_90"]
        out.write("\t".join(columns) + "\n")
        for key, row in rows.items():
            fields = [key]
            for kind in CLASSES:
                fields += [str(row["count"][kind]), "%.2f" % row["area"][kind]]
            for part in ("register_extent", "cell_extent"):
                found = row[part]
                fields += ["", "", "", ""] if found is None else [
                    "%.1f" % found["x"], "%.1f" % found["y"], box_text(found["box"]), box_text(found["inner"])]
            out.write("\t".join(fields) + "\n")


def write_exchanges(table, path):
    with open(path, "w") as out:
        out.write("source\ttarget\tnets\tnets_without_activity\tbits_per_cycle\ttiles\tsource_x\tsource_y\ttarget_x"
                  "\ttarget_y\n")
        for (source, target), row in sorted(table.items(), key=lambda item: -item[1]["bits"]):
            tiles = ",".join("%s=%.2f" % item for item in sorted(row["tiles"].items()))
            places = "\t".join("%.1f" % value for value in (*row["source"], *row["target"]) / np.float64(row["nets"]))
            out.write(f"{source}\t{target}\t{row['nets']}\t{row['missing']}\t{row['bits']:.3f}\t{tiles}\t{places}\n")


def summary(unit_map, rows, table, counts, names, cycle, args, image_shape):
    lines = [f"Unit map of {args.deffile}", f"activity {args.activity}", ""]
    kinds = collections.Counter(unit_map.kind.values())
    lines.append("cells: %d placed standard cells (%s), %d macros, %d physical cells left out" % (
        len(unit_map.cells), ", ".join(f"{kinds[k]} {k}" for k in CLASSES), len(unit_map.macros), unit_map.physical))
    missing = [inst for inst in unit_map.cells if inst not in unit_map.unit]
    lines.append(f"assigned: {len(unit_map.cells) - len(missing)} of {len(unit_map.cells)}")
    for note, count in sorted(unit_map.notes.items()):
        lines.append(f"  {note}: {count}")
    lines.append("activity by pin: %d of %d tree roots have an entry; of %d nets sampled, %d have entries at the "
                 "driver and every load, and on %d the loads' rates equal the driver's" % (
                     names["found"], names["roots"], names["sampled"], names["complete"], names["agreed"]))
    lines.append("trees of signal nets: %d, %d of them without activity (counted as nets, never as zero); "
                 "%d reset trees and %d trees into scan inputs alone left out" % (
                     counts["trees"], counts["trees without activity"], counts["reset trees"],
                     counts["trees with scan loads only"]))
    lines.append("toggles a cycle: the rate times %.4g s" % cycle)
    lines.append("")
    lines.append("Units: cells and area (um2) by class; centre and 10-90% box of registers and of all cells (um)")
    header = "%-32s %14s %14s %14s %14s %14s %14s  %-11s %-23s %-11s %-23s" % (
        "unit", "registers", "clock gates", "logic", "repeaters", "clock bufs", "spares", "reg centre",
        "reg 10-90% box", "all centre", "all 10-90% box")
    lines.append(header)
    lines.append("-" * len(header))
    for key, row in rows.items():
        parts = []
        for kind in CLASSES:
            parts.append("%6d %7.1f" % (row["count"][kind], row["area"][kind]))
        places = []
        for part in ("register_extent", "cell_extent"):
            found = row[part]
            if found is None:
                places += ["-", "-"]
            else:
                places += ["%.0f,%.0f" % (found["x"], found["y"]), "%.0f,%.0f to %.0f,%.0f" % found["inner"]]
        lines.append("%-32s %s  %-11s %-23s %-11s %-23s" % (unit_map.titles[key], " ".join(parts), *places))
    lines.append("")
    lines.append("Largest exchanges between different ends, bits a cycle on the workload; where the drivers and the "
                 "loads stand on average (um, cell, pin or macro centres) and how far apart (Manhattan)")
    header = "%-32s %-32s %6s %8s  %-9s %-9s %5s  %s" % ("from", "to", "nets", "bits", "drivers", "loads", "apart",
                                                         "tiles")
    lines.append(header)
    lines.append("-" * len(header))

    def name(end):
        return unit_map.titles.get(end, end)

    cross = sorted(((key, row) for key, row in table.items() if key[0] != key[1]), key=lambda item: -item[1]["bits"])
    for (source, target), row in cross[:30]:
        tiles = " ".join("%s %.1f" % item for item in sorted(row["tiles"].items()))
        start, end = row["source"] / row["nets"], row["target"] / row["nets"]
        lines.append("%-32s %-32s %6d %8.2f  %-9s %-9s %5.0f  %s%s" % (
            name(source), name(target), row["nets"], row["bits"], "%.0f,%.0f" % tuple(start), "%.0f,%.0f" % tuple(end),
            abs(start - end).sum(), tiles, " (%d without activity)" % row["missing"] if row["missing"] else ""))
    lines.append("")
    lines.append("Largest products of bits a cycle and the distance apart, which the wires follow only roughly")
    header = "%-32s %-32s %8s %5s %8s" % ("from", "to", "bits", "apart", "bits x um")
    lines.append(header)
    lines.append("-" * len(header))
    weighted = []
    for (source, target), row in cross:
        apart = abs(row["source"] - row["target"]).sum() / row["nets"]
        weighted.append((row["bits"] * apart, row["bits"], apart, source, target))
    for product, bits, apart, source, target in sorted(weighted, reverse=True)[:12]:
        lines.append("%-32s %-32s %8.2f %5.0f %8.0f" % (name(source), name(target), bits, apart, product))
    lines.append("%-32s %-32s %8.2f %5s %8.0f" % ("all between different ends", "", sum(w[1] for w in weighted), "",
                                                  sum(w[0] for w in weighted)))
    lines.append("")
    lines.append("picture: %s, %d x %d pixels" % (args.picture, image_shape[1], image_shape[0]))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("deffile")
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells or macros, repeatable")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--placement", help="placement table, drawn as outlined boxes")
    parser.add_argument("--out", required=True, help="folder for units.tsv, exchanges.tsv, unit_map.txt and the PNG")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    args = parser.parse_args()
    try:
        masters = read_lefs(args.lef)
        layout = Layout(args.deffile)
        unit_map = UnitMap(layout, masters).assign()
        missing = [inst for inst in unit_map.cells if inst not in unit_map.unit]
        if missing:
            raise Failure(f"{len(missing)} cells in no unit, such as {missing[0]}")
        rates = read_activity(args.activity)
        table, counts, cycle = exchanges(unit_map, rates)
        names = check_names(unit_map, rates)
        boxes = read_placement(args.placement) if args.placement and os.path.exists(args.placement) else None
        os.makedirs(args.out, exist_ok=True)
        args.picture = os.path.join(args.out, "unit_map.png")
        shape = draw(unit_map, args.picture, boxes, args.scale)
        rows = unit_rows(unit_map)
        write_units(rows, unit_map, os.path.join(args.out, "units.tsv"))
        write_exchanges(table, os.path.join(args.out, "exchanges.tsv"))
        text = summary(unit_map, rows, table, counts, names, cycle, args, shape)
    except Failure as error:
        sys.exit(f"unit map: FAIL, {error}")
    with open(os.path.join(args.out, "unit_map.txt"), "w") as out:
        out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
