#!/usr/bin/env python3
"""Draw a routed layout from its GDS, showing only the chosen routing layers."""
import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) for the colours")
    parser.add_argument("--show", default="20,25,30,35,40,45,50,55,60",
                        help="GDS layers to draw (the kit's M2 to M6 and their vias); the cells' own layers and "
                        "the supply mesh above would cover the rest")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    view.zoom_fit()

    shown = {int(number) for number in args.show.split(",")}
    left_out = 0
    for layer in view.each_layer():
        if layer.source_layer not in shown:
            layer.visible = False
            left_out += 1

    box = view.active_cellview().cell.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {args.width} x {height}, {left_out} layers left out")


if __name__ == "__main__":
    main()
