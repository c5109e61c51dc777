#!/usr/bin/env python3
# ============================================================================
# congestion_picture.py   Picture of global route usage by gcell
# ============================================================================

import argparse
import struct
import sys
import zlib

import numpy as np

# Usage over capacity, in the larger of the two directions, to colour
SCALE = [
    (0.00, (20, 24, 60)),
    (0.50, (30, 90, 170)),
    (0.80, (60, 170, 90)),
    (0.95, (240, 210, 40)),
    (1.00, (250, 130, 20)),
]
OVERFLOW = (230, 20, 20)
BLOCKED = (70, 70, 70)
OUTLINE = (255, 255, 255)
KEEPOUT = (200, 200, 200)


def read_table(path):
    header = {"macro": [], "keepout": []}
    rows = []
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                key, *values = line[1:].split()
                values = [float(value) for value in values]
                if key in ("macro", "keepout"):
                    header[key].append(values)
                else:
                    header[key] = values
            elif line[0].isdigit():
                rows.append([float(value) for value in line.split()])
    if not rows or "x" not in header or "y" not in header:
        sys.exit(f"congestion_picture: {path} has no gcell table")
    return header, np.array(rows)


def colour(ratio):
    if ratio > 1.0:
        return OVERFLOW
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("picture")
    parser.add_argument("--pixels", type=int, default=2, help="pixels for each gcell")
    arguments = parser.parse_args()

    header, rows = read_table(arguments.table)
    xs, ys = np.array(header["x"]), np.array(header["y"])
    columns, gcell_rows = len(xs) - 1, len(ys) - 1
    scale = arguments.pixels
    image = np.zeros((gcell_rows * scale, columns * scale, 3), dtype=np.uint8)

    overflowed = 0
    for column, row, h_cap, h_use, v_cap, v_use in rows:
        ratios = [use / cap for cap, use in ((h_cap, h_use), (v_cap, v_use)) if cap > 0]
        over = (h_use > h_cap) or (v_use > v_cap)
        overflowed += over
        if over:
            pixel = OVERFLOW
        elif not ratios:
            pixel = BLOCKED
        else:
            pixel = colour(max(ratios))
        top = (gcell_rows - 1 - int(row)) * scale
        left = int(column) * scale
        image[top:top + scale, left:left + scale] = pixel

    # Outlines in gcell coordinates, north up
    def to_pixel_x(x):
        return min(int(np.searchsorted(xs, x, side="right") - 1) * scale, image.shape[1] - 1)

    def to_pixel_y(y):
        return min((gcell_rows - int(np.searchsorted(ys, y, side="right"))) * scale + scale - 1, image.shape[0] - 1)

    for x0, x1 in header["keepout"]:
        for x in (x0, x1):
            image[:, to_pixel_x(x)] = KEEPOUT
    for x0, y0, x1, y1 in header["macro"]:
        left, right = to_pixel_x(x0), to_pixel_x(x1)
        top, bottom = to_pixel_y(y1), to_pixel_y(y0)
        image[top, left:right + 1] = OUTLINE
        image[bottom, left:right + 1] = OUTLINE
        image[top:bottom + 1, left] = OUTLINE
        image[top:bottom + 1, right] = OUTLINE

    write_png(arguments.picture, image)
    print(f"congestion_picture: {columns} x {gcell_rows} gcells, {overflowed} over capacity, {arguments.picture}")


if __name__ == "__main__":
    main()
