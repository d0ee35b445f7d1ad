#!/usr/bin/env python3
"""Draw the placed cells of a routed nextpnr-ecp5 JSON as a small PNG, coloured by unit."""
import json
import re
import struct
import sys
import zlib

SCALE = 4

# first matching prefix of the cell name gives the unit
UNITS = [
    ("channel 0", r"engine\..*g_channel\[0\]", (230, 60, 60)),
    ("channel 1", r"engine\..*g_channel\[1\]", (240, 150, 40)),
    ("channel 2", r"engine\..*g_channel\[2\]", (60, 110, 230)),
    ("channel 3", r"engine\..*g_channel\[3\]", (60, 190, 220)),
    ("engine, shared", r"engine\.", (150, 150, 150)),
    ("port A", r"port_a\.", (200, 60, 200)),
    ("port B", r"port_b\.", (40, 170, 80)),
    ("trigger stream", r"trigger_stream\.", (120, 60, 20)),
    ("bus crossing", r"bus_crossing\.", (0, 0, 0)),
    ("clocking unit", r"clock_unit\.", (240, 220, 0)),
    ("trace FIFO", r"trace_fifo\.", (120, 0, 160)),
    ("host port", r"host_port\.", (255, 120, 180)),
    ("trace store", r"trace_store\.", (90, 90, 0)),
]
OTHER = (200, 200, 200)
BACKGROUND = (255, 255, 255)


def unit_colour(name):
    for _, pattern, colour in UNITS:
        if re.match(pattern, name):
            return colour
    return OTHER


def unit_label(name):
    for label, pattern, _ in UNITS:
        if re.match(pattern, name):
            return label
    return "other"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(c for pixel in pixels[y] for c in pixel) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py <routed json> <png>")
    design = json.load(open(sys.argv[1]))
    placed = []
    units = {}
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
            if match:
                placed.append((int(match.group(1)), int(match.group(2)), unit_colour(name)))
                units.setdefault(unit_label(name), []).append((int(match.group(1)), int(match.group(2))))
    if not placed:
        sys.exit("placement_png: no placed cells in the JSON")

    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]

    # later cells in one tile overwrite earlier ones, so one colour per tile
    for x, y, colour in placed:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour

    write_png(sys.argv[2], width, height, pixels)
    print("Unit              Cells  Centre X,Y   Columns   Rows")
    for label, _, _ in UNITS + [("other", "", OTHER)]:
        sites = units.get(label, [])
        if not sites:
            continue
        xs, ys = [x for x, _ in sites], [y for _, y in sites]
        centre = f"{sum(xs) // len(xs)},{sum(ys) // len(ys)}"
        print(f"{label:<16} {len(sites):>6}  {centre:<11}  {min(xs):>3}-{max(xs):<3}  {min(ys):>3}-{max(ys):<3}")

if __name__ == "__main__":
    main()
