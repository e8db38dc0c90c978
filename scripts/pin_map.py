#!/usr/bin/env python3
"""Pin map of a level, from its DEF or its abstract LEF, as RST tables grouped by bus."""
import argparse
import collections
import hashlib
import os
import re
import sys

EDGES = ("west", "north", "east", "south", "over the die")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "inout"}
SUPPLY_USES = ("POWER", "GROUND")

# DEF pin keywords that carry nothing for the map
DEF_SKIPPED = {"ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
               "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
               "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "MUSTJOIN", "NETEXPR", "PROPERTY"}

# DEF orientations as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


class Unreadable(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.special = False
        self.shapes = []            # (layer, x0, y0, x1, y1) in um, absolute

    @property
    def supply(self):
        return self.special or self.use in SUPPLY_USES


def tokens_of(text, line_offset=0):
    """Tokens with their line numbers; comments dropped, parentheses split off."""
    found = []
    for number, line in enumerate(text.splitlines(), 1 + line_offset):
        line = re.sub(r"(^|\s)#.*", "", line)
        for token in line.replace("(", " ( ").replace(")", " ) ").split():
            found.append((token, number))
    return found


def number(tokens, index, path):
    token, line = tokens[index]
    try:
        return float(token)
    except ValueError:
        raise Unreadable(f"{path}:{line}: expected a number, found '{token}'")


# DEF

def read_def(path):
    """Die box, pins and design name of a DEF; reading stops at END PINS."""
    units = None
    die = None
    design = ""
    pins_text = []
    pins_start = 0
    declared = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if declared is not None:
                if words[:2] == ["END", "PINS"]:
                    break
                pins_text.append(line)
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(values) < 4 or len(values) % 2:
                    raise Unreadable(f"{path}:{line_number}: cannot read DIEAREA")
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[0] == "PINS":
                if len(words) < 2 or not words[1].isdigit():
                    raise Unreadable(f"{path}:{line_number}: cannot read the PINS count")
                declared = int(words[1])
                pins_start = line_number
        else:
            if declared is not None:
                raise Unreadable(f"{path}: PINS has no END PINS")
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None:
        raise Unreadable(f"{path}: no DIEAREA")
    if declared is None:
        raise Unreadable(f"{path}: no PINS section")

    pins = parse_def_pins(tokens_of("".join(pins_text), pins_start), units, path)
    if len(pins) != declared:
        raise Unreadable(f"{path}: PINS declares {declared} pins, {len(pins)} found")
    return design, tuple(v / units for v in die), pins


def parse_def_pins(tokens, units, path):
    pins = []
    index = 0
    while index < len(tokens):
        token, line = tokens[index]
        if token != "-" or index + 1 >= len(tokens):
            raise Unreadable(f"{path}:{line}: expected '- name' of a pin, found '{token}'")
        pin = Pin(tokens[index + 1][0])
        index += 2
        ports = [[[], None]]                 # shapes, placement
        while True:
            if index >= len(tokens):
                raise Unreadable(f"{path}:{line}: pin {pin.name} does not end with ';'")
            token, line = tokens[index]
            if token == ";":
                index += 1
                break
            if token != "+":
                raise Unreadable(f"{path}:{line}: unexpected '{token}' in pin {pin.name}")
            keyword = tokens[index + 1][0] if index + 1 < len(tokens) else ""
            index += 2
            if keyword == "NET":
                index += 1
            elif keyword == "SPECIAL":
                pin.special = True
            elif keyword == "DIRECTION":
                pin.direction = tokens[index][0]
                index += 1
            elif keyword == "USE":
                pin.use = tokens[index][0]
                index += 1
            elif keyword == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif keyword in ("LAYER", "POLYGON"):
                layer = tokens[index][0]
                index += 1
                while index < len(tokens) and tokens[index][0] != "(":
                    index += 1
                points = []
                while index < len(tokens) and tokens[index][0] == "(":
                    points.append((number(tokens, index + 1, path), number(tokens, index + 2, path)))
                    if tokens[index + 3][0] != ")":
                        raise Unreadable(f"{path}:{tokens[index][1]}: cannot read a point of pin {pin.name}")
                    index += 4
                if len(points) < 2:
                    raise Unreadable(f"{path}:{line}: shape of pin {pin.name} has fewer than two points")
                ports[-1][0].append((layer, points))
            elif keyword == "VIA":
                index += 5
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if tokens[index][0] != "(" or tokens[index + 3][0] != ")":
                    raise Unreadable(f"{path}:{line}: cannot read the placement of pin {pin.name}")
                x, y = number(tokens, index + 1, path), number(tokens, index + 2, path)
                orient = tokens[index + 4][0]
                if orient not in ORIENTATIONS:
                    raise Unreadable(f"{path}:{line}: unknown orientation '{orient}' of pin {pin.name}")
                ports[-1][1] = (x, y, orient)
                index += 5
            elif keyword in DEF_SKIPPED:
                while index < len(tokens) and tokens[index][0] not in ("+", ";"):
                    index += 1
            else:
                raise Unreadable(f"{path}:{line}: unknown keyword '+ {keyword}' in pin {pin.name}")

        for shapes, placement in ports:
            if not shapes:
                continue
            if placement is None:
                raise Unreadable(f"{path}: pin {pin.name} is not placed")
            x, y, orient = placement
            a, b, c, d = ORIENTATIONS[orient]
            for layer, points in shapes:
                moved = [(x + a * px + b * py, y + c * px + d * py) for px, py in points]
                xs, ys = [p[0] for p in moved], [p[1] for p in moved]
                pin.shapes.append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        pins.append(pin)
    return pins


# LEF

def skip_statement(tokens, index):
    while index < len(tokens) and tokens[index][0] != ";":
        index += 1
    return index + 1


def read_lef(path, macro_name=None):
    """Box, pins and name of the one macro of an abstract LEF (or the one named)."""
    tokens = tokens_of(open(path).read())
    starts = [i for i, (token, _) in enumerate(tokens)
              if token == "MACRO" and (i == 0 or tokens[i - 1][0] == ";" or tokens[i - 2][0] == "END")]
    names = [tokens[i + 1][0] for i in starts if i + 1 < len(tokens)]
    if macro_name is None:
        if len(starts) != 1:
            raise Unreadable(f"{path}: {len(starts)} macros ({', '.join(names) or 'none'}); name one with --macro")
        start = starts[0]
    elif macro_name in names:
        start = starts[names.index(macro_name)]
    else:
        raise Unreadable(f"{path}: no macro {macro_name}")
    return parse_macro(tokens, start, path)


def parse_macro(tokens, index, path):
    name = tokens[index + 1][0]
    index += 2
    size = None
    origin = (0.0, 0.0)
    pins = []
    while True:
        if index >= len(tokens):
            raise Unreadable(f"{path}: macro {name} has no END {name}")
        token, line = tokens[index]
        if token == "END":
            if index + 1 < len(tokens) and tokens[index + 1][0] == name:
                break
            raise Unreadable(f"{path}:{line}: unexpected END in macro {name}")
        if token == "PIN":
            index, pin = parse_lef_pin(tokens, index, path)
            pins.append(pin)
        elif token in ("OBS", "DENSITY"):
            index += 1
            while index < len(tokens) and tokens[index][0] != "END":
                index = skip_statement(tokens, index)
            index += 1
        elif token == "SIZE":
            if tokens[index + 2][0] != "BY":
                raise Unreadable(f"{path}:{line}: cannot read SIZE of macro {name}")
            size = (number(tokens, index + 1, path), number(tokens, index + 3, path))
            index = skip_statement(tokens, index)
        elif token == "ORIGIN":
            origin = (number(tokens, index + 1, path), number(tokens, index + 2, path))
            index = skip_statement(tokens, index)
        else:
            index = skip_statement(tokens, index)
    if size is None:
        raise Unreadable(f"{path}: macro {name} has no SIZE")
    for pin in pins:
        pin.shapes = [(layer, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
                      for layer, x0, y0, x1, y1 in pin.shapes]
    return name, (0.0, 0.0, size[0], size[1]), pins


def parse_lef_pin(tokens, index, path):
    pin = Pin(tokens[index + 1][0])
    index += 2
    while True:
        if index >= len(tokens):
            raise Unreadable(f"{path}: pin {pin.name} has no END {pin.name}")
        token, line = tokens[index]
        if token == "END":
            if index + 1 < len(tokens) and tokens[index + 1][0] == pin.name:
                return index + 2, pin
            raise Unreadable(f"{path}:{line}: unexpected END in pin {pin.name}")
        if token == "DIRECTION":
            pin.direction = tokens[index + 1][0]
            index = skip_statement(tokens, index)
        elif token == "USE":
            pin.use = tokens[index + 1][0]
            index = skip_statement(tokens, index)
        elif token == "PORT":
            index = parse_lef_port(tokens, index + 1, pin, path)
        else:
            index = skip_statement(tokens, index)


def parse_lef_port(tokens, index, pin, path):
    layer = None
    while True:
        if index >= len(tokens):
            raise Unreadable(f"{path}: a port of pin {pin.name} has no END")
        token, line = tokens[index]
        if token == "END":
            return index + 1
        statement_end = skip_statement(tokens, index)
        words = [t for t, _ in tokens[index + 1:statement_end - 1]]
        if token == "LAYER":
            if not words:
                raise Unreadable(f"{path}:{line}: LAYER without a name in pin {pin.name}")
            layer = words[0]
        elif token in ("RECT", "POLYGON"):
            if layer is None:
                raise Unreadable(f"{path}:{line}: {token} before any LAYER in pin {pin.name}")
            if words and words[0] == "MASK":
                words = words[2:]
            try:
                values = [float(w) for w in words if w not in ("(", ")")]
            except ValueError:
                raise Unreadable(f"{path}:{line}: cannot read {token} of pin {pin.name}")
            if len(values) < 4 or len(values) % 2:
                raise Unreadable(f"{path}:{line}: {token} of pin {pin.name} has {len(values)} coordinates")
            xs, ys = values[0::2], values[1::2]
            pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif token == "ITERATE":
            raise Unreadable(f"{path}:{line}: ITERATE in pin {pin.name} is not supported")
        index = statement_end


# grouping

def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    tolerance = 0.0005
    touched = [edge for edge, hit in (("west", x0 <= die[0] + tolerance), ("east", x1 >= die[2] - tolerance),
                                      ("south", y0 <= die[1] + tolerance), ("north", y1 >= die[3] - tolerance))
               if hit]
    return touched[0] if len(touched) == 1 else "over the die"


def bus_of(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def span(values):
    values = sorted(set(round(v, 4) for v in values))
    steps = [round(b - a, 4) for a, b in zip(values, values[1:])]
    if not steps:
        pitch = ""
    elif min(steps) == max(steps):
        pitch = f"{steps[0]:.3f}"
    else:
        pitch = f"{min(steps):.3f} to {max(steps):.3f}"
    return f"{values[0]:.3f} to {values[-1]:.3f}" if len(values) > 1 else f"{values[0]:.3f}", pitch


def signal_rows(pins, die, path):
    groups = collections.OrderedDict()
    for pin in pins:
        if pin.supply:
            continue
        touching = [s for s in pin.shapes if edge_of(s, die) != "over the die"]
        if not touching:
            raise Unreadable(f"{path}: pin {pin.name} has no shape on an edge of the die")
        shape = touching[0]
        edge = edge_of(shape, die)
        bus, bit = bus_of(pin.name)
        along = (shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
        group = groups.setdefault((bus, edge), {"bits": [], "layers": set(), "directions": set(), "at": []})
        group["bits"].append(bit)
        group["layers"].add(shape[0])
        group["directions"].add(DIRECTIONS.get(pin.direction, pin.direction.lower() or "?"))
        group["at"].append(along)

    rows = []
    for (bus, edge), group in groups.items():
        bits = [b for b in group["bits"] if b is not None]
        name = f"{bus}[{max(bits)}:{min(bits)}]" if bits else bus
        positions, pitch = span(group["at"])
        rows.append((EDGES.index(edge), min(group["at"]),
                     [f"``{name}``", "/".join(sorted(group["directions"])), edge, ", ".join(sorted(group["layers"])),
                      positions, str(len(group["at"])), pitch]))
    return [row for _, _, row in sorted(rows, key=lambda r: (r[0], r[1]))]


def supply_rows(pins, die):
    rows = []
    for pin in pins:
        if not pin.supply:
            continue
        by_layer = collections.OrderedDict()
        for shape in pin.shapes:
            by_layer.setdefault(shape[0], []).append(shape)
        for layer, shapes in by_layer.items():
            vertical = sum(s[4] - s[2] for s in shapes) >= sum(s[3] - s[1] for s in shapes)
            centres = [(s[1] + s[3]) / 2 if vertical else (s[2] + s[4]) / 2 for s in shapes]
            extent = ([min(s[2] for s in shapes), max(s[4] for s in shapes)] if vertical
                      else [min(s[1] for s in shapes), max(s[3] for s in shapes)])
            widths = sorted(set(round((s[3] - s[1]) if vertical else (s[4] - s[2]), 4) for s in shapes))
            positions, pitch = span(centres)
            edges = sorted(set(edge_of(s, die) for s in shapes), key=EDGES.index)
            rows.append([f"``{pin.name}``", layer, ", ".join(edges),
                         f"{'vertical' if vertical else 'horizontal'}, {'x' if vertical else 'y'} {positions}",
                         f"{'y' if vertical else 'x'} {extent[0]:.3f} to {extent[1]:.3f}",
                         ", ".join(f"{w:.3f}" for w in widths), str(len(shapes)), pitch])
    return rows


def table(title, header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [f".. table:: {title}", ""]
    for row in [rule, header, rule, *rows, rule]:
        text = row if isinstance(row, str) else "  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip()
        lines.append("   " + text)
    return lines + [""]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def render(path, macro=None):
    kind = os.path.splitext(path)[1].lower()
    if kind == ".def":
        name, die, pins = read_def(path)
    elif kind == ".lef":
        name, die, pins = read_lef(path, macro)
    else:
        raise Unreadable(f"{path}: neither .def nor .lef")
    if not pins:
        raise Unreadable(f"{path}: no pins")

    signals = signal_rows(pins, die, path)
    supplies = supply_rows(pins, die)
    width, height = die[2] - die[0], die[3] - die[1]
    lines = [f".. Generated by scripts/pin_map.py from {os.path.basename(path)} of {name} "
             f"(sha256 {digest(path)[:12]}); make pin-map writes it again.", ""]
    lines += table(f"Signal pins of ``{name}`` ({width:.2f} x {height:.2f} um)",
                   ["Pins", "Dir", "Edge", "Layer", "Position (um)", "Count", "Pitch (um)"], signals)
    if supplies:
        lines += table(f"Supply pins of ``{name}``",
                       ["Net", "Layer", "Edge", "Straps, centres (um)", "Length (um)", "Width (um)", "Count",
                        "Pitch (um)"], supplies)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="a level's DEF or abstract LEF")
    parser.add_argument("--macro", help="macro of the LEF, when it holds several")
    parser.add_argument("-o", "--output", help="RST file to write; standard output without it")
    args = parser.parse_args()

    try:
        text = render(args.view, args.macro)
    except (OSError, Unreadable) as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1
    if args.output:
        os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
        with open(args.output + ".new", "w") as handle:
            handle.write(text)
        os.replace(args.output + ".new", args.output)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
