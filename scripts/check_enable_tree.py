#!/usr/bin/env python3
"""Stall enable depth: the fewest registers on any data path (D pins only, clock and scan pins not followed) from m_axis_tready to each clock gate ENA and SRAM ce_in, adding the top's count at a tile's stage_en to the tile's own."""
import argparse
import collections
import heapq
import re
import sys

GATE_DEPTH = 4
SRAM_DEPTH = 3
SEARCH_LIMIT = 12

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
SKIPPED_REGISTER_PINS = {"CLK", "SE", "SI"}


def expand(expression, widths):
    """Net bits of a port expression, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+|[^,\s{}]+(?:\s*\[[^\]]*\])?", expression[1:-1])
        return [bit for part in parts for bit in expand(part, widths)]
    if re.match(r"^\d+'[bhd]", expression):
        base, digits = expression.split("'")
        value = int(digits[1:], {"b": 2, "h": 16, "d": 10}[digits[0]])
        return [f"const{(value >> index) & 1}" for index in reversed(range(int(base)))]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    found = re.match(r"^([\w$]+)\s*\[(\d+)(?::(\d+))?\]$", expression)
    if found:
        name, high, low = found.group(1), int(found.group(2)), found.group(3)
        if low is None:
            return [f"{name}[{high}]"]
        step = -1 if high >= int(low) else 1
        return [f"{name}[{index}]" for index in range(high, int(low) + step, step)]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [expression]


class Netlist:
    def __init__(self, path, boxes=None):
        self.path = path
        self.ports = {}
        self.cells = []
        boxes = boxes or {}
        text = open(path).read()
        text = re.sub(r"//.*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.name = re.search(r"\bmodule\s+(\\\S+|[\w$]+)", text).group(1)
        widths = {}
        for kind, high, low, names in re.findall(r"\b(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\])?\s*([^;]+);", text):
            for name in re.split(r"\s*,\s*", names.strip()):
                name = name.lstrip("\\").strip()
                if high:
                    widths[name] = (int(high), int(low))
                if kind != "wire":
                    self.ports[name] = kind
        self.widths = widths
        self.assigns = []
        for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?);", text):
            for a, b in zip(expand(left, widths), expand(right, widths)):
                self.assigns.append((b, a))
        body = text[text.index(";") + 1:]
        for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((\s*\..*?)\);", body, re.M | re.S):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
                connections[pin] = expand(expression, widths) if expression.strip() else []
            outputs = boxes.get(master, OUTPUT_PINS)
            self.cells.append((master, name.lstrip("\\"), connections, outputs))

    def port_bits(self, name):
        return expand(name, self.widths)


def graph(netlist):
    """Combinational fan-in of each net, the register behind each register output, and drivers."""
    fanin = collections.defaultdict(list)
    registers = {}
    drivers = {}
    for source, target in netlist.assigns:
        fanin[target].append(source)
        drivers[target] = ("assign", None, {})
    for master, name, pins, outputs in netlist.cells:
        out_nets = [net for pin, nets in pins.items() if pin in outputs for net in nets]
        for net in out_nets:
            drivers[net] = (master, name, pins)
        if REGISTER.match(master):
            for net in out_nets:
                registers[net] = name
            continue
        if master.startswith("ICG") or master.startswith("fakeram") or master not in OUTPUT_CELLS and not re.search(r"_ASAP7_", master):
            continue
        inputs = [net for pin, nets in pins.items() if pin not in outputs for net in nets]
        for net in out_nets:
            fanin[net].extend(inputs)
    return fanin, registers, drivers


OUTPUT_CELLS = set()


def sources(net, fanin, registers, memo):
    """Register outputs and ports in the combinational cone of a net."""
    if net in memo:
        return memo[net]
    found = set()
    stack = [net]
    seen = set()
    while stack:
        item = stack.pop()
        if item in seen:
            continue
        seen.add(item)
        if item in registers and item != net or item in registers and not fanin.get(item):
            found.add(item)
            continue
        if item in memo and item != net:
            found |= memo[item]
            continue
        inputs = fanin.get(item)
        if not inputs:
            found.add(item)
            continue
        stack.extend(inputs)
    memo[net] = found
    return found


def enable_levels(netlist, start, start_level):
    """Level of each enable register output: a register is at level k when every stall-dependent
    net in its D cone is an enable register output of level k - 1 (or the start port)."""
    fanin, registers, drivers = graph(netlist)
    data_pins = {}
    for master, name, pins, _ in netlist.cells:
        if REGISTER.match(master):
            data_pins[name] = ([n for pin, nets in pins.items() if pin not in SKIPPED_REGISTER_PINS
                                and pin not in OUTPUT_PINS for n in nets], pins)
    output_of = {name: net for net, name in registers.items()}
    memo = {}
    cones = {name: set().union(*(sources(n, fanin, registers, memo) for n in nets)) if nets else set()
             for name, (nets, _) in data_pins.items()}

    # nets that the stall can reach at all
    readers = collections.defaultdict(set)
    for name, cone in cones.items():
        for net in cone:
            readers[net].add(name)
    dependent = {start}
    stack = [start]
    while stack:
        net = stack.pop()
        for name in readers.get(net, ()):
            out = output_of[name]
            if out not in dependent:
                dependent.add(out)
                stack.append(out)

    level = {start: start_level}
    for _ in range(SEARCH_LIMIT):
        changed = False
        for name, cone in cones.items():
            out = output_of[name]
            if out in level:
                continue
            stalled = {n for n in cone if n in dependent}
            if stalled and all(n in level for n in stalled) and len({level[n] for n in stalled}) == 1:
                level[out] = level[next(iter(stalled))] + 1
                changed = True
        if not changed:
            break
    return level, dependent, fanin, registers, drivers, memo, data_pins


def pin_level(net, level, dependent, fanin, registers, memo):
    """Enable levels and other stall-dependent nets in the cone of a pin."""
    cone = sources(net, fanin, registers, memo) if net not in registers else {net}
    levels = {level[n] for n in cone if n in level}
    stray = {n for n in cone if n in dependent and n not in level}
    return levels, stray


def clock_root(net, drivers):
    """Port or clock gate that drives a clock net, through buffers and inverters."""
    for _ in range(64):
        master, name, pins = drivers.get(net, (None, None, {}))
        if master is None or master == "assign":
            return net
        if PASS_CELLS.match(master):
            net = pins["A"][0]
            continue
        return f"{name} ({master})"
    return net


def tree_registers(pins, level, fanin, registers, memo, data_pins):
    """Enable registers behind the given pins, back to the start port."""
    found = {}
    stack = list(pins)
    while stack:
        net = stack.pop()
        cone = sources(net, fanin, registers, memo) if net not in registers else {net}
        for source in cone:
            if source in level and source in registers and registers[source] not in found:
                name = registers[source]
                found[name] = level[source]
                stack.extend(data_pins[name][0])
    return found


def expected(name, pin):
    if pin == "ce_in" or name.endswith(SRAM_GATE):
        return SRAM_DEPTH
    if name.startswith(FREE_UNITS):
        return None
    return SRAM_DEPTH if name.startswith(ISSUE_UNITS) else GATE_DEPTH


# The input side and the output register run free of the stall, and the
# read issue, with the queue it fills, runs on L3 so that SRAM reads line up.
FREE_UNITS = ("u_input_side.", "u_output_stage.")
# An SRAM's clock gate opens with its chip enable, so it sits at the read
# issue's level. A gate of a free unit may see the stall only through an SRAM
# read, which holds a write back; the output register alone takes its beat in
# the cycle the sink does, straight from the port.
SRAM_GATE = ".u_sram.u_gate.icg"
FREE_AT_PORT = {"u_output_stage.gate_beat.icg": 0}
ISSUE_UNITS = ("u_search_sequencer.", "u_patch_reader.", "u_read_issue.", "u_block_queue.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/mitosis_hdr/1_synth.v")
    parser.add_argument("--tile", default="build/sad_tile/1_synth.v")
    parser.add_argument("--ready", default="m_axis_tready")
    parser.add_argument("--all", action="store_true", help="print every pin, not only the top's and u_tile_0's")
    args = parser.parse_args()

    tile = Netlist(args.tile)
    tile_outputs = {name for name, kind in tile.ports.items() if kind == "output"}
    OUTPUT_CELLS.add(tile.name)
    top = Netlist(args.top, boxes={tile.name: tile_outputs})
    OUTPUT_CELLS.discard(tile.name)
    print(f"read {args.top}: {len(top.cells)} cells, {tile.name} taken as a black box")
    print(f"read {args.tile}: {len(tile.cells)} cells")
    print(f"not read: clock tree, scan paths, paths out of {tile.name} back into the top")

    top_level, top_dependent, top_fanin, top_registers, top_drivers, top_memo, top_data = enable_levels(top, args.ready, 0)
    rows = []
    top_pins = []
    tiles = []
    for master, name, pins, _ in top.cells:
        if master.startswith("ICG"):
            rows.append(("top", name, "ENA", pins["ENA"][0]))
        elif master.startswith("fakeram"):
            rows.append(("top", name, "ce_in", pins["ce_in"][0]))
        elif master == tile.name:
            tiles.append((name, pins["stage_en"][0]))
    if not tiles:
        print(f"FAIL no {tile.name} instance in {args.top}")
        return 1

    table = []
    for level_name, name, pin, net in rows:
        levels, _ = pin_level(net, top_level, top_dependent, top_fanin, top_registers, top_memo)
        table.append((level_name, name, pin, levels, expected(name, pin)))
        if expected(name, pin) is not None:
            top_pins.append(net)

    # the tile, counted on from the level that reaches its stage_en
    tile_registers_found = {}
    for instance, net in sorted(tiles):
        levels, _ = pin_level(net, top_level, top_dependent, top_fanin, top_registers, top_memo)
        top_pins.append(net)
        if len(levels) != 1:
            table.append((instance, "stage_en", "port", levels, GATE_DEPTH - 2))
            continue
        base = next(iter(levels))
        tile_level, tile_dependent, tile_fanin, tile_regs, tile_drivers, tile_memo, tile_data = \
            enable_levels(tile, "stage_en", base)
        gates = []
        for master, name, pins, _ in tile.cells:
            if master.startswith("ICG"):
                inner, _ = pin_level(pins["ENA"][0], tile_level, tile_dependent, tile_fanin, tile_regs, tile_memo)
                table.append((instance, name, "ENA", inner, GATE_DEPTH))
                gates.append(pins["ENA"][0])
        found = tree_registers(gates, tile_level, tile_fanin, tile_regs, tile_memo, tile_data)
        tile_registers_found = {name: (lvl, tile_data[name][1], tile_drivers) for name, lvl in found.items()}

    print()
    print(f"{'level':10} {'pin':60} {'registers':>9} {'wanted':>6}")
    summary = collections.Counter()
    problems = []
    for level_name, name, pin, levels, wanted in table:
        shown = ",".join(str(n) for n in sorted(levels)) or "-"
        result = "ok"
        if wanted is None:
            result = "free" if not levels else "free, reached"
            if levels and not levels <= {SRAM_DEPTH} and levels != {FREE_AT_PORT.get(name)}:
                result = "VIOLATION"
                problems.append(f"{level_name} {name}.{pin}: a free unit reached at enable levels {shown}")
        elif levels != {wanted}:
            result = "VIOLATION"
            problems.append(f"{level_name} {name}.{pin}: enable levels {shown}, {wanted} wanted")
        summary[("top" if level_name == "top" else "tiles", pin, shown, wanted, result)] += 1
        if args.all or result not in ("ok", "free") or level_name == "u_tile_0" or pin == "ce_in":
            print(f"{level_name:10} {name + '.' + pin:60} {shown:>9} {str(wanted or '-'):>6}  {result}")
    print()
    print("summary: where, pin, enable levels, wanted, result, count")
    for key, count in sorted(summary.items(), key=str):
        print(f"  {key[0]:5} {key[1]:6} {key[2]:>5} {str(key[3] or '-'):>3}  {key[4]:14} {count}")

    # the enable registers themselves must run on the free clock
    top_found = tree_registers(top_pins, top_level, top_fanin, top_registers, top_memo, top_data)
    print()
    for label, found in (("top", {n: (lvl, top_data[n][1], top_drivers) for n, lvl in top_found.items()}),
                         ("tile", tile_registers_found)):
        by_level = collections.Counter(lvl for lvl, _, _ in found.values())
        print(f"{label} enable registers by level: " + ", ".join(f"L{k} {by_level[k]}" for k in sorted(by_level)))
        for name, (lvl, pins, drivers) in sorted(found.items()):
            root = clock_root(pins["CLK"][0], drivers)
            if root != "clk":
                problems.append(f"{label} L{lvl} register {name} is clocked by {root}")
            if lvl > GATE_DEPTH:
                problems.append(f"{label} enable register {name} is at L{lvl}, deeper than L{GATE_DEPTH}")

    print()
    for problem in problems[:40]:
        print("FAIL", problem)
    if len(problems) > 40:
        print(f"FAIL ... and {len(problems) - 40} more")
    print("enable tree:", "FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
