#!/usr/bin/env python3
"""Merge the routed sad_tile DEF into the routed mitosis_hdr DEF, one flat layout."""

import argparse
import os
import re
import sys
import time
from collections import Counter

ORIENTS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}
ORIENT_OF = {matrix: name for name, matrix in ORIENTS.items()}
MIRROR_FREE = {"N", "S", "FN", "FS"}
POWER_NETS = ("VDD", "VSS")
component_pattern = re.compile(r"- (\S+) (\S+) (.*?)\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)(.*)")
PATH_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class MergeError(Exception):
    pass


def compose(outer, inner):
    a, b, c, d = ORIENTS[outer]
    e, f, g, h = ORIENTS[inner]
    return ORIENT_OF[(a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)]


def apply(orient, x, y):
    a, b, c, d = ORIENTS[orient]
    return a * x + b * y, c * x + d * y


def rect_under(orient, x1, y1, x2, y2):
    p = apply(orient, x1, y1)
    q = apply(orient, x2, y2)
    return min(p[0], q[0]), min(p[1], q[1]), max(p[0], q[0]), max(p[1], q[1])


class Placement:
    """Tile coordinates to top coordinates for one instance."""

    def __init__(self, orient, location, size):
        self.orient = orient
        width, height = size
        low = rect_under(orient, 0, 0, width, height)
        self.dx = location[0] - low[0]
        self.dy = location[1] - low[1]

    def point(self, x, y):
        u, v = apply(self.orient, x, y)
        return u + self.dx, v + self.dy

    def box(self, x1, y1, x2, y2):
        p = self.point(x1, y1)
        q = self.point(x2, y2)
        return min(p[0], q[0]), min(p[1], q[1]), max(p[0], q[0]), max(p[1], q[1])

    def cell(self, orient, location, size):
        # lower left of the placed cell's box after the move
        width, height = size
        if ORIENTS[orient][0] == 0:
            width, height = height, width
        x1, y1, _, _ = self.box(location[0], location[1], location[0] + width, location[1] + height)
        return compose(self.orient, orient), (x1, y1)


# LEF

def read_lef_sizes(paths, units):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


def read_lef_vias(path, units):
    vias = {}
    name = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                name = words[1]
                vias[name] = []
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                vias[name].append((layer,) + tuple(round(float(v) * units) for v in words[1:5]))
    return vias


# DEF statements

def statements(lines):
    """Yield (first line, last line, text) of each '- name ... ;' statement."""
    start = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if start is None:
            if stripped.startswith("- "):
                start = index
            elif stripped:
                raise MergeError(f"unexpected line {line.rstrip()!r}")
        if start is not None and stripped.endswith(";"):
            yield start, index, " ".join(part.strip() for part in lines[start:index + 1])
            start = None
    if start is not None:
        raise MergeError(f"unterminated statement at {lines[start].rstrip()!r}")


def split_sections(lines):
    """Header lines, then {name: (count line, body lines)} in order."""
    sections = {}
    order = []
    header = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words and words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
                                  "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "FILLS",
                                  "PINPROPERTIES", "PROPERTYDEFINITIONS", "SCANCHAINS"):
            name = words[0]
            end = index + 1
            while not lines[end].startswith("END " + name):
                end += 1
            sections[name] = (lines[index], lines[index + 1:end])
            order.append(name)
            index = end + 1
        elif words and words[0] == "END" and words[1:2] == ["DESIGN"]:
            index += 1
        else:
            if not order:
                header.append(lines[index])
            elif lines[index].strip():
                raise MergeError(f"unexpected line between sections: {lines[index].rstrip()!r}")
            index += 1
    return header, sections, order


def parse_net(text):
    """Net statement as name, connections, options and wiring paths."""
    words = text.split()
    if words[0] != "-" or words[-1] != ";":
        raise MergeError(f"bad net statement {text[:80]!r}")
    words = words[:-1]
    name = words[1]
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        if words[index + 3] != ")":
            raise MergeError(f"bad connection in net {name}")
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    options = []
    paths = []
    while index < len(words):
        if words[index] != "+":
            raise MergeError(f"net {name}: unexpected {words[index]!r}")
        key = words[index + 1]
        if key in PATH_STARTS:
            index += 2
            current = []
            kind = key
            while index < len(words):
                word = words[index]
                if word == "NEW":
                    paths.append((kind, current))
                    kind, current = "NEW", []
                elif word == "+" and words[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                    break
                else:
                    current.append(word)
                index += 1
            paths.append((kind, current))
        else:
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            options.append(words[index + 1:end])
            index = end
    return name, connections, options, paths


def net_text(name, connections, options, paths):
    out = [f"    - {name}"]
    line = []
    for instance, pin in connections:
        line.append(f"( {instance} {pin} )")
        if len(line) == 8:
            out.append(" " + " ".join(line))
            out.append("\n     ")
            line = []
    if line:
        out.append(" " + " ".join(line))
    for option in options:
        out.append(" + " + " ".join(option))
    for kind, path in paths:
        lead = "NEW" if kind == "NEW" else "+ " + kind
        out.append(f"\n      {lead} " + " ".join(path))
    out.append(" ;\n")
    return "".join(out)


class Via:
    def __init__(self, name, text=None, rects=None):
        self.name = name
        self.text = text
        self.rects = rects
        self.cache = {}

    def invariant(self, orient):
        if orient not in self.cache:
            if self.rects is not None:
                moved = sorted((layer,) + rect_under(orient, *rect) for layer, *rect in self.rects)
                self.cache[orient] = moved == sorted(self.rects)
            else:
                # A rule via is centred and symmetric in x and y unless moved off centre.
                offset = any(key in self.text for key in ("+ ORIGIN", "+ OFFSET", "+ PATTERN"))
                self.cache[orient] = orient in MIRROR_FREE and not offset
        return self.cache[orient]


def def_via(text):
    words = text.split()
    name = words[1]
    if "+ RECT" in text or "+ POLYGON" in text:
        if "+ POLYGON" in text:
            raise MergeError(f"via {name}: polygons are not handled")
        rects = [(m.group(1),) + tuple(int(v) for v in m.group(2, 3, 4, 5))
                 for m in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
        return Via(name, text, rects)
    return Via(name, text)


def normalized(text):
    return " ".join(text.split())


# wiring

class PathMover:
    def __init__(self, placement, vias, via_names, rule_names):
        self.placement = placement
        self.vias = vias
        self.via_names = via_names
        self.rule_names = rule_names
        self.oriented_vias = 0

    def move(self, path, special, rule_change=None):
        """Path tokens in tile coordinates to top coordinates, stars resolved."""
        out = []
        index = 0
        out.append(path[0])
        index = 1
        if special:
            out.append(path[1])
            index = 2
        taper = None
        while index < len(path) and path[index] != "(":
            word = path[index]
            if word == "+" and path[index + 1] in ("SHAPE", "STYLE", "MASK"):
                out += path[index:index + 3]
                index += 3
            elif word == "TAPER":
                taper = ["TAPER"]
                index += 1
            elif word == "TAPERRULE":
                taper = ["TAPERRULE", self.rule_names.get(path[index + 1], path[index + 1])]
                index += 2
            elif word == "MASK":
                out += path[index:index + 2]
                index += 2
            else:
                raise MergeError(f"unexpected {word!r} in path {' '.join(path[:12])}")
        if rule_change is not None:
            taper = rule_change(taper)
        if taper:
            out[1:1] = taper
        last = None
        orient = self.placement.orient
        while index < len(path):
            word = path[index]
            if word == "(":
                close = path.index(")", index)
                values = path[index + 1:close]
                if len(values) not in (2, 3):
                    raise MergeError(f"bad point in path {' '.join(path[:12])}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                u, v = self.placement.point(x, y)
                out += ["(", str(u), str(v)] + values[2:] + [")"]
                index = close + 1
            elif word == "RECT":
                if path[index + 1] != "(" or path[index + 6] != ")":
                    raise MergeError(f"bad patch in path {' '.join(path[:12])}")
                box = rect_under(orient, *(int(v) for v in path[index + 2:index + 6]))
                out += ["RECT", "("] + [str(v) for v in box] + [")"]
                index += 7
            elif word == "VIRTUAL":
                raise MergeError("virtual points are not handled")
            elif word == "MASK":
                out += path[index:index + 2]
                index += 2
            else:
                via = self.vias.get(word)
                if via is None:
                    raise MergeError(f"unknown via or keyword {word!r} in path {' '.join(path[:12])}")
                index += 1
                own = "N"
                if index < len(path) and path[index] in ORIENTS:
                    own = path[index]
                    index += 1
                if index < len(path) and path[index] == "DO":
                    raise MergeError("via arrays in paths are not handled")
                out.append(self.via_names.get(word, word))
                total = compose(orient, own)
                if total != "N" and not via.invariant(total):
                    out.append(total)
                    self.oriented_vias += 1
        return out


# main merge

def merge(args):
    started = time.time()
    units = 1000
    platform = args.platform
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    cell_lefs.append(os.path.join(platform, "lef", "fakeram_256x64.lef"))
    sizes = read_lef_sizes(cell_lefs + [args.tile_lef], units)
    lef_vias = {name: Via(name, rects=rects) for name, rects in read_lef_vias(tech_lef, units).items()}

    with open(args.top) as handle:
        top_lines = handle.readlines()
    with open(args.tile) as handle:
        tile_lines = handle.readlines()
    top_header, top, top_order = split_sections(top_lines)
    tile_header, tile, tile_order = split_sections(tile_lines)
    del top_lines, tile_lines
    handled = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}
    for order, level in ((top_order, "top"), (tile_order, "tile")):
        if set(order) - handled or not {"COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"} <= set(order):
            raise MergeError(f"{level} DEF sections {order} are not the ones handled here")

    for header, expect in ((top_header, "mitosis_hdr"), (tile_header, "sad_tile")):
        text = "".join(header)
        if f"DESIGN {expect} ;" not in text or "UNITS DISTANCE MICRONS 1000 ;" not in text \
                or 'DIVIDERCHAR "/" ;' not in text:
            raise MergeError(f"header of {expect} is not as expected")
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "".join(tile_header))
    tile_size = sizes[args.tile_macro]
    if die is None or tuple(int(v) for v in die.groups()) != (0, 0) + tile_size:
        raise MergeError(f"tile die area {die and die.group(0)} differs from its abstract {tile_size}")

    # tile instances
    tiles = {}
    top_components = []
    for _, _, text in statements(top["COMPONENTS"][1]):
        words = text.split()
        if words[2] == args.tile_macro:
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            tiles[words[1]] = Placement(match.group(3), (int(match.group(1)), int(match.group(2))), tile_size)
            tiles[words[1]].text = text
        else:
            top_components.append(text)
    if args.tiles:
        unknown = set(args.tiles) - set(tiles)
        if unknown:
            raise MergeError(f"no such tile instance {sorted(unknown)}")
        for name in list(tiles):
            if name not in args.tiles:
                top_components.append(tiles.pop(name).text)
    log(f"tiles merged: {', '.join(f'{name} {p.orient}' for name, p in sorted(tiles.items()))}")

    # vias and rules
    vias = dict(lef_vias)
    via_lines = []
    for _, _, text in statements(top["VIAS"][1]):
        via = def_via(text)
        vias[via.name] = via
        via_lines.append(text)
    tile_via_names = {}
    tile_vias = dict(lef_vias)
    for _, _, text in statements(tile["VIAS"][1]):
        via = def_via(text)
        if via.name in vias and via.name not in lef_vias and normalized(vias[via.name].text) != normalized(text):
            renamed = f"{args.tile_macro}_{via.name}"
            tile_via_names[via.name] = renamed
            text = text.replace(f"- {via.name} ", f"- {renamed} ", 1)
            log(f"via {via.name} differs between levels, tile copy renamed {renamed}")
            vias[renamed] = def_via(text)
            via_lines.append(text)
        elif via.name not in vias:
            vias[via.name] = via
            via_lines.append(text)
        tile_vias[via.name] = via

    rule_lines = []
    top_rules = {}
    if "NONDEFAULTRULES" in top:
        for _, _, text in statements(top["NONDEFAULTRULES"][1]):
            top_rules[text.split()[1]] = text
            rule_lines.append(text)
    tile_rule_names = {}
    if "NONDEFAULTRULES" in tile:
        for _, _, text in statements(tile["NONDEFAULTRULES"][1]):
            name = text.split()[1]
            if name in top_rules and normalized(top_rules[name]) == normalized(text):
                continue
            if name in top_rules:
                renamed = f"{args.tile_macro}_{name}"
                log(f"rule {name} differs between levels, tile copy renamed {renamed}")
                tile_rule_names[name] = renamed
                text = text.replace(f"- {name} ", f"- {renamed} ", 1).replace(f"- {name}\n", f"- {renamed}\n", 1)
                name = renamed
            top_rules[name] = text
            rule_lines.append(text)

    # tile pins as shapes on their nets
    tile_pins = {}
    for _, _, text in statements(tile["PINS"][1]):
        words = text.split()
        pin = words[1]
        net = words[words.index("NET") + 1]
        if "+ POLYGON" in text or "+ VIA" in text:
            raise MergeError(f"tile pin {pin}: polygon or via shapes are not handled")
        ports = re.split(r"\+ PORT", text)[1:] or [text]
        shapes = []
        for port in ports:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if place is None:
                raise MergeError(f"tile pin {pin} is not placed")
            for layer, *box in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, int(place.group(1)), int(place.group(2)), place.group(3),
                               tuple(int(v) for v in box)))
        if not shapes:
            raise MergeError(f"tile pin {pin} has no shapes")
        tile_pins[pin] = (net, shapes)

    tile_nets = []
    port_net = {}
    for _, _, text in statements(tile["NETS"][1]):
        name, connections, options, paths = parse_net(text)
        pins = [pin for instance, pin in connections if instance == "PIN"]
        if len(pins) > 1:
            raise MergeError(f"tile net {name} reaches ports {pins}, feedthroughs are not handled")
        for pin in pins:
            if tile_pins.get(pin, (None,))[0] != name:
                raise MergeError(f"tile port {pin} names net {tile_pins.get(pin)} but sits on {name}")
            port_net[pin] = len(tile_nets)
        tile_nets.append((name, connections, options, paths))

    tile_specials = {}
    for _, _, text in statements(tile["SPECIALNETS"][1]):
        name, connections, options, paths = parse_net(text)
        if name not in POWER_NETS:
            raise MergeError(f"tile special net {name} has no top counterpart")
        tile_specials[name] = (connections, paths)

    # top nets and their tile connections
    top_nets = list(statements(top["NETS"][1]))
    absorbed = {name: set() for name in tiles}
    tile_connections = 0
    for _, _, text in top_nets:
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.split(" + ", 1)[0]):
            if instance in tiles:
                if pin not in port_net:
                    raise MergeError(f"top reaches {instance} pin {pin}, which has no tile net")
                if pin in absorbed[instance]:
                    raise MergeError(f"{instance} pin {pin} is reached by two top nets")
                absorbed[instance].add(pin)
                tile_connections += 1

    out_path = args.output
    expected = {"components": len(top_components) + len(tiles) * len(list(statements(tile["COMPONENTS"][1])))}
    with open(out_path + ".part", "w") as out:
        for line in top_header:
            out.write(line)
        out.write(f"VIAS {len(via_lines)} ;\n")
        for text in via_lines:
            out.write(f"    {text}\n")
        out.write("END VIAS\n")
        if rule_lines:
            out.write(f"NONDEFAULTRULES {len(rule_lines)} ;\n")
            for text in rule_lines:
                out.write(f"    {text}\n")
            out.write("END NONDEFAULTRULES\n")

        # components
        tile_components = list(statements(tile["COMPONENTS"][1]))
        out.write(f"COMPONENTS {expected['components']} ;\n")
        for text in top_components:
            out.write(f"    {text}\n")
        for instance, placement in sorted(tiles.items()):
            for _, _, text in tile_components:
                match = component_pattern.fullmatch(text)
                if match is None:
                    raise MergeError(f"tile component not handled: {text}")
                name, master, middle, kind, x, y, orient, rest = match.groups()
                orient, (x, y) = placement.cell(orient, (int(x), int(y)), sizes[master])
                out.write(f"    - {instance}/{name} {master} {middle}+ {kind} ( {x} {y} ) {orient}{rest}\n")
        out.write("END COMPONENTS\n")

        out.write(top["PINS"][0])
        out.writelines(top["PINS"][1])
        out.write("END PINS\n")

        # blockages
        blockages = [line.strip() for line in top.get("BLOCKAGES", ("", []))[1] if line.strip()]
        for instance, placement in sorted(tiles.items()):
            for line in tile.get("BLOCKAGES", ("", []))[1]:
                match = re.fullmatch(r"- LAYER (\S+)(.*) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line.strip())
                if match is None:
                    raise MergeError(f"tile blockage not handled: {line.strip()}")
                box = placement.box(*(int(v) for v in match.group(3, 4, 5, 6)))
                blockages.append(f"- LAYER {match.group(1)}{match.group(2)} RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;")
        if blockages:
            out.write(f"BLOCKAGES {len(blockages)} ;\n")
            for line in blockages:
                out.write(f"    {line}\n")
            out.write("END BLOCKAGES\n")

        # power
        movers = {name: PathMover(p, tile_vias, tile_via_names, tile_rule_names) for name, p in tiles.items()}
        out.write(top["SPECIALNETS"][0])
        for _, _, text in statements(top["SPECIALNETS"][1]):
            name, connections, options, paths = parse_net(text)
            if name in tile_specials:
                for instance in sorted(tiles):
                    for _, path in tile_specials[name][1]:
                        paths.append(("NEW", movers[instance].move(path, special=True)))
            out.write(net_text(name, connections, options, paths))
        out.write("END SPECIALNETS\n")

        # signal nets
        count = len(top_nets) + sum(len(tile_nets) - len(absorbed[name]) for name in tiles)
        expected["nets"] = count
        out.write(f"NETS {count} ;\n")
        net_lines = top["NETS"][1]
        for start, end, text in top_nets:
            head = text.split(" + ", 1)[0]
            if not any(f"( {instance} " in head for instance in tiles):
                out.writelines(net_lines[start:end + 1])
                continue
            name, connections, options, paths = parse_net(text)
            rule = next((option[1] for option in options if option[0] == "NONDEFAULTRULE"), None)
            merged = []
            extra = []
            for instance, pin in connections:
                if instance not in tiles:
                    merged.append((instance, pin))
                    continue
                _, inner_connections, tile_options, tile_paths = tile_nets[port_net[pin]]
                merged += [(f"{instance}/{i}", p) for i, p in inner_connections if i != "PIN"]
                tile_rule = next((option[1] for option in tile_options if option[0] == "NONDEFAULTRULE"), None)
                tile_rule = tile_rule_names.get(tile_rule, tile_rule)
                change = rule_changer(tile_rule, rule)
                for _, path in tile_paths:
                    extra.append(movers[instance].move(path, special=False, rule_change=change))
                extra += pin_patches(tiles[instance], tile_pins[pin][1], change)
            for path in extra:
                paths.append(("NEW" if paths else "ROUTED", path))
            out.write(net_text(name, merged, options, paths))
        for instance in sorted(tiles):
            for name, connections, options, paths in tile_nets:
                pins = [pin for i, pin in connections if i == "PIN"]
                if pins and pins[0] in absorbed[instance]:
                    continue
                options = [[option[0], tile_rule_names.get(option[1], option[1])] + option[2:]
                           if option[0] == "NONDEFAULTRULE" else option for option in options]
                moved = [(kind, movers[instance].move(path, special=False)) for kind, path in paths]
                for pin in pins:
                    for path in pin_patches(tiles[instance], tile_pins[pin][1], None):
                        moved.append(("NEW" if moved else "ROUTED", path))
                out.write(net_text(f"{instance}/{name}",
                                   [(f"{instance}/{i}", p) for i, p in connections if i != "PIN"],
                                   options, moved))
        out.write("END NETS\n")
        out.write("END DESIGN\n")
    os.replace(out_path + ".part", out_path)
    oriented = sum(mover.oriented_vias for mover in movers.values())
    log(f"wrote {out_path} in {time.time() - started:.0f} s: {expected['components']} components, "
        f"{expected['nets']} nets, {tile_connections} tile pins joined, {oriented} vias given an orientation")


def rule_changer(tile_rule, top_rule):
    """Keep each tile segment at its own width once it sits on a net of another rule."""
    if tile_rule == top_rule:
        return None

    def change(taper):
        if taper and taper[0] == "TAPERRULE":
            return taper if taper[1] != top_rule else None
        if taper or tile_rule is None:
            return ["TAPER"] if top_rule is not None else None
        return ["TAPERRULE", tile_rule]
    return change


def pin_patches(placement, shapes, change):
    paths = []
    for layer, x, y, pin_orient, box in shapes:
        u, v = placement.point(x, y)
        rect = rect_under(compose(placement.orient, pin_orient), *box)
        path = [layer, "(", str(u), str(v), ")", "RECT", "("] + [str(value) for value in rect] + [")"]
        paths.append(path)
    return paths


def path_shapes(paths):
    """Boxes of a net's wiring: segments as lines, vias as points, patches as drawn."""
    shapes = []
    for _, path in paths:
        layer = path[0]
        last = None
        index = 0
        while index < len(path):
            word = path[index]
            if word == "RECT":
                dx1, dy1, dx2, dy2 = (int(v) for v in path[index + 2:index + 6])
                shapes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index += 7
                continue
            if word == "(":
                x = last[0] if path[index + 1] == "*" else int(path[index + 1])
                y = last[1] if path[index + 2] == "*" else int(path[index + 2])
                if last is None:
                    shapes.append((layer, x, y, x, y))
                else:
                    shapes.append((layer, min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1])))
                last = (x, y)
            elif last and re.fullmatch(r"(?i)via\w*", word) and layer.startswith("M"):
                # a via in a path climbs from the path's layer to the next
                shapes.append((f"M{int(layer[1:]) + 1}", last[0], last[1], last[0], last[1]))
            index += 1
    return shapes


def log(text):
    print(f"merge_def: {text}", flush=True)


# check

def check(args):
    """Compare the merged DEF's cells, nets and wiring with the two inputs."""
    started = time.time()
    failures = []

    def load(path):
        with open(path) as handle:
            return split_sections(handle.readlines())[1]

    top = load(args.top)
    tile = load(args.tile)
    merged = load(args.output)

    def components(section):
        return {text.split()[1]: text.split()[2] for _, _, text in statements(section[1])}

    def nets(section):
        result = {}
        for _, _, text in statements(section[1]):
            name, connections, _, paths = parse_net(text)
            if name in result:
                failures.append(f"net {name} written twice")
            result[name] = (connections, paths)
        return result

    top_cells = components(top["COMPONENTS"])
    tile_cells = components(tile["COMPONENTS"])
    merged_cells = components(merged["COMPONENTS"])
    tiles = sorted(name for name, master in top_cells.items() if master == args.tile_macro)
    merged_tiles = [name for name in tiles if name not in merged_cells]
    expected_cells = {name: master for name, master in top_cells.items() if name not in merged_tiles}
    for instance in merged_tiles:
        expected_cells.update({f"{instance}/{name}": master for name, master in tile_cells.items()})
    log(f"cells: top {len(top_cells) - len(tiles)} without tiles, tile {len(tile_cells)}, "
        f"merged tiles {len(merged_tiles)}, merged {len(merged_cells)}, expected {len(expected_cells)}")
    if len(merged_cells) != len(top_cells) - len(merged_tiles) + len(merged_tiles) * len(tile_cells):
        failures.append(f"cell count {len(merged_cells)} is not top + {len(merged_tiles)} x tile")
    if merged_cells != expected_cells:
        missing = set(expected_cells) - set(merged_cells)
        extra = set(merged_cells) - set(expected_cells)
        failures.append(f"cells differ: {len(missing)} missing (e.g. {sorted(missing)[:3]}), "
                        f"{len(extra)} extra (e.g. {sorted(extra)[:3]})")
    declared = int(merged["COMPONENTS"][0].split()[1])
    if declared != len(merged_cells):
        failures.append(f"COMPONENTS declares {declared}, holds {len(merged_cells)}")

    top_nets = nets(top["NETS"])
    tile_nets = nets(tile["NETS"])
    merged_nets = nets(merged["NETS"])
    port_net = {pin: name for name, (connections, _) in tile_nets.items() for i, pin in connections if i == "PIN"}
    port_shapes = {text.split()[1]: text.count("+ LAYER ") for _, _, text in statements(tile["PINS"][1])}
    expected = {}
    expected_paths = 0
    used = {instance: set() for instance in merged_tiles}
    for name, (connections, paths) in top_nets.items():
        pins = Counter()
        expected_paths += len(paths)
        for instance, pin in connections:
            if instance in used:
                inner = port_net[pin]
                used[instance].add(inner)
                pins.update((f"{instance}/{i}", p) for i, p in tile_nets[inner][0] if i != "PIN")
                expected_paths += len(tile_nets[inner][1]) + port_shapes[pin]
            else:
                pins[(instance, pin)] += 1
        expected[name] = pins
    for instance in merged_tiles:
        for name, (connections, paths) in tile_nets.items():
            if name in used[instance]:
                continue
            expected[f"{instance}/{name}"] = Counter((f"{instance}/{i}", p) for i, p in connections if i != "PIN")
            expected_paths += len(paths) + sum(port_shapes[p] for i, p in connections if i == "PIN")
    wrong = [name for name in expected if name not in merged_nets or Counter(merged_nets[name][0]) != expected[name]]
    extra = [name for name in merged_nets if name not in expected]
    merged_pins = sum(len(connections) for connections, _ in merged_nets.values())
    merged_paths = sum(len(paths) for _, paths in merged_nets.values())
    log(f"nets: merged {len(merged_nets)}, expected {len(expected)}, pins {merged_pins} "
        f"(expected {sum(sum(c.values()) for c in expected.values())}), wiring paths {merged_paths} "
        f"(expected {expected_paths})")
    if wrong:
        failures.append(f"{len(wrong)} nets with missing or changed pins (e.g. {wrong[:3]})")
    if extra:
        failures.append(f"{len(extra)} nets not expected (e.g. {extra[:3]})")
    if merged_paths != expected_paths:
        failures.append(f"wiring paths {merged_paths}, expected {expected_paths}")
    declared = int(merged["NETS"][0].split()[1])
    if declared != len(merged_nets):
        failures.append(f"NETS declares {declared}, holds {len(merged_nets)}")
    leftover = [name for name, (connections, _) in merged_nets.items()
                if any(i in merged_tiles for i, _ in connections)]
    if leftover:
        failures.append(f"{len(leftover)} nets still reach a merged tile macro (e.g. {leftover[:3]})")

    # The tile's wiring must meet the top's at each joined pin, within a pin's
    # width, so that a wrong placement or orientation shows as an open here.
    boxes = {}
    tile_size = read_lef_sizes([args.tile_lef], 1000)[args.tile_macro]
    for _, _, text in statements(top["COMPONENTS"][1]):
        words = text.split()
        if words[1] in merged_tiles:
            x, y = int(words[words.index("(") + 1]), int(words[words.index("(") + 2])
            width, height = tile_size
            if words[words.index(")") + 1] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[words[1]] = (x, y, x + width, y + height)
    reach = 24
    joined = apart = unrouted = 0
    examples = []
    for name, (connections, paths) in top_nets.items():
        reached = [instance for instance, _ in connections if instance in boxes]
        if not reached:
            continue
        if not paths:
            unrouted += len(reached)
            continue
        top_shapes = path_shapes(paths)
        # the merge writes the top's wiring first and the tiles' after it
        tile_shapes = path_shapes(merged_nets[name][1][len(paths):])
        for instance in reached:
            x1, y1, x2, y2 = boxes[instance]
            inside = [shape for shape in tile_shapes
                      if shape[1] <= x2 and shape[3] >= x1 and shape[2] <= y2 and shape[4] >= y1]
            if any(a[0] == b[0] and a[1] - reach <= b[3] and b[1] - reach <= a[3]
                   and a[2] - reach <= b[4] and b[2] - reach <= a[4]
                   for a in inside for b in top_shapes):
                joined += 1
            else:
                apart += 1
                if len(examples) < 3:
                    examples.append(f"{name} at {instance}")
    log(f"joined pins: {joined} where the two levels' wiring meets, {apart} where it does not, "
        f"{unrouted} with no top wiring")
    if apart:
        failures.append(f"{apart} joined pins where the levels' wiring does not meet (e.g. {examples})")

    top_special = {name: len(paths) for name, (_, paths) in nets(top["SPECIALNETS"]).items()}
    tile_special = {name: len(paths) for name, (_, paths) in nets(tile["SPECIALNETS"]).items()}
    merged_special = {name: len(paths) for name, (_, paths) in nets(merged["SPECIALNETS"]).items()}
    for name in POWER_NETS:
        want = top_special.get(name, 0) + len(merged_tiles) * tile_special.get(name, 0)
        log(f"{name}: {merged_special.get(name, 0)} wiring paths, expected {want}")
        if merged_special.get(name, 0) != want:
            failures.append(f"{name} has {merged_special.get(name, 0)} wiring paths, expected {want}")

    for failure in failures:
        log(f"FAIL {failure}")
    log(f"check {'failed' if failures else 'passed'} in {time.time() - started:.0f} s")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="routed DEF of the top level")
    parser.add_argument("--tile", required=True, help="routed DEF of the tile")
    parser.add_argument("--tile-lef", required=True, help="abstract of the tile")
    parser.add_argument("--tile-macro", default="sad_tile")
    parser.add_argument("--tiles", nargs="*", help="instances to merge, all when left out")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--output", required=True)
    parser.add_argument("--check-only", action="store_true", help="check an existing merged DEF")
    args = parser.parse_args()
    try:
        if not args.check_only:
            merge(args)
        ok = check(args)
    except (MergeError, OSError, KeyError, ValueError, IndexError) as error:
        log(f"FAIL {type(error).__name__}: {error}")
        return 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
