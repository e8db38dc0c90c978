#!/usr/bin/env python3
"""Which places of the die the sign-off's sampled DRC windows cover.

Each RUN is the --out folder of a sign-off run with the drc check. Its
drc/window*.gds clips carry the whole die's outline, so a window's box is
taken from the via layers, which the clip cuts at the window's edge. Each
PLACE is NAME=X,Y in um. Run it with the Python that has the klayout module.
"""
import argparse
import glob
import os
import sys

import klayout.db as db

VIA_LAYERS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0)}
WINDOW_UM = 10.0


def window_boxes(run):
    boxes = []
    for path in sorted(glob.glob(os.path.join(run, 'drc', 'window*.gds'))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in VIA_LAYERS:
                region = db.Region(top.begin_shapes_rec(index))
                if not region.is_empty():
                    box += region.bbox().to_dtype(layout.dbu)
        boxes.append((os.path.basename(path), box))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('runs', nargs='+', help='sign-off --out folders')
    parser.add_argument('--place', action='append', default=[], help='NAME=X,Y in um')
    args = parser.parse_args()

    places = []
    for entry in args.place:
        name, _, point = entry.partition('=')
        try:
            x, y = (float(value) for value in point.split(','))
        except ValueError:
            sys.exit(f'drc_windows: unparsed place {entry}')
        places.append((name, x, y))

    covered = set()
    for run in args.runs:
        boxes = window_boxes(run)
        if not boxes:
            sys.exit(f'drc_windows: no window clips under {run}/drc')
        empty = [name for name, box in boxes if box.empty()]
        print(f'{run}: {len(boxes)} windows, {len(empty)} without vias and left out')
        for name, box in boxes:
            if not box.empty():
                covered.add((int(box.center().x // WINDOW_UM), int(box.center().y // WINDOW_UM)))
        for place, x, y in places:
            hits = [name for name, box in boxes
                    if not box.empty() and box.left <= x <= box.right and box.bottom <= y <= box.top]
            print(f'  {place} ({x}, {y}): ' + (f'drawn, {", ".join(hits)}' if hits else 'not drawn'))
    print(f'all runs: {len(covered)} distinct windows')
    return 0


if __name__ == '__main__':
    sys.exit(main())
