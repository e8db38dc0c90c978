#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's cell layouts merged in and the pins drawn as metal."""
import argparse
import os
import re

import klayout.db as db

DRAWN, PIN = 0, 251


def component_masters(def_file):
    text = open(def_file).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    return set(re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M)) if section else set()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="^$", help="cells that may stay without a layout (regular expression)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # LEF paths are given whole: the reader takes a relative one from the
    # DEF's folder, and a stream without them loses its vias, or places a
    # rotated block as an empty macro, off by its size.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"{args.def_file} has no cell {args.top}")

    # The placed cells take their drawn layouts in place of LEF shapes, each
    # from the first file that holds it. A block brings its own copies of the
    # cells inside it, which come in as NAME$1.
    masters = component_masters(args.def_file)
    missing = set(masters)
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        for name in sorted(missing):
            cell = source.cell(name)
            if cell is not None:
                target = layout.cell(name)
                target.clear()
                target.copy_tree(cell)
                missing.discard(name)
    missing = sorted(name for name in missing if not re.fullmatch(args.allow_empty, name))
    if missing:
        raise SystemExit(f"no layout for {len(missing)} cells, such as {missing[0]}")

    # The DEF's pins come out on the pin datatype alone. A copy on the drawing
    # datatype makes them metal for the DRC deck and for the wires that the
    # level above brings to them.
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN:
            continue
        shapes = top.shapes(index)
        top.shapes(layout.layer(info.layer, DRAWN)).insert(shapes)
        copied += shapes.size()

    # no timestamps, so that the same layout streams to the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"{args.output}: {len(masters)} masters, {copied} pin shapes drawn as metal")


if __name__ == "__main__":
    main()
