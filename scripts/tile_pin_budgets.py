#!/usr/bin/env python3
"""Every tile pin of the routed top against the tile's port budgets, from the sessions of scripts/tile_pin_budgets.tcl."""
import argparse
import collections
import re
import sys

FIELDS = {"session": 2, "unit": 1, "database": 1, "parasitics": 1, "constraints": 1, "liberty": 1, "period": 1,
          "setup_uncertainty": 1, "reference": 3, "clock_port": 3, "final_reference": 1, "port": 3, "tile": 3,
          "pin": 6}
NEEDED = {"sad_tile": ("session", "unit", "period", "setup_uncertainty", "reference", "clock_port", "port"),
          "mitosis_hdr": ("session", "unit", "period", "tile", "pin")}

# Pins that functional mode leaves untimed. A rule that names a tile holds
# only there, and only while the pin drives nothing.
EXEMPT = [
    (None, "clk", r"clk", "the clock, from which the budgets count"),
    (None, "scan_en", r"scan_en", "held at 0 in functional mode"),
    (None, "scan_in[*]", r"scan_in\[\d+\]", "scan data, captured only while scan_en is 1"),
    (None, "scan_out[*]", r"scan_out\[\d+\]", "scan data, read only while scan_en is 1"),
    ("u_tile_7", "ref_out_*", r"ref_out_.*", "end of the reference chain, drives nothing"),
]


class Failure(Exception):
    pass


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number")


def mid(early, late):
    return None if early is None or late is None else (early + late) / 2


class Session:
    """The records of one session, checked line by line."""

    def __init__(self, path, level):
        self.path = path
        self.values = {}
        self.ports = {}
        self.tiles = {}
        self.pins = {}
        self.libraries = []
        self.seen = set()
        try:
            handle = open(path)
        except OSError as error:
            raise Failure(f"{path}: {error.strerror}")
        with handle:
            for count, text in enumerate(handle, 1):
                fields = text.rstrip("\n").split("\t")
                kind, values = fields[0], fields[1:]
                where = f"{path}:{count}"
                if FIELDS.get(kind) != len(values):
                    raise Failure(f"{where}: cannot read {text.strip()!r}")
                self.add(kind, values, where)
                self.seen.add(kind)
        for kind in NEEDED[level]:
            if kind not in self.seen:
                raise Failure(f"{path}: no {kind} line")
        if self.values["session"] != (level, "SS"):
            raise Failure(f"{path}: session {' '.join(self.values['session'])}, {level} SS wanted")

    def add(self, kind, values, where):
        if kind == "liberty":
            self.libraries.append(values[0])
        elif kind == "port":
            name, direction, budget = values
            if direction not in ("input", "output"):
                raise Failure(f"{where}: port {name} is {direction}")
            self.ports[name] = (direction, number(budget, where))
        elif kind == "tile":
            self.tiles[values[0]] = (number(values[1], where), number(values[2], where))
        elif kind == "pin":
            tile, name, direction, arrival, required, loads = values
            if (tile, name) in self.pins:
                raise Failure(f"{where}: {tile}/{name} again")
            if not loads.isdigit():
                raise Failure(f"{where}: {loads!r} loads")
            self.pins[(tile, name)] = (direction, number(arrival, where), number(required, where), int(loads))
        elif kind in ("reference", "clock_port"):
            self.values[kind] = (values[0], number(values[1], where), number(values[2], where))
        elif kind in ("period", "setup_uncertainty"):
            value = number(values[0], where)
            if value is None:
                raise Failure(f"{where}: no {kind}")
            self.values[kind] = value
        elif kind == "session":
            self.values[kind] = tuple(values)
        else:
            self.values[kind] = values[0]


def exemption(tile, pin, loads):
    for rule in EXEMPT:
        only, _, pattern, _ = rule
        if re.fullmatch(pattern, pin) and (only is None or (only == tile and loads == 0)):
            return rule
    return None


def tile_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def judge(tile, top):
    """Rows of every tile pin: tile, pin, direction, status, R, time, outside, budget, margin, note."""
    if tile.values["unit"] != top.values["unit"]:
        raise Failure(f"the tile's session counts in {tile.values['unit']}, the top's in {top.values['unit']}")
    if abs(tile.values["period"] - top.values["period"]) > 1e-3:
        raise Failure(f"the tile's period is {tile.values['period']}, the top's {top.values['period']}")
    reference, clock_port = tile.values["reference"], tile.values["clock_port"]
    inside = mid(*reference[1:])
    port_time = mid(*clock_port[1:])
    if inside is None or port_time is None:
        raise Failure(f"{tile.path}: no clock arrival at {reference[0]} or at clk")
    latency = inside - port_time
    period, uncertainty = tile.values["period"], tile.values["setup_uncertainty"]

    strays = sorted({name for name, _ in top.pins} - set(top.tiles))
    if strays:
        raise Failure(f"{top.path}: pins of {', '.join(strays)}, which has no tile line")
    rows = []
    for name in sorted(top.tiles, key=tile_order):
        clock = mid(*top.tiles[name])
        start = None if clock is None else clock + latency
        for pin in sorted(set(tile.ports) | {pin for each, pin in top.pins if each == name}):
            found = top.pins.get((name, pin))
            direction, budget = tile.ports.get(pin, (found[0] if found else "-", None))
            row = {"tile": name, "pin": pin, "direction": direction, "status": "", "start": start, "time": None,
                   "outside": None, "budget": budget, "margin": None, "note": ""}
            rows.append(row)
            if pin not in tile.ports:
                row.update(status="unknown", note="no such port on the tile")
                continue
            if found is None:
                row.update(status="missing", note="not in the top's session")
                continue
            if found[0] != direction:
                row.update(status="missing", note=f"{found[0]} on the top, {direction} on the tile")
                continue
            _, arrival, required, loads = found
            rule = exemption(name, pin, loads)
            if rule:
                row.update(status="exempt", note=rule[3], rule=rule)
                continue
            time = arrival if direction == "input" else required
            row["time"] = time
            if start is None:
                row.update(status="untimed", note=f"no clock arrival at {name}/clk")
            elif budget is None:
                row.update(status="untimed", note="no budget in the tile's constraints")
            elif time is None:
                row.update(status="untimed", note="no arrival" if direction == "input" else "no required time")
            else:
                outside = time - start if direction == "input" else period + start - uncertainty - time
                row.update(outside=outside, margin=budget - outside, status="over" if outside > budget else "pass")
    return rows, latency


def cell(value, width=7):
    return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"


def summary(tile, top, rows, latency):
    unit = tile.values["unit"]
    reference, clock_port = tile.values["reference"], tile.values["clock_port"]
    lines = [f"Tile pin budgets at SS, functional mode ({unit})", "",
             f"tile: {tile.values.get('database')}, {tile.values.get('parasitics')}, {tile.values.get('constraints')}",
             f"top: {top.values.get('database')}, {top.values.get('parasitics')}, {top.values.get('constraints')}, "
             f"{', '.join(top.libraries)}", "",
             "outside_in(p)  = latest arrival at p - R",
             "outside_out(p) = period + R - setup uncertainty - setup required time at p",
             "R = the top's clock arrival at the tile's clk pin + the reference register's latency inside the tile,",
             "    each midway between its early and late arrival", "",
             f"period {tile.values['period']:.1f}, setup uncertainty {tile.values['setup_uncertainty']:.1f}, "
             f"reference register {reference[0]}",
             f"latency inside the tile {latency:.2f} (register {reference[1]:.2f} to {reference[2]:.2f}, "
             f"clk port {clock_port[1]:.2f} to {clock_port[2]:.2f})"]
    final = tile.values.get("final_reference")
    if final and final != reference[0]:
        lines.append(f"note: the tile's 8_final.sdc counts from {final}")
    lines.append("")

    header = (f"{'tile':<10} {'R':>7}  {'worst input':<18} {'outside':>7} {'budget':>7} {'margin':>7}  "
              f"{'worst output':<18} {'outside':>7} {'budget':>7} {'margin':>7}  {'over':>4}")
    lines += [header, "-" * len(header)]
    for name in sorted(top.tiles, key=tile_order):
        mine = [row for row in rows if row["tile"] == name]
        text = f"{name:<10} {cell(mine[0]['start'] if mine else None)}"
        for direction in ("input", "output"):
            judged = [row for row in mine if row["direction"] == direction and row["outside"] is not None]
            if judged:
                worst = max(judged, key=lambda row: row["outside"])
                text += f"  {worst['pin']:<18} {cell(worst['outside'])} {cell(worst['budget'])} {cell(worst['margin'])}"
            else:
                text += f"  {'-':<18} {cell(None)} {cell(None)} {cell(None)}"
        text += f"  {sum(row['status'] == 'over' for row in mine):4d}"
        lines.append(text)

    lines += ["", "Not timed in functional mode, by design:"]
    groups = collections.OrderedDict()
    for row in rows:
        if row["status"] == "exempt":
            groups.setdefault(row["rule"], []).append(row)
    for (only, label, _, reason), members in groups.items():
        count = len({row["tile"] for row in members})
        tiles = only or f"{count} tile{'s' if count > 1 else ''}"
        lines.append(f"  {label} on {tiles}, {len(members)} pin{'s' if len(members) > 1 else ''}: {reason}")
    if not groups:
        lines.append("  none")

    problems = [row for row in rows if row["status"] in ("untimed", "missing", "unknown")]
    lines += ["", "Untimed or missing:"]
    lines += [f"  {row['tile']}/{row['pin']} {row['direction']}: {row['status']}, {row['note']}" for row in problems]
    if not problems:
        lines.append("  none")

    over = [row for row in rows if row["status"] == "over"]
    judged = [row for row in rows if row["outside"] is not None]
    if not judged:
        problems.append(None)
    failed = bool(over or problems)
    text = f"tile pin budgets: {'FAIL' if failed else 'PASS'}, {len(judged)} pins judged, {len(over)} over budget"
    if over:
        tiles = sorted({row["tile"] for row in over}, key=tile_order)
        worst = min(over, key=lambda row: row["margin"])
        text += f" in {', '.join(tiles)}, worst {worst['tile']}/{worst['pin']} at {worst['outside']:.1f} {unit}"
    text += f", {len([row for row in problems if row])} untimed or missing"
    lines += ["", text]
    return lines, failed


def table(path, rows, sources):
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/tile_pin_budgets.py from {' and '.join(sources)}\n")
        handle.write("\t".join(("tile", "pin", "direction", "status", "R", "time", "outside", "budget", "margin",
                                "note")) + "\n")
        for row in rows:
            values = [row["tile"], row["pin"], row["direction"], row["status"]]
            values += ["-" if row[key] is None else f"{row[key]:.3f}"
                       for key in ("start", "time", "outside", "budget", "margin")]
            handle.write("\t".join(values + [row["note"]]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tile", help="the tile session's records")
    parser.add_argument("top", help="the top session's records")
    parser.add_argument("--table", help="every pin, tab-separated")
    arguments = parser.parse_args()
    try:
        tile = Session(arguments.tile, "sad_tile")
        top = Session(arguments.top, "mitosis_hdr")
        rows, latency = judge(tile, top)
        lines, failed = summary(tile, top, rows, latency)
    except Failure as error:
        print(f"tile pin budgets: FAIL, {error}", file=sys.stderr)
        return 2
    if arguments.table:
        table(arguments.table, rows, (arguments.tile, arguments.top))
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
