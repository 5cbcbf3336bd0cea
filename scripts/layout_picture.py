#!/usr/bin/env python3
# =============================================================================
# layout_picture.py : small PNG of a placed or routed DEF
# =============================================================================

import argparse
import re
import struct
import sys
import zlib


def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        text = open(name).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def read_def(def_file, sizes, skip=None):
    text = open(def_file).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells, macros = [], []
    for master, x, y, orient in re.findall(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        if master not in sizes:
            sys.exit(f"layout_picture.py: no LEF size for {master}")
        if skip and re.match(skip, master):
            continue
        width, height, block = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        box = (float(x) / units, float(y) / units, width, height)
        (macros if block else cells).append(box)
    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for x, y in re.findall(r"\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1)):
            pins.append((float(x) / units, float(y) / units))
    return die, cells, macros, pins


def write_png(name, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(name, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--skip", help="masters left out, as a regular expression (fill, taps)")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, cells, macros, pins = read_def(arguments.def_file, sizes, arguments.skip)
    scale = arguments.width / (die[2] - die[0])
    width = arguments.width
    height = int((die[3] - die[1]) * scale) + 1

    # cell area over bins of 4 x 4 pixels
    bin_size = 4
    columns, rows = width // bin_size + 1, height // bin_size + 1
    coverage = [[0.0] * columns for _ in range(rows)]
    for x, y, w, h in cells:
        column = min(columns - 1, int((x + w / 2 - die[0]) * scale) // bin_size)
        row = min(rows - 1, int((die[3] - y - h / 2) * scale) // bin_size)
        coverage[row][column] += w * h * (scale / bin_size) ** 2

    pixels = []
    for row in range(height):
        line = []
        for column in range(width):
            shade = min(1.0, coverage[row // bin_size][column // bin_size])
            line += [int(255 - 190 * shade), int(255 - 150 * shade), int(255 - 40 * shade)]
        pixels.append(line)

    # macros, then pins
    for x, y, w, h in macros:
        x0, x1 = int((x - die[0]) * scale), int((x + w - die[0]) * scale)
        y0, y1 = int((die[3] - y - h) * scale), int((die[3] - y) * scale)
        for row in range(max(0, y0), min(height, y1 + 1)):
            for column in range(max(0, x0), min(width, x1 + 1)):
                edge = row in (y0, y1) or column in (x0, x1)
                pixels[row][3 * column:3 * column + 3] = [40, 40, 40] if edge else [150, 150, 150]
    for x, y in pins:
        column = min(width - 1, max(0, int((x - die[0]) * scale)))
        row = min(height - 1, max(0, int((die[3] - y) * scale)))
        pixels[row][3 * column:3 * column + 3] = [200, 30, 30]

    write_png(arguments.png, width, height, pixels)


if __name__ == "__main__":
    main()
