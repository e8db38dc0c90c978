#!/usr/bin/env python3
"""Every tile pin of the routed top against the tile's port budgets, setup at SS and hold at FF, from the sessions of
scripts/tile_pin_budgets.tcl."""
import argparse
import collections
import re
import sys

CORNERS = ("SS", "FF")
CHECK = {"SS": "setup", "FF": "hold"}
FIELDS = {"session": 3, "unit": 1, "database": 1, "parasitics": 1, "constraints": 1, "liberty": 1, "period": 1,
          "setup_uncertainty": 1, "hold_uncertainty": 1, "reference": 3, "clock_port": 3, "final_reference": 1,
          "views_reference": 3, "port": 3, "tile": 3, "pin": 7}
NEEDED = {"sad_tile": ("session", "unit", "period", "reference", "clock_port", "views_reference", "port"),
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

    def __init__(self, path, level, corner):
        self.path = path
        self.corner = corner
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
        if "session" in self.seen and self.values["session"][:2] != (level, corner):
            raise Failure(f"{path}: session {' '.join(self.values['session'][:2])}, {level} {corner} wanted")
        needed = NEEDED[level] + ((f"{CHECK[corner]}_uncertainty",) if level == "sad_tile" else ())
        for kind in needed:
            if kind not in self.seen:
                raise Failure(f"{path}: no {kind} line")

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
            tile, name, direction, arrival, required, loads, driver = values
            if (tile, name) in self.pins:
                raise Failure(f"{where}: {tile}/{name} again")
            if not loads.isdigit():
                raise Failure(f"{where}: {loads!r} loads")
            self.pins[(tile, name)] = (direction, number(arrival, where), number(required, where), int(loads), driver)
        elif kind in ("reference", "clock_port"):
            self.values[kind] = (values[0], number(values[1], where), number(values[2], where))
        elif kind == "views_reference":
            latency = number(values[2], where)
            if latency is None:
                raise Failure(f"{where}: no latency in {values[0]}")
            self.values[kind] = (values[0], values[1], latency)
        elif kind in ("period", "setup_uncertainty", "hold_uncertainty"):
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


def latency(tile):
    """The reference latency of the views stage, once the tile's own session names the same register."""
    views, register, value = tile.values["views_reference"]
    reference, clock_port = tile.values["reference"], tile.values["clock_port"]
    if register != reference[0]:
        raise Failure(f"{views} counts from {register}, the tile's constraints from {reference[0]}")
    inside, port_time = mid(*reference[1:]), mid(*clock_port[1:])
    if inside is None or port_time is None:
        raise Failure(f"{tile.path}: no clock arrival at {reference[0]} or at clk")
    return value, inside - port_time


def judge(tile, top):
    """Rows of every tile pin at one corner: tile, pin, direction, status, R, time, figure, limit, margin, note.

    Setup at SS: the figure is the time outside the tile, which may be at most the tile's maximum delay.
    Hold at FF: the figure is what the tile's minimum delay covers, which must be at least that delay.
    """
    corner = tile.corner
    if tile.values["unit"] != top.values["unit"]:
        raise Failure(f"the tile's session counts in {tile.values['unit']}, the top's in {top.values['unit']}")
    if abs(tile.values["period"] - top.values["period"]) > 1e-3:
        raise Failure(f"the tile's period at {corner} is {tile.values['period']}, the top's {top.values['period']}")
    inside, _ = latency(tile)
    period = tile.values["period"]
    uncertainty = tile.values[f"{CHECK[corner]}_uncertainty"]

    strays = sorted({name for name, _ in top.pins} - set(top.tiles))
    if strays:
        raise Failure(f"{top.path}: pins of {', '.join(strays)}, which has no tile line")
    rows = []
    for name in sorted(top.tiles, key=tile_order):
        clock = mid(*top.tiles[name])
        start = None if clock is None else clock + inside
        for pin in sorted(set(tile.ports) | {pin for each, pin in top.pins if each == name}):
            found = top.pins.get((name, pin))
            direction, limit = tile.ports.get(pin, (found[0] if found else "-", None))
            row = {"tile": name, "pin": pin, "direction": direction, "status": "", "start": start, "time": None,
                   "figure": None, "limit": limit, "margin": None, "note": "", "driver": found[4] if found else "-"}
            rows.append(row)
            if pin not in tile.ports:
                row.update(status="unknown", note="no such port on the tile")
                continue
            if found is None:
                row.update(status="missing", note=f"not in the top's {corner} session")
                continue
            if found[0] != direction:
                row.update(status="missing", note=f"{found[0]} on the top, {direction} on the tile")
                continue
            _, arrival, required, loads, _ = found
            rule = exemption(name, pin, loads)
            if rule:
                row.update(status="exempt", note=rule[3], rule=rule)
                continue
            time = arrival if direction == "input" else required
            row["time"] = time
            if start is None:
                row.update(status="untimed", note=f"no clock arrival at {name}/clk")
            elif limit is None:
                row.update(status="untimed", note="no budget in the tile's constraints")
            elif time is None:
                row.update(status="untimed", note="no arrival" if direction == "input" else "no required time")
            elif corner == "SS":
                figure = time - start if direction == "input" else period + start - uncertainty - time
                row.update(figure=figure, margin=limit - figure, status="over" if figure > limit else "pass")
            else:
                # An input passes when its earliest arrival is at least
                # R + D, because set_input_delay -min D launches it D after
                # the reference clock in the tile's own hold checks. An output
                # passes when its hold required time is at most R - D + hold
                # uncertainty, because set_output_delay -min D is a hold time
                # of -D there, to which the tile holds the output still.
                figure = time - start if direction == "input" else start + uncertainty - time
                row.update(figure=figure, margin=figure - limit, status="early" if figure < limit else "pass")
    return rows


def cell(value, width=7):
    return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"


def worst_table(sessions, rows, corner):
    name = {"SS": "outside", "FF": "hold"}[corner]
    limit = {"SS": "budget", "FF": "minimum"}[corner]
    header = (f"{'tile':<10} {'R':>7}  {'worst input':<18} {name:>7} {limit:>7} {'margin':>7}  "
              f"{'worst output':<18} {name:>7} {limit:>7} {'margin':>7}  {'fail':>4}")
    lines = [header, "-" * len(header)]
    for tile in sorted(sessions["top", corner].tiles, key=tile_order):
        mine = [row for row in rows if row["tile"] == tile]
        text = f"{tile:<10} {cell(mine[0]['start'] if mine else None)}"
        for direction in ("input", "output"):
            judged = [row for row in mine if row["direction"] == direction and row["figure"] is not None]
            if judged:
                worst = min(judged, key=lambda row: row["margin"])
                text += f"  {worst['pin']:<18} {cell(worst['figure'])} {cell(worst['limit'])} {cell(worst['margin'])}"
            else:
                text += f"  {'-':<18} {cell(None)} {cell(None)} {cell(None)}"
        text += f"  {sum(row['status'] in ('over', 'early') for row in mine):4d}"
        lines.append(text)
    return lines


def chain_hops(top, rows):
    """Neighbours on the reference chain at FF: clock arrivals, how many chain inputs the previous tile drives
    with no cell between, and the worst hold margin on the hop's pins."""
    tiles = sorted(top.tiles, key=tile_order)
    header = (f"{'hop':<22} {'clk from':>8} {'clk to':>8} {'to-from':>8} {'direct':>9}  {'worst pin':<28} {'margin':>7}")
    lines = [header, "-" * len(header)]
    for launch, capture in zip(tiles, tiles[1:]):
        early, late = mid(*top.tiles[launch]), mid(*top.tiles[capture])
        inputs = [row for row in rows if row["tile"] == capture and row["pin"].startswith("ref_in_")]
        outputs = [row for row in rows if row["tile"] == launch and row["pin"].startswith("ref_out_")]
        direct = sum(row["driver"] == f"{launch}/ref_out_{row['pin'][len('ref_in_'):]}" for row in inputs)
        judged = [row for row in inputs + outputs if row["figure"] is not None]
        text = (f"{launch + ' -> ' + capture:<22} {cell(early, 8)} {cell(late, 8)} "
                f"{cell(None if early is None or late is None else late - early, 8)} {f'{direct}/{len(inputs)}':>9}")
        if judged:
            worst = min(judged, key=lambda row: row["margin"])
            text += f"  {worst['tile'] + '/' + worst['pin']:<28} {cell(worst['margin'])}"
        else:
            text += f"  {'-':<28} {cell(None)}"
        lines.append(text)
    return lines


def summary(sessions, judged):
    unit = sessions["tile", "SS"].values["unit"]
    lines = [f"Tile pin budgets in functional mode, setup at SS and hold at FF ({unit})", ""]
    for corner in CORNERS:
        for level in ("tile", "top"):
            session = sessions[level, corner]
            sources = [session.values.get(key) for key in ("database", "parasitics", "constraints")]
            lines.append(f"{corner} {level:<5} {', '.join(sources + session.libraries)}")
    lines += ["",
              "R = the top's clock arrival at the tile's clk pin, midway between early and late,",
              "    + the reference register's latency inside the tile, as the tile's views stage gives it",
              "setup at SS, at most the tile's maximum delay at p:",
              "  outside_in(p)  = latest arrival at p - R",
              "  outside_out(p) = period + R - setup uncertainty - setup required time at p",
              "hold at FF, at least the tile's minimum delay at p:",
              "  hold_in(p)     = earliest arrival at p - R",
              "  hold_out(p)    = R + hold uncertainty - hold required time at p", ""]

    for corner in CORNERS:
        tile = sessions["tile", corner]
        inside, measured = latency(tile)
        reference = tile.values["reference"]
        uncertainty = f"{CHECK[corner]}_uncertainty"
        lines.append(f"{corner}: period {tile.values['period']:.1f}, {CHECK[corner]} uncertainty "
                     f"{tile.values[uncertainty]:.1f}, reference register {reference[0]}, latency inside the tile "
                     f"{inside:.2f} ({measured:.2f} in the tile's session, register {reference[1]:.2f} to "
                     f"{reference[2]:.2f})")
        final = tile.values.get("final_reference")
        if final and final != reference[0]:
            lines.append(f"note: the tile's stage SDC counts from {final}")
    lines.append("")

    for corner in CORNERS:
        lines += [f"{CHECK[corner].capitalize()} at {corner}", ""] + worst_table(sessions, judged[corner], corner) + [""]

    lines += ["Reference chain hops at FF", ""] + chain_hops(sessions["top", "FF"], judged["FF"])

    lines += ["", "Not timed in functional mode, by design:"]
    groups = collections.OrderedDict()
    for row in judged["SS"]:
        if row["status"] == "exempt":
            groups.setdefault(row["rule"], []).append(row)
    for (only, label, _, reason), members in groups.items():
        count = len({row["tile"] for row in members})
        tiles = only or f"{count} tile{'s' if count > 1 else ''}"
        lines.append(f"  {label} on {tiles}, {len(members)} pin{'s' if len(members) > 1 else ''}: {reason}")
    if not groups:
        lines.append("  none")

    problems = [(corner, row) for corner in CORNERS for row in judged[corner]
                if row["status"] in ("untimed", "missing", "unknown")]
    lines += ["", "Untimed or missing:"]
    lines += [f"  {row['tile']}/{row['pin']} {row['direction']} at {corner}: {row['status']}, {row['note']}"
              for corner, row in problems]
    if not problems:
        lines.append("  none")

    lines.append("")
    failed = bool(problems)
    counts = []
    for corner in CORNERS:
        word = {"SS": "over budget", "FF": "early"}[corner]
        failing = [row for row in judged[corner] if row["status"] in ("over", "early")]
        measured = [row for row in judged[corner] if row["figure"] is not None]
        failed = failed or bool(failing) or not measured
        text = f"{CHECK[corner]} at {corner}: {len(measured)} pins judged, {len(failing)} {word}"
        if failing:
            tiles = sorted({row["tile"] for row in failing}, key=tile_order)
            worst = min(failing, key=lambda row: row["margin"])
            text += (f" in {', '.join(tiles)}, worst {worst['tile']}/{worst['pin']} at {worst['figure']:.1f} "
                     f"against {worst['limit']:.1f} {unit}")
        lines.append(text)
        counts.append(f"{len(failing)} {word} at {corner}")
    lines.append(f"tile pin budgets: {'FAIL' if failed else 'PASS'}, {', '.join(counts)}, "
                 f"{len(problems)} untimed or missing")
    return lines, failed


def table(path, judged, sources):
    """Every pin, its SS columns and then its FF columns."""
    columns = ("start", "time", "figure", "limit", "margin")
    by_pin = {corner: {(row["tile"], row["pin"]): row for row in judged[corner]} for corner in CORNERS}
    keys = list(by_pin["SS"]) + [key for key in by_pin["FF"] if key not in by_pin["SS"]]
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/tile_pin_budgets.py from {', '.join(sources)}\n")
        handle.write("\t".join(("tile", "pin", "direction", "status", "R", "time", "outside", "budget", "margin",
                                "status_ff", "R_ff", "time_ff", "hold_ff", "minimum_ff", "margin_ff", "note")) + "\n")
        for key in keys:
            rows = [by_pin[corner].get(key) for corner in CORNERS]
            values = [*key, next(row["direction"] for row in rows if row)]
            notes = []
            for corner, row in zip(CORNERS, rows):
                if row is None:
                    values += ["missing"] + ["-"] * len(columns)
                    notes.append(f"{corner}: not in the sessions")
                    continue
                values.append(row["status"])
                values += ["-" if row[column] is None else f"{row[column]:.3f}" for column in columns]
                note = row["note"] if row["status"] == "exempt" else f"{corner}: {row['note']}"
                if row["note"] and note not in notes:
                    notes.append(note)
            handle.write("\t".join(values + ["; ".join(notes)]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", nargs=2, required=True, metavar=("TILE", "TOP"), help="the sessions at SS")
    parser.add_argument("--ff", nargs=2, required=True, metavar=("TILE", "TOP"), help="the sessions at FF")
    parser.add_argument("--table", help="every pin, tab-separated")
    arguments = parser.parse_args()
    paths = {"SS": arguments.ss, "FF": arguments.ff}
    try:
        sessions = {}
        for corner in CORNERS:
            sessions["tile", corner] = Session(paths[corner][0], "sad_tile", corner)
            sessions["top", corner] = Session(paths[corner][1], "mitosis_hdr", corner)
        if set(sessions["top", "SS"].tiles) != set(sessions["top", "FF"].tiles):
            raise Failure("the top's sessions at SS and FF name other tiles")
        judged = {corner: judge(sessions["tile", corner], sessions["top", corner]) for corner in CORNERS}
        lines, failed = summary(sessions, judged)
    except Failure as error:
        print(f"tile pin budgets: FAIL, {error}", file=sys.stderr)
        return 2
    if arguments.table:
        table(arguments.table, judged, [path for corner in CORNERS for path in paths[corner]])
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
