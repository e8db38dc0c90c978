#!/usr/bin/env python3
"""Hold a placed DEF to its level's floorplan and scan settings (flow/LEVEL.tcl)."""
import argparse
import glob
import os
import re
import subprocess
import sys
import tomllib

SETTINGS = ["core_utilization", "die_aspect", "pin_plan", "pin_hor_layers", "pin_ver_layers", "chain_in",
            "chain_out", "chain_layer", "m6_keepout", "m6_keepout_um", "signal_layers", "scan_chain_count",
            "scan_chain_max", "macro_columns", "macro_groups", "die_area", "tile_channel_max", "pin_positions"]

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# DEF orientations of a pin as (x, y) -> (a x + b y, c x + d y)
PIN_TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def read_settings(level, flow_dir, build):
    """Sources the level's settings file in tclsh and returns the named variables as strings, and the feed
    points of each supply as feed_points_NET where the settings give them."""
    script = """
    set ::env(BUILD_DIR) %s
    if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
    source [file join %s %s.tcl]
    foreach name {%s} {
        if {[info exists $name]} { puts "$name\t[regsub -all {\\s+} [set $name] { }]" }
    }
    if {[llength [info procs feed_points]]} {
        foreach net {VDD VSS} { puts "feed_points_$net\t[feed_points $net]" }
    }
    """ % (os.path.join(build, level), flow_dir, level, " ".join(SETTINGS))
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in text.splitlines() if "\t" in line)


def tcl_list(text):
    """Splits a Tcl list (braces only) into its elements."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_pin_table(path, dbu):
    """Rows of a pin table as {port: (layer, x0, y0, x1, y1)} in database units, read by sourcing it in tclsh
    as the floorplan does; ValueError if it does not source or a value is not a number."""
    if not os.path.isfile(path):
        raise ValueError("no such file")
    script = ("proc pin_box {args} { puts [join $args \\t] }\n"
              "if {[catch {source {%s}} message]} { puts stderr $message; exit 1 }\n" % path)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise ValueError("does not source: " + " ".join(result.stderr.split())[:200])
    rows = {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows.setdefault(fields[0], []).append((fields[1], *(round(float(v) * dbu) for v in fields[2:])))
        except ValueError:
            raise ValueError(f"cannot read the row '{' '.join(fields)}'") from None
    twice = [port for port, found in rows.items() if len(found) > 1]
    if twice:
        raise ValueError(f"{len(twice)} ports have several rows, such as {twice[0]}")
    return {port: found[0] for port, found in rows.items()}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def lef_pins(paths, masters):
    """Signal pins of the named masters: {master: [(pin, layer, x, y)]}, the centre of each pin's first shape."""
    pins = {}
    for path in paths:
        macro, pin, layer, use = None, None, None, None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1) if found.group(1) in masters else None
                continue
            if not macro:
                continue
            found = re.match(r"\s*PIN\s+(\S+)", line)
            if found:
                pin, layer, use = found.group(1), None, "SIGNAL"
                continue
            found = re.match(r"\s*USE\s+(\S+)", line)
            if found and pin:
                use = found.group(1)
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found and pin:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found and pin and layer and use == "SIGNAL":
                x0, y0, x1, y1 = (float(v) for v in found.groups())
                pins.setdefault(macro, []).append((pin, layer, (x0 + x1) / 2, (y0 + y1) / 2))
                pin = None
            if re.match(r"\s*END\s+%s\b" % re.escape(macro), line):
                macro = None
    return pins


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.rows = []
        for row in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step = (int(row.group(i)) for i in (2, 3, 4, 5, 6))
            self.rows.append((x / self.dbu, y / self.dbu, count * step / self.dbu))
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                self.section(text, "COMPONENTS"), re.M):
            self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
        self.pins = {}
        self.signal_pins = {}
        for statement in self.section(text, "PINS").split(";"):
            found = re.search(r"- (\S+) \+ NET", statement)
            if not found:
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if layer and place:
                self.pins[found.group(1)] = (layer.group(1), int(place.group(1)) / self.dbu,
                                             int(place.group(2)) / self.dbu)
            if not re.search(r"\+ SPECIAL\b|\+ USE (?:POWER|GROUND)\b", statement):
                self.signal_pins[found.group(1).replace("\\", "")] = self.pin_shapes(statement)
        self.blockages = [(layer, *(int(v) / self.dbu for v in box)) for layer, *box in re.findall(
            r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.section(text, "BLOCKAGES"))]
        self.special = self.wires(self.section(text, "SPECIALNETS"))
        self.signal = self.wires(self.section(text, "NETS"))
        self.via_layers = {}
        for name, body in re.findall(r"- (\S+)(.*?);", self.section(text, "VIAS"), re.S):
            self.via_layers[name] = set(re.findall(r"\b(M\d+)\b", body))
        self.tracks = {}
        for axis, start, count, step, layer in re.findall(
                r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            self.tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
        self.supply = {}
        for body in re.split(r"^\s*- ", self.section(text, "SPECIALNETS"), flags=re.M)[1:]:
            self.supply[body.split()[0]] = self.wires(body)
        self.nets = {}
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", self.section(text, "NETS"), re.M | re.S):
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])

    @staticmethod
    def pin_shapes(statement):
        """Shapes of a pin as (layer, x0, y0, x1, y1) in database units on the die; none if it is not placed."""
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place or place.group(3) not in PIN_TURNS:
            return []
        x, y = int(place.group(1)), int(place.group(2))
        a, b, c, d = PIN_TURNS[place.group(3)]
        shapes = []
        for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            x0, y0, x1, y1 = (int(v) for v in corners)
            xs = [x + a * px + b * py for px, py in ((x0, y0), (x1, y1))]
            ys = [y + c * px + d * py for px, py in ((x0, y0), (x1, y1))]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        return shapes

    @staticmethod
    def section(text, name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    def wires(self, section):
        """Wire and via shapes as (layer, x0, y0, x1, y1, half width, via name) in um."""
        shapes = []
        for found in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)?([^\n]*)", section):
            layer, width, rest = found.group(1), int(found.group(2) or 0), found.group(3)
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
            via = re.search(r"\)\s+(\S+)\s*$", rest.strip())
            coords, last = [], None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                coords.append((x, y))
                last = (x, y)
            for a, b in zip(coords, coords[1:]):
                shapes.append((layer, a[0] / self.dbu, a[1] / self.dbu, b[0] / self.dbu, b[1] / self.dbu,
                               width / 2 / self.dbu, None))
            if via and coords:
                x, y = coords[-1]
                shapes.append((layer, x / self.dbu, y / self.dbu, x / self.dbu, y / self.dbu, 0.0, via.group(1)))
        return shapes


def layer_index(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def match(patterns, name):
    bare = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(p.replace("*", ".*"), n) for p in patterns for n in (name, bare))


class Checker:
    def __init__(self, design, settings, sizes, synth_area, pins=None, directions=None, sources=None):
        self.d, self.s, self.sizes, self.synth_area = design, settings, sizes, synth_area
        self.macro_pins, self.directions, self.sources = pins or {}, directions or {}, sources
        self.failures = []
        self.passed = []
        self.block_masters, self.block_chains = set(), {}

    def check(self, name, ok, detail):
        (self.passed if ok else self.failures).append(f"{name}: {detail}")

    def run(self):
        self.utilization()
        self.pins()
        self.pin_table()
        self.keepout()
        self.layers()
        self.macros()
        self.legality()
        self.feed()
        self.scan()
        return self.failures

    def core_area(self):
        return sum(width * 0.27 for _, _, width in self.d.rows)

    def utilization(self):
        if "die_aspect" in self.s:
            rx, ry = (float(v) for v in tcl_list(self.s["die_aspect"]))
            x0, y0, x1, y1 = self.d.die
            ratio = (x1 - x0) / (y1 - y0)
            self.check("aspect", abs(ratio - rx / ry) < 0.005, f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, "
                       f"ratio {ratio:.4f} for {rx:g}:{ry:g}")
        target = float(self.s.get("core_utilization", 0) or 0)
        core = self.core_area()
        placed = sum(self.area(master) for master, *_ in self.d.components.values()
                     if not self.is_macro(master))
        used = placed / (core - self.row_area_under_macros())
        if target:
            self.check("utilization", target <= used <= target + 0.2,
                       f"placed {100 * used:.1f}% of the free core, started at {100 * target:.0f}%")
            if self.synth_area:
                start = self.synth_area / core
                self.check("starting utilization", abs(start - target) < 0.015,
                           f"synthesized area {self.synth_area:.1f} um2 is {100 * start:.1f}% of the core")
        else:
            self.check("utilization", used <= 0.85, f"placed {100 * used:.1f}% of the free core")

    def row_area_under_macros(self):
        """Row area that macros cover: none where the rows were cut round them."""
        covered = 0.0
        for master, x, y, orient in self.d.components.values():
            if not self.is_macro(master):
                continue
            x0, y0, x1, y1 = self.outline((master, x, y, orient))
            for row_x, row_y, width in self.d.rows:
                if y0 <= row_y < y1:
                    covered += max(0.0, min(x1, row_x + width) - max(x0, row_x)) * 0.27
        return covered

    def area(self, master):
        width, height = self.sizes.get(master, (0.0, 0.0))
        return width * height

    def is_macro(self, master):
        return self.sizes.get(master, (0, 0))[1] > 1.0

    def edge(self, x, y):
        x0, y0, x1, y1 = self.d.die
        distances = {"left": x - x0, "right": x1 - x, "bottom": y - y0, "top": y1 - y}
        return min(distances, key=distances.get)

    def pins(self):
        hor = tcl_list(self.s.get("pin_hor_layers", ""))
        ver = tcl_list(self.s.get("pin_ver_layers", ""))
        for row in tcl_list(self.s.get("pin_plan", "")):
            patterns, edge, begin, end = tcl_list(row)
            patterns = tcl_list(patterns)
            names = [n for n in self.d.pins if match(patterns, n)]
            bad = []
            for name in names:
                layer, x, y = self.d.pins[name]
                along = y if edge in ("left", "right") else x
                wanted = hor if edge in ("left", "right") else ver
                if self.edge(x, y) != edge or layer not in wanted or \
                        (begin != "*" and not float(begin) - 0.5 <= along <= float(end) + 0.5):
                    bad.append(f"{name} on {layer} at ({x:.2f}, {y:.2f})")
            self.check(f"pins {' '.join(patterns)}", names and not bad,
                       f"{len(names)} on the {edge} edge" if names and not bad else
                       ("no such pins" if not names else f"{len(bad)} misplaced, such as {bad[0]}"))
        if "chain_in" in self.s:
            layer_wanted = self.s["chain_layer"]
            bad, count = [], 0
            for entry, exit_ in zip(tcl_list(self.s["chain_in"]), tcl_list(self.s["chain_out"])):
                ins = sorted(n for n in self.d.pins if re.fullmatch(re.escape(entry) + r"(\[\d+\])?", n))
                for name in ins:
                    other = exit_ + name[len(entry):]
                    count += 1
                    if other not in self.d.pins:
                        bad.append(f"{other} missing")
                        continue
                    (l_in, x_in, y_in), (l_out, x_out, y_out) = self.d.pins[name], self.d.pins[other]
                    if (l_in, l_out) != (layer_wanted, layer_wanted) or abs(x_in - x_out) > 1e-6 or \
                            self.edge(x_in, y_in) != "top" or self.edge(x_out, y_out) != "bottom":
                        bad.append(f"{name} ({l_in}, x {x_in:.3f}) against {other} ({l_out}, x {x_out:.3f})")
            self.check("reference chain pins", count and not bad,
                       f"{count} pairs north to south on {layer_wanted}" if not bad else
                       f"{len(bad)} of {count} pairs wrong, such as {bad[0]}")

    def pin_table(self):
        """Every signal pin has exactly the layer and box of its row in the level's pin table, and every row a
        pin."""
        if "pin_positions" not in self.s:
            return
        path = self.s["pin_positions"]
        name = f"pin table {path}"
        try:
            table = read_pin_table(path, self.d.dbu)
        except ValueError as error:
            self.check(name, False, str(error))
            return
        placed = self.d.signal_pins
        differ = []
        for pin in sorted(set(table) | set(placed)):
            if pin not in placed:
                differ.append(f"{pin} has a row but no pin in the layout")
            elif pin not in table:
                differ.append(f"{pin} {self.describe(placed[pin])} has no row")
            elif placed[pin] != [table[pin]]:
                differ.append(f"{pin} {self.describe(placed[pin])} against {self.describe([table[pin]])} "
                              f"in the table")
        if not table:
            self.check(name, False, "no rows")
            return
        count = len(set(table) | set(placed))
        self.check(name, not differ, f"{len(differ)} of {count} signal pins differ" +
                   (f", such as {differ[0]}" if differ else ", each on its row's layer and box"))

    def describe(self, shapes):
        if not shapes:
            return "unplaced"
        return ", ".join(f"{layer} ({x0 / self.d.dbu:.3f} {y0 / self.d.dbu:.3f} {x1 / self.d.dbu:.3f} "
                         f"{y1 / self.d.dbu:.3f})" for layer, x0, y0, x1, y1 in shapes)

    def bands(self):
        """Bands free of own M6 (blocked for routing too) and strips free of M6 supply, as (low, high, blocked)."""
        x0, y0, x1, y1 = self.d.die
        bands = []
        if "m6_keepout" in self.s:
            low, high = (float(v) for v in tcl_list(self.s["m6_keepout"]))
            bands.append((y0 + low * (y1 - y0), y0 + high * (y1 - y0), True))
        for band in tcl_list(self.s.get("m6_keepout_um", "")):
            bands.append((*(float(v) for v in tcl_list(band)), False))
        return bands

    def keepout(self):
        for low, high, blocked in self.bands():
            if blocked:
                covered = any(layer == "M6" and b_y0 <= low + 0.01 and b_y1 >= high - 0.01
                              and b_x0 <= self.d.die[0] and b_x1 >= self.d.die[2]
                              for layer, b_x0, b_y0, b_x1, b_y1 in self.d.blockages)
                self.check(f"M6 blockage {low:.2f}-{high:.2f}", covered,
                           "covers the band" if covered else "no M6 routing blockage covers the band")
            # a tile's band is free of all its own M6; a top's strip of supply on M4 and M6
            layers = {"M6"} if blocked else {"M4", "M6"}
            kinds = (("supply", self.d.special), ("signal", self.d.signal)) if blocked else \
                (("supply", self.d.special),)
            intruders = []
            for kind, shapes in kinds:
                for layer, xa, ya, xb, yb, half, via in shapes:
                    hit = layer in layers if via is None else bool(layers & self.d.via_layers.get(via, {layer}))
                    # A strip's edge is the core's, where the outer rails' via stacks stand; their pads may
                    # reach into the strip by less than half a track.
                    edge = 0.0 if blocked else self.half_track(layer)
                    if hit and min(ya, yb) - half < high - edge and max(ya, yb) + half > low + edge:
                        intruders.append(f"{kind} {layer} at y {ya:.3f}")
            for name, (layer, x, y) in self.d.pins.items():
                if layer in layers and low < y < high and blocked:
                    intruders.append(f"pin {name}")
            what = "M6 band" if blocked else "strip"
            self.check(f"{what} {low:.2f}-{high:.2f}", not intruders,
                       ("free of own M6" if blocked else "free of M4 and M6 supply") if not intruders else
                       f"{len(intruders)} shapes, such as {intruders[0]}")

    def half_track(self, layer):
        steps = [step for _, _, step in self.d.tracks.get((layer, "Y"), [])]
        return min(steps) / 2 / self.d.dbu if steps else 0.0

    def layers(self):
        top = tcl_list(self.s.get("signal_layers", "M2-M6").replace("-", " "))[-1]
        limit = layer_index(top)
        high = [f"pin {n} on {layer}" for n, (layer, _, _) in self.d.pins.items() if layer_index(layer) > limit
                and not n.startswith(("VDD", "VSS"))]
        high += [f"wire on {s[0]}" for s in self.d.signal if layer_index(s[0]) > limit]
        self.check("routing layers", not high, f"signals on {top} and below" if not high else
                   f"{len(high)} above {top}, such as {high[0]}")

    def macros(self):
        limit = float(self.s.get("tile_channel_max", 0) or 0)
        for column in tcl_list(self.s.get("macro_columns", "")):
            name, master, pattern, _, _, _, _, orient = tcl_list(column)
            insts = [(n, c) for n, c in self.d.components.items() if c[0] == master and
                     re.fullmatch(pattern.replace("*", ".*"), n.replace("\\", ""))]
            bad = [n for n, c in insts if ORIENT.get(c[3]) != orient]
            self.check(f"macro column {name}", insts and not bad,
                       f"{len(insts)} in {orient}" if insts and not bad else
                       ("none found" if not insts else f"{len(bad)} not in {orient}, such as {bad[0]}"))
            if len(insts) < 2 or not limit:
                continue
            # one column: the same x, and plain channels no wider than the limit between neighbours
            height = self.sizes.get(master, (0, 0))[1]
            stack = sorted(insts, key=lambda item: item[1][2])
            xs = {round(c[1], 3) for _, c in stack}
            gaps = [(b[1][2] - a[1][2] - height, a[0], b[0]) for a, b in zip(stack, stack[1:])]
            wide = [f"{a} to {b} {gap:.2f} um" for gap, a, b in gaps if gap > limit + 1e-6 or gap < 0]
            self.check(f"macro column {name} channels", len(xs) == 1 and not wide,
                       f"{len(gaps)} channels of {min(g for g, _, _ in gaps):.2f} to "
                       f"{max(g for g, _, _ in gaps):.2f} um, at most {limit:g}" if len(xs) == 1 and not wide else
                       (f"x differs: {sorted(xs)}" if len(xs) != 1 else f"{len(wide)} channels out of 0 to "
                        f"{limit:g} um, such as {wide[0]}"))
        for group in tcl_list(self.s.get("macro_groups", "")):
            name, master, pattern = tcl_list(group)[:3]
            channel = float(tcl_list(group)[7])
            insts = {n: c for n, c in self.d.components.items() if c[0] == master and
                     re.fullmatch(pattern.replace("*", ".*"), n.replace("\\", ""))}
            width = self.sizes[master][0] if master in self.sizes else 0
            facing = []
            for n, (m, x, y, orient) in insts.items():
                pin_x = x if orient == "N" else x + width if orient == "FN" else None
                partner = any(o != orient and abs(abs((ox if o == "N" else ox + width) - pin_x) - channel) < 0.5
                              for on, (_, ox, oy, o) in insts.items() if on != n) if pin_x is not None else False
                if not partner:
                    facing.append(n)
            self.check(f"macro group {name}", insts and not facing,
                       f"{len(insts)} SRAMs, pins facing across the channel" if insts and not facing else
                       ("none found" if not insts else f"{len(facing)} face no channel, such as {facing[0]}"))

    def outline(self, comp):
        master, x, y, orient = comp
        width, height = self.sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return x, y, x + width, y + height

    def pin_place(self, comp, px, py):
        """Die coordinates of a point of a macro's LEF, or None for a turned orientation."""
        master, x, y, orient = comp
        width, height = self.sizes[master]
        return {"N": (x + px, y + py), "S": (x + width - px, y + height - py), "FN": (x + width - px, y + py),
                "FS": (x + px, y + height - py)}.get(orient)

    def on_track(self, layer, axis, value):
        at = round(value * self.d.dbu)
        for start, count, step in self.d.tracks.get((layer, axis), []):
            if (at - start) % step == 0 and 0 <= (at - start) // step < count:
                return True
        return False

    def legality(self):
        """Macros inside the die, clear of each other and of the strips, with their pins on the tracks."""
        macros = {n: c for n, c in self.d.components.items() if self.is_macro(c[0])}
        if not macros:
            return
        x0, y0, x1, y1 = self.d.die
        boxes = {n: self.outline(c) for n, c in macros.items()}
        outside = [n for n, (a, b, c, d) in boxes.items() if a < x0 or b < y0 or c > x1 or d > y1]
        names = sorted(boxes)
        overlaps = []
        for i, first in enumerate(names):
            a0, b0, a1, b1 = boxes[first]
            for second in names[i + 1:]:
                c0, d0, c1, d1 = boxes[second]
                if a0 < c1 and c0 < a1 and b0 < d1 and d0 < b1:
                    overlaps.append(f"{first} and {second}")
        in_strip = [n for n, (_, b, _, d) in boxes.items()
                    for low, high, blocked in self.bands() if not blocked and b < high and d > low]
        self.check("macro outlines", not outside and not overlaps and not in_strip,
                   f"{len(boxes)} macros inside the die, apart and clear of the strips" if not
                   (outside or overlaps or in_strip) else
                   (f"{outside[0]} leaves the die" if outside else f"{overlaps[0]} overlap" if overlaps else
                    f"{in_strip[0]} stands in a strip"))
        if not self.d.tracks or not self.macro_pins:
            return
        checked, off = 0, []
        for name, comp in macros.items():
            for pin, layer, px, py in self.macro_pins.get(comp[0], []):
                direction = self.directions.get(layer)
                place = self.pin_place(comp, px, py)
                if direction is None or place is None:
                    continue
                axis, value = ("Y", place[1]) if direction == "HORIZONTAL" else ("X", place[0])
                checked += 1
                if not self.on_track(layer, axis, value):
                    off.append(f"{name}/{pin} on {layer} at {value:.3f}")
        self.check("macro pins on tracks", checked and not off,
                   f"{checked} pins" if checked and not off else
                   ("no pins checked" if not checked else f"{len(off)} of {checked} off their tracks, such as {off[0]}"))

    def feed(self):
        """The sign-off's feed points are the layout's, and each lies on an M9 strap of its net."""
        nets = [net for net in ("VDD", "VSS") if f"feed_points_{net}" in self.s]
        if not nets:
            return
        for net in nets:
            wanted = {(round(float(x), 3), round(float(y), 3))
                      for x, y in (tcl_list(p) for p in tcl_list(self.s[f"feed_points_{net}"]))}
            given = (self.sources or {}).get(net, [])
            layers = {point[0] for point in given}
            found = {(round(float(point[1]), 3), round(float(point[2]), 3)) for point in given}
            self.check(f"feed points {net}", wanted and found == wanted and layers == {"M9"},
                       f"{len(found)} on M9, as the layout's settings give them" if wanted and found == wanted and
                       layers == {"M9"} else f"sign-off has {len(found)} on {sorted(layers)}, the settings "
                       f"{len(wanted)}; {len(found - wanted)} extra, {len(wanted - found)} missing")
            straps = [w for w in self.d.supply.get(net, []) if w[0] == "M9" and w[6] is None and w[1] == w[3]]
            loose = [(x, y) for x, y in sorted(wanted) if not any(
                abs(x - xa) <= half + 1e-6 and min(ya, yb) <= y <= max(ya, yb) for _, xa, ya, _, yb, half, _ in straps)]
            self.check(f"feed points {net} on straps", wanted and not loose,
                       f"{len(wanted)} on {len(straps)} M9 straps of {net}" if wanted and not loose else
                       f"{len(loose)} of {len(wanted)} on no M9 strap of {net}, such as {loose[0] if loose else ''}")

    def scan(self):
        loads = {}
        drivers = {}
        for net, pins in self.d.nets.items():
            for comp, pin in pins:
                loads.setdefault(net, []).append((comp, pin))
                drivers[(comp, pin)] = net
        net_of = {}
        for net, pins in self.d.nets.items():
            for comp, pin in pins:
                net_of[(comp, pin)] = net
        # Spare flops stand off the chains for later metal-only changes. One
        # is found by its tie group: CLK, D, SE and SI on the net of one
        # tie-low cell, whatever its name.
        ties = {n for n, c in self.d.components.items() if c[0].startswith("TIELO")}
        tied_low = {net for net, pins in self.d.nets.items() if any(c in ties and p == "L" for c, p in pins)}

        def spare(name):
            tied = {net_of.get((name, pin)) for pin in ("CLK", "D", "SE", "SI")}
            return len(tied) == 1 and tied <= tied_low

        scan_flops = {n for n, c in self.d.components.items() if c[0].startswith("SDFH")}
        flops = {n for n in scan_flops if not spare(n)}
        spares = len(scan_flops) - len(flops)
        plain = [n for n, c in self.d.components.items() if re.match(r"DFFH|DFFL", c[0])]
        self.check("scan flops", flops and not plain,
                   f"{len(flops)} SDFH" if not plain else f"{len(plain)} flops without scan, such as {plain[0]}")

        outputs = {"SDFH": "QN", "DLL": "Q", "INV": "Y", "BUF": "Y", "HB": "Y"}

        def kind(comp):
            master = self.d.components.get(comp, ("",))[0]
            return next((k for k in outputs if master.startswith(k)), None)

        # a block's chains, from its scan report: scan_in pin to (flops, inversions)
        blocks = {n for n, c in self.d.components.items() if c[0] in self.block_masters}

        def successor(net, seen):
            """The next scan element on a net, through buffers and inverters: (comp, inversions) or a port."""
            for comp, pin in loads.get(net, []):
                if comp == "PIN" and pin.startswith("scan_out"):
                    return ("PIN", pin, 0)
                if pin == "SI" or (pin == "D" and kind(comp) == "DLL" and comp.startswith("scan_lockup")):
                    return (comp, pin, 0)
                if comp in blocks and pin.startswith("scan_in"):
                    return (comp, pin, 0)
            for comp, pin in loads.get(net, []):
                if kind(comp) in ("INV", "BUF", "HB") and pin == "A" and comp not in seen:
                    seen.add(comp)
                    found = successor(net_of.get((comp, "Y")), seen)
                    if found:
                        return (found[0], found[1], found[2] + (kind(comp) == "INV"))
            return None

        starts = sorted((n for n in self.d.pins if n.startswith("scan_in")), key=lambda n: (len(n), n))
        chains, covered, broken = [], set(), []
        for start in starts:
            net = net_of.get(("PIN", start))
            count, inversions, steps = 0, 0, 0
            while net is not None and steps < len(flops) + 1000:
                steps += 1
                found = successor(net, set())
                if found is None:
                    break
                comp, pin, inverted = found
                inversions += inverted
                if comp == "PIN":
                    chains.append((start, pin, count, inversions % 2))
                    break
                if comp in blocks:
                    if pin not in self.block_chains:
                        broken.append(f"{start} runs into {comp}/{pin}, a chain that the block's scan report lacks")
                        break
                    flops_in_block, inverted_in_block = self.block_chains[pin]
                    count += flops_in_block
                    inversions += inverted_in_block
                    net = net_of.get((comp, pin.replace("scan_in", "scan_out")))
                    continue
                if kind(comp) == "SDFH":
                    count += 1
                    inversions += 1
                    covered.add(comp)
                net = net_of.get((comp, outputs[kind(comp)]))
            else:
                pass
            if not chains or chains[-1][0] != start:
                if count:
                    broken.append(f"{start} stops after {count} flops")
        wanted = self.s.get("scan_chain_count", "auto")
        own = [c for c in chains if c[2] > 0]
        counts = [c[2] for c in own]
        if wanted != "auto":
            self.check("scan chain count", len(own) == int(wanted), f"{len(own)} chains, {wanted} wanted")
        self.check("scan chains", own and not broken and len(covered) == len(flops),
                   f"{len(own)} chains hold all {len(flops)} flops" + (f", {spares} spare flops apart" if spares else "")
                   if own and not broken and
                   len(covered) == len(flops) else
                   (broken[0] if broken else f"{len(flops) - len(covered)} flops on no chain"))
        if counts and "scan_chain_max" in self.s:
            longest = int(self.s["scan_chain_max"])
            self.check("scan balance", max(counts) <= longest,
                       f"{min(counts)} to {max(counts)} flops a chain, at most {longest} wanted")
        elif counts:
            self.check("scan balance", max(counts) - min(counts) <= 1, f"{min(counts)} to {max(counts)} flops a chain")
        if counts:
            odd = [c for c in own if c[3]]
            self.check("scan polarity", not odd, "every chain passes data true" if not odd else
                       f"{odd[0][0]} to {odd[0][1]} inverts")


def lef_directions(paths):
    directions, layer = {}, None
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*DIRECTION\s+(HORIZONTAL|VERTICAL)", line)
            if found and layer:
                directions[layer] = found.group(1)
    return directions


def block_chains(path):
    """A block's chains from its scan report: scan_in pin to (flops, inversions)."""
    chains, pin = {}, None
    for line in open(path):
        found = re.match(r"chain \d+ (scan_in\[\d+\]) \S+ flops (\d+)", line)
        if found:
            pin = found.group(1)
            chains[pin] = (int(found.group(2)), None)
            continue
        found = re.match(r"\s+end (\w+)", line)
        if found and pin:
            flops = chains[pin][0]
            chains[pin] = (flops, (flops + found.group(1).startswith("INV")) % 2)
    if not chains or any(parity is None for _, parity in chains.values()):
        raise SystemExit(f"{path}: no chains, or a chain without its end cell")
    return chains


def feed_sources(path):
    """power.sources of a sign-off configuration, or None where it has none."""
    if not path or not os.path.exists(path):
        return None
    with open(path, "rb") as handle:
        return tomllib.load(handle).get("power", {}).get("sources")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth-area", type=float, help="synthesized cell area in um2, for the starting utilization")
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--build", default="build", help="build folder, from which the settings read the views")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as a tile's view")
    parser.add_argument("--block-chains", help="scan report of the block whose chains the level's chains run "
                                               "through, such as build/sad_tile/scan_chains.txt")
    parser.add_argument("--block-master", default="sad_tile", help="that block's master")
    parser.add_argument("--signoff", help="sign-off configuration whose feed points are checked; default "
                                          "signoff/LEVEL.toml")
    args = parser.parse_args()
    settings = read_settings(args.level, args.flow_dir, args.build)
    lefs = glob.glob(os.path.join(args.lef_dir, "*.lef")) + args.lef
    sizes = lef_sizes(lefs)
    design = Def(args.def_file)
    macros = {c[0] for c in design.components.values() if sizes.get(c[0], (0, 0))[1] > 1.0}
    signoff = args.signoff or os.path.join("signoff", args.level + ".toml")
    checker = Checker(design, settings, sizes, args.synth_area, lef_pins(lefs, macros), lef_directions(lefs),
                      feed_sources(signoff))
    if args.block_chains:
        checker.block_masters, checker.block_chains = {args.block_master}, block_chains(args.block_chains)
    failures = checker.run()
    for line in checker.passed:
        print("pass  " + line)
    for line in failures:
        print("FAIL  " + line)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
