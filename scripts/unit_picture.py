#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG: macros as boxes, registers coloured by their unit."""
import argparse
import re
import struct
import zlib

import numpy as np

UNITS = [
    ("u_input_side/u_linebuf_ref", (235, 110, 110)),
    ("u_input_side/u_linebuf_alt1", (240, 170, 70)),
    ("u_input_side/u_linebuf_alt2", (220, 220, 90)),
    ("u_input_side/u_linebuf_alt3", (150, 210, 90)),
    ("u_input_side", (90, 200, 220)),
    ("u_read_capture", (230, 120, 230)),
    ("u_output_fifo", (250, 250, 250)),
    ("u_patch", (170, 110, 240)),
    ("u_", (120, 150, 250)),
]
BACKGROUND = (20, 20, 24)
OTHER_CELL = (110, 110, 110)
MACRO_FILL = {"sad_tile": (40, 70, 110), "fakeram_256x64": (35, 95, 55)}
MACRO_EDGE = (200, 200, 200)
AREA_EDGE = (255, 60, 60)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def components(def_path):
    units = 1000.0
    die = None
    inside = False
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    name = name.replace("\\", "").replace(".", "/")
                    yield die, name, master, float(x) / units, float(y) / units, orient


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, for their sizes")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--placement", help="placement table, whose areas are drawn as outlines")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    image = None
    scale = args.scale
    macros = []
    cells = 0
    for die, name, master, x, y, orient in components(args.def_file):
        if image is None:
            width = int(die[0] * scale) + 1
            height = int(die[1] * scale) + 1
            image = np.zeros((height, width, 3), dtype=np.uint8)
            image[:, :] = BACKGROUND
        if master in sizes:
            macros.append((master, x, y, orient))
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        colour = OTHER_CELL
        for prefix, unit_colour in UNITS:
            if name.startswith(prefix) and "DFF" in name:
                colour = unit_colour
                break
        column = int(x * scale)
        row = image.shape[0] - 1 - int(y * scale)
        image[max(row - 1, 0):row + 1, column:column + 2] = colour
        cells += 1

    # macros on top, turned boxes for R90 and R270
    for master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, right = int(x * scale), int((x + width) * scale)
        top, bottom = image.shape[0] - 1 - int((y + height) * scale), image.shape[0] - 1 - int(y * scale)
        image[top:bottom, left:right] = MACRO_FILL.get(master, (80, 80, 80))
        image[top:bottom, [left, right - 1]] = MACRO_EDGE
        image[[top, bottom - 1], left:right] = MACRO_EDGE

    # the placement table's areas as outlines
    areas = 0
    if args.placement:
        for line in open(args.placement):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            x_low, y_low, x_high, y_high = (float(value) for value in fields[1:5])
            left, right = int(x_low * scale), int(x_high * scale)
            top, bottom = image.shape[0] - 1 - int(y_high * scale), image.shape[0] - 1 - int(y_low * scale)
            image[top:bottom + 1, [left, right]] = AREA_EDGE
            image[[top, bottom], left:right + 1] = AREA_EDGE
            areas += 1

    write_png(args.output, image)
    print(f"{args.output}: {len(macros)} macros, {cells} cells, {areas} areas, {image.shape[1]} x {image.shape[0]} pixels")


if __name__ == "__main__":
    main()
