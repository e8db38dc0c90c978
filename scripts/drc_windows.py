#!/usr/bin/env python3
"""Which windows of a level's die the sign-off's sampled DRC runs checked, and the signal wires in them."""
import argparse
import collections
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

# The sign-off's window size and the margin its clips carry around a window
WINDOW_UM = 10.0
MARGIN_UM = 0.6
VIA_LAYERS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0), (95, 0)}
SHOWN = 4
RAN_ON = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def fail(message):
    sys.exit('drc_windows: ' + message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


class Grid:
    def __init__(self, die):
        self.die = die
        self.columns = math.ceil(die.width() / WINDOW_UM)
        self.rows = math.ceil(die.height() / WINDOW_UM)
        self.pitch_x = die.width() / self.columns
        self.pitch_y = die.height() / self.rows

    @property
    def total(self):
        return self.columns * self.rows

    def window(self, column, row):
        left, bottom = self.die.left + column * self.pitch_x, self.die.bottom + row * self.pitch_y
        return db.DBox(left, bottom, left + self.pitch_x, bottom + self.pitch_y)

    def locate(self, x, y):
        """(column, row) of a point, or None outside the die. The top and right edges belong to the last window."""
        if not (self.die.left <= x <= self.die.right and self.die.bottom <= y <= self.die.top):
            return None
        column = min(int((x - self.die.left) / self.pitch_x), self.columns - 1)
        row = min(int((y - self.die.bottom) / self.pitch_y), self.rows - 1)
        return column, row


class Level:
    """The released GDS, its window grid and the vias that the sign-off's clip of each window holds."""

    def __init__(self, path):
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            fail(f'{path} is not a readable layout: {error}')
        tops = self.layout.top_cells()
        if len(tops) != 1:
            fail(f'{path} has {len(tops)} top cells ({", ".join(cell.name for cell in tops)}), and one is needed')
        self.top = tops[0]
        if self.top.dbbox().empty():
            fail(f'{path}: the top cell {self.top.name} holds no shapes')
        self.grid = Grid(self.top.dbbox())
        self.vias = [index for index in self.layout.layer_indexes()
                     if (self.layout.get_info(index).layer, self.layout.get_info(index).datatype) in VIA_LAYERS]
        self.boxes = {}

    def via_box(self, place):
        """The box of the vias that touch the window with its margin. The clip writes these whole."""
        if place not in self.boxes:
            zone = self.grid.window(*place).enlarged(MARGIN_UM, MARGIN_UM).to_itype(self.layout.dbu)
            box = db.DBox()
            for index in self.vias:
                region = db.Region()
                region.insert(self.top.begin_shapes_rec_touching(index, zone))
                if not region.is_empty():
                    box += region.bbox().to_dtype(self.layout.dbu)
            self.boxes[place] = box
        return self.boxes[place]


def read_wires(path, grid):
    """Signal wire segments of the DEF's NETS section, counted per window at their midpoints."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    section = re.search(r'^NETS\s+(\d+)\s*;\s*$(.*?)^END NETS\s*$', text, re.M | re.S)
    if not units or not section:
        fail(f'{path} has no UNITS DISTANCE MICRONS or no NETS section')
    scale = int(units[1])

    counts = collections.Counter()
    outside = nets = 0
    for entry in re.split(r'\s;\s*$', section[2], flags=re.M):
        if not entry.strip():
            continue
        nets += 1
        if re.search(r'\+\s+USE\s+(POWER|GROUND)\b', entry):
            continue
        for x0, y0, x1, y1 in segments(entry, path):
            place = grid.locate((x0 + x1) / 2 / scale, (y0 + y1) / 2 / scale)
            if place is None:
                outside += 1
            else:
                counts[place] += 1
    if nets != int(section[1]):
        fail(f'{path}: NETS says {section[1]} nets, and {nets} were read')
    if outside:
        fail(f'{path}: {outside} wire segments lie outside the GDS die box {grid.die}')
    return counts


def segments(entry, path):
    """(x0, y0, x1, y1) in DEF units of each drawn wire of one NETS entry. Vias, patches and virtual hops are left out."""
    tokens = re.findall(r'\([^)]*\)|[^\s()]+', entry)
    routing, last, drawn = False, None, True
    words = iter(tokens)
    for word in words:
        if word == '+':
            routing = next(words, '') in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
            if routing:
                next(words, None)
                last, drawn = None, True
            continue
        if not routing:
            continue
        if word == 'NEW':
            next(words, None)
            last, drawn = None, True
        elif word.startswith('('):
            values = word[1:-1].split()
            if len(values) not in (2, 3) or last is None and '*' in values[:2]:
                fail(f'{path}: unparsed point {word} in net {entry.split()[1]}')
            try:
                x = last[0] if values[0] == '*' else int(values[0])
                y = last[1] if values[1] == '*' else int(values[1])
            except ValueError:
                fail(f'{path}: unparsed point {word} in net {entry.split()[1]}')
            if last is not None and drawn and (x, y) != last:
                if x != last[0] and y != last[1]:
                    fail(f'{path}: a diagonal wire from {last} to {(x, y)} in net {entry.split()[1]}')
                yield (*last, x, y)
            last, drawn = (x, y), True
        elif word == 'RECT':
            next(words, None)
        elif word == 'VIRTUAL':
            drawn = False
        elif word in ('MASK', 'TAPERRULE', 'STYLE'):
            next(words, None)
        elif word == 'TAPER' or last is not None and re.fullmatch(r'[\w.\[\]$]+', word):
            # a via name after a point: the path goes on from the same place on another layer
            pass
        else:
            fail(f'{path}: unparsed word {word} in net {entry.split()[1]}')


def clip_vias(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return None, f'unreadable ({error})'
    box = db.DBox()
    for top in layout.top_cells():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in VIA_LAYERS:
                box += top.dbbox_per_layer(index)
    return box, None


def clip_window(path, level, tolerance):
    """(column, row) of one clip, or (None, reason). Only windows whose margin reaches the clip's vias are tried."""
    box, problem = clip_vias(path)
    if problem:
        return None, problem
    if box.empty():
        return None, 'holds no vias'
    grid, reach = level.grid, MARGIN_UM + 2 * tolerance + 0.5
    near = [(column, row) for column in range(grid.columns) for row in range(grid.rows)
            if box.inside(grid.window(column, row).enlarged(reach, reach))]
    matches = [place for place in near if same_box(level.via_box(place), box, tolerance)]
    if len(matches) == 1:
        return matches[0], None
    if matches:
        return None, f'vias span {box}, as in windows {", ".join(map(str, matches))}'
    return None, f'vias span {box}, and no window of the release GDS has them'


def same_box(one, other, tolerance):
    if one.empty() or other.empty():
        return False
    return max(abs(one.left - other.left), abs(one.bottom - other.bottom),
               abs(one.right - other.right), abs(one.top - other.top)) <= tolerance


def run_gds(run, report, top, given):
    """(the SHA-256 of the GDS that the run checked, where it came from), or (None, reason)."""
    inputs = report.get('inputs') or {}
    if given:
        if not os.path.isfile(given):
            return None, f'no file {given}'
        digest = sha256(given)
        whole = os.path.abspath(given).replace(os.sep, '/')
        recorded = [(name, value) for name, value in inputs.items() if whole.endswith('/' + name.lstrip('/'))]
        for name, value in recorded:
            if value != digest:
                return None, f'{given} is not the file the run read (report.json has another checksum for {name})'
        return digest, given
    own = [name for name in inputs if name.lower().endswith('.gds')
           and (top in name.split('/') or os.path.splitext(os.path.basename(name))[0] == top)]
    if len(own) != 1:
        return None, (f'report.json names {len(own)} GDS files of {top} among its inputs; '
                      f'give the run as {run}=GDS')
    return inputs[own[0]], f'{own[0]} in report.json'


def read_run(run, given, level, reference, tolerance):
    """(clips by window, the GDS's source, reasons to refuse the run)."""
    top, grid, reasons = level.top.name, level.grid, []
    try:
        report = json.load(open(os.path.join(run, 'report.json')))
    except (OSError, ValueError) as error:
        return {}, None, [f'no readable report.json ({error})']
    if not isinstance(report, dict):
        return {}, None, ['report.json holds no sign-off report']

    drc = report.get('checks', {}).get('drc')
    if drc is None:
        reasons.append('report.json has no drc check')
    elif drc.get('status') != 'pass':
        reasons.append(f'the drc check did not pass (status {drc.get("status")})')
    if report.get('top') not in (None, top):
        reasons.append(f'the run checked {report.get("top")}, and the GDS holds {top}')

    # Find the run's own GDS by the top it names, because a top's inputs also hold its macros' GDS.
    digest, source = run_gds(run, report, report.get('top') or report.get('name') or top, given)
    if digest is None:
        reasons.append(source)
    elif digest != reference:
        reasons.append(f'its GDS ({source}) has SHA-256 {digest[:16]}..., the release {reference[:16]}...')

    clips = sorted(glob.glob(os.path.join(run, 'drc', 'window*.gds')),
                   key=lambda path: int(re.sub(r'\D', '', os.path.basename(path)) or 0))
    if not clips:
        reasons.append(f'no window clips under {run}/drc')
    drawn = re.search(RAN_ON, ' '.join((drc or {}).get('notes', [])))
    ran, total = (int(drawn[1]), int(drawn[2])) if drawn else (grid.total, grid.total)
    if clips and (ran, total) != (len(clips), grid.total):
        reasons.append(f'report.json gives {ran} of {total} windows, and there are {len(clips)} clips '
                       f'of the grid\'s {grid.total}')

    windows, misfits = collections.defaultdict(list), []
    for path in clips:
        place, problem = clip_window(path, level, tolerance)
        if problem:
            misfits.append(f'{os.path.basename(path)} {problem}')
        else:
            windows[place].append(os.path.basename(path))
    reasons += misfits[:SHOWN]
    if len(misfits) > SHOWN:
        reasons.append(f'and {len(misfits) - SHOWN} more clips that fit no window')
    for place, names in sorted(windows.items()):
        if len(names) > 1:
            reasons.append(f'{", ".join(names)} are all window {place}')
    return windows, source, reasons


def parse_place(entry):
    name, _, point = entry.partition('=')
    try:
        x, y = (float(value) for value in point.split(','))
    except ValueError:
        fail(f'unparsed place {entry}')
    return name, x, y


def share(count, windows):
    text = f'{count} segment' + 's' * (count != 1)
    return f'{text}, {count / windows:.2f} per window' if windows else text


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=(
        'A run is refused when its drc check did not pass, when the GDS it checked differs from --gds, or when '
        'its clips are missing or fit no window. Refused runs are listed and left out of the counts, and the '
        'exit status is then 1.'))
    parser.add_argument('runs', nargs='+', metavar='RUN[=GDS]', help=(
        'sign-off --out folder. Its GDS is found among the inputs of its report.json, or RUN=GDS names the '
        'file to checksum instead'))
    parser.add_argument('--gds', required=True, help="the level's released GDS, which gives the die box and "
                        'the SHA-256 every run must match')
    parser.add_argument('--def', dest='def_path', metavar='DEF',
                        help="the level's final DEF (default: the .def beside --gds)")
    parser.add_argument('--place', action='append', default=[], metavar='NAME=X,Y', help='NAME=X,Y in um')
    parser.add_argument('--tolerance', type=float, default=0.005, metavar='UM', help=(
        "how far a clip's via box may stray from that of the release GDS's vias around its window "
        '(default 0.005)'))
    args = parser.parse_args()

    places = [parse_place(entry) for entry in args.place]
    def_path = args.def_path or os.path.splitext(args.gds)[0] + '.def'
    level = Level(args.gds)
    top, grid = level.top.name, level.grid
    reference = sha256(args.gds)
    wires = read_wires(def_path, grid)
    print(f'level {top}: die {grid.die.width():g} x {grid.die.height():g} um, {grid.columns} x {grid.rows} windows '
          f'of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um, {grid.total} in all')
    print(f'release GDS {args.gds}, SHA-256 {reference}')

    covered, refused, drawn_by = set(), [], collections.defaultdict(list)
    for entry in args.runs:
        run, _, given = entry.partition('=')
        run = run.rstrip('/')
        windows, source, reasons = read_run(run, given, level, reference, args.tolerance)
        if reasons:
            refused.append((run, reasons))
            continue
        covered |= windows.keys()
        print(f'{run}: drc passed, GDS from {source}, {len(windows)} of {grid.total} windows')
        for place, names in windows.items():
            drawn_by[place] += [f'{run} ({name})' for name in names]

    for name, x, y in places:
        place = grid.locate(x, y)
        if place is None:
            print(f'  {name} ({x:g}, {y:g}): off the die')
            continue
        runs = drawn_by.get(place)
        print(f'  {name} ({x:g}, {y:g}), window {place}: ' + (f'drawn by {", ".join(runs)}' if runs else 'not drawn'))

    every = {(column, row) for column in range(grid.columns) for row in range(grid.rows)}
    missed = every - covered
    print(f'all runs: {len(covered)} of {grid.total} windows')
    print(f'signal wires ({def_path}, NETS): {share(sum(wires.values()), 0)}')
    print(f'  in the {len(covered)} covered windows: {share(sum(wires[place] for place in covered), len(covered))}')
    print(f'  in the {len(missed)} windows no draw reached: {share(sum(wires[place] for place in missed), len(missed))}')

    for run, reasons in refused:
        print(f'REFUSED {run}:')
        for reason in reasons:
            print(f'  {reason}')
    return 1 if refused else 0


if __name__ == '__main__':
    sys.exit(main())
