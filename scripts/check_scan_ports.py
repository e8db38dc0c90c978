#!/usr/bin/env python3
"""Proof that the scan ports carry only chain data, and that scan_en drives every scan enable and nothing else
but the logic of clock enables.

With scan_en held at 0 no scan flop selects its SI pin, so a path from a scan_in port is
never sensitized in functional mode, and a scan_out port, driven only by a chain's last
element, carries nothing that the function needs. This is the proof behind the top's
functional-mode exceptions on scan_in and scan_out. Buffers and inverters are followed,
nothing else.
"""
import argparse
import collections
import re
import sys

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
REPEATER = re.compile(r"^(BUF|HB)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL|ICG)")
DRIVER_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
SPARE_FLOP_PINS = ("CLK", "D", "SE", "SI")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def read_netlist(path, top):
    text = open(path).read()
    body = re.search(r"module\s+" + top + r"\b(.*?)endmodule", text, re.S).group(1)
    outputs = {name.strip() for names in re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?([^;]+);", body, re.M)
               for name in names.split(",")}
    loads = collections.defaultdict(list)
    cells = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                # a concatenation lists the most significant bit first
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net
        cells.append((cell, name, connections))
        for pin, net in connections.items():
            loads[net.strip()].append((cell, name, pin))
    return cells, loads, outputs


def fanout(loads, through, start):
    """Every pin that start reaches through buffers and inverters."""
    seen = set()
    reached = []
    work = [start]
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, name, pin in loads.get(net, []):
            if pin in DRIVER_PINS:
                continue
            if PASS_THROUGH.match(cell) and pin == "A":
                work.append(through[name])
            else:
                reached.append((cell, name, pin))
    return reached


def clock_enable_logic(cells_by_name, loads, blocks, outputs, cell, name, depth=0):
    """Clock gates' ENA pins that a cell's outputs reach through combinational cells alone, or 0 where they also
    reach anything else: a register, a block, a port or another clock gate pin."""
    if depth > 24 or SEQUENTIAL.match(cell) or cell in blocks:
        return 0
    reached = 0
    for pin, net in cells_by_name[name].items():
        if pin not in DRIVER_PINS:
            continue
        net = net.strip()
        if re.sub(r"\[\d+\]$", "", net) in outputs:
            return 0
        for load_cell, load, load_pin in loads.get(net, []):
            if load_pin in DRIVER_PINS:
                continue
            if load_cell.startswith("ICG") and load_pin == "ENA":
                reached += 1
                continue
            below = clock_enable_logic(cells_by_name, loads, blocks, outputs, load_cell, load, depth + 1)
            if not below:
                return 0
            reached += below
    return reached


def scan_enable_loads(cells_by_name, loads, through, blocks, outputs, start):
    """Pins that start reaches through buffers and inverters, other than scan enables: the inputs of clock-enable
    logic, each with the clock gate enables behind it, and anything else. An inverter that is clock-enable logic
    itself is not passed."""
    gating, others = [], []
    work, seen = [start], set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, name, pin in loads.get(net, []):
            if pin in DRIVER_PINS:
                continue
            if REPEATER.match(cell) and pin == "A":
                work.append(through[name])
            elif (cell.startswith(("SDF", "ICG")) and pin == "SE") or (cell in blocks and pin == "scan_en"):
                continue
            elif reached := clock_enable_logic(cells_by_name, loads, blocks, outputs, cell, name):
                gating.append((cell, name, pin, reached))
            elif cell.startswith("INV") and pin == "A":
                work.append(through[name])
            else:
                others.append((cell, name, pin))
    return gating, others


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="a hardened block whose scan_in pins are scan data")
    args = parser.parse_args()

    cells, loads, output_ports = read_netlist(args.netlist, args.top)
    through = {name: connections["Y"].strip() for cell, name, connections in cells
               if PASS_THROUGH.match(cell) and "Y" in connections}
    cells_by_name = {name: connections for cell, name, connections in cells}

    faults = 0
    ports = sorted({net for net in loads if re.fullmatch(r"scan_in\[\d+\]", net)})
    pins = 0
    for port in ports:
        for cell, name, pin in fanout(loads, through, port):
            pins += 1
            scan_data = (cell.startswith("SDF") and pin == "SI") or (cell in args.block and re.fullmatch(r"scan_in(\[\d+\])?", pin))
            if not scan_data:
                faults += 1
                print(f"FAULT: {port} reaches {name}/{pin} ({cell}), which is not a scan-data pin")

    # every scan output from a chain's last element
    drivers = {}
    for cell, name, connections in cells:
        for pin, net in connections.items():
            if pin in DRIVER_PINS or (cell in args.block and pin.startswith("scan_out")):
                drivers[net.strip()] = (cell, name, pin)
    outputs = sorted(set(re.findall(r"\bscan_out\[\d+\]", " ".join(loads))))
    for port in outputs:
        net = port
        while net in drivers and PASS_THROUGH.match(drivers[net][0]):
            net = cells_by_name[drivers[net][1]]["A"].strip()
        cell, name, pin = drivers.get(net, ("none", "nothing", "-"))
        chain_end = (cell.startswith(("SDF", "DLL")) and pin in ("QN", "Q")) or (cell in args.block and pin.startswith("scan_out"))
        if not chain_end:
            faults += 1
            print(f"FAULT: {port} is driven by {name}/{pin} ({cell}), which is not a chain's last element")

    # Spare flops, found by their tie group: CLK, D, SE and SI on the net of
    # one tie-low cell. Every other scan flop's enable comes from scan_en.
    enables = {(name, pin) for cell, name, pin in fanout(loads, through, "scan_en")}
    tied_low = {connections["L"].strip() for cell, name, connections in cells
                if cell.startswith("TIELO") and "L" in connections}
    flops = [(cell, name) for cell, name, connections in cells if cell.startswith("SDF")]
    spares = 0
    for cell, name in flops:
        tied = {cells_by_name[name].get(pin, "").strip() for pin in SPARE_FLOP_PINS}
        if len(tied) == 1 and tied <= tied_low:
            spares += 1
        elif (name, "SE") not in enables:
            faults += 1
            print(f"FAULT: the scan enable of {name} ({cell}) does not come from scan_en")

    # Beside the scan enables, scan_en may feed the logic of clock enables:
    # a cell whose outputs reach only clock gates' ENA pins, through
    # combinational cells. An inverter whose loads are such logic is part of it.
    gating, others = scan_enable_loads(cells_by_name, loads, through, set(args.block), output_ports, "scan_en")
    for cell, name, pin in others:
        faults += 1
        print(f"FAULT: scan_en reaches {name}/{pin} ({cell}), which is neither a scan enable nor clock-enable logic")
    gated = sum(reached for *_, reached in gating)

    print(f"{args.top}: {len(ports)} scan inputs reach {pins} pins; {len(outputs)} scan outputs; "
          f"{len(flops)} scan flops, {spares} of them spares; scan_en feeds {len(gating)} inputs of clock-enable logic "
          f"before {gated} clock gate enables; {faults} faults")
    passed = faults == 0 and ports and outputs and flops
    print("scan ports: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
