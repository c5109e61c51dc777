#!/usr/bin/env python3
# ============================================================================
# spare_picture.py   Placement picture with the spare cells marked
# ============================================================================

import argparse
import re

import numpy as np

from congestion_picture import write_png

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")

BACKGROUND = (12, 14, 24)
CELL = (150, 160, 190)
MACRO = (170, 190, 110)
MACRO_EDGE = (240, 250, 200)
SPARE = (250, 40, 40)
SPARE_FLOP = (40, 210, 255)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units, die, components = 1000, None, []
    with open(path) as lines:
        for line in lines:
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, _ = match.groups()
                components.append((name, master, int(x), int(y)))
                continue
            if die is None and (match := DIEAREA.match(line)):
                die = [int(value) for value in match.groups()]
            elif match := UNITS.match(line):
                units = int(match.group(1))
    if die is None or not components:
        raise SystemExit(f"spare_picture: {path} has no die area or no placed components")
    return units, die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels for each um")
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    units, (x0, y0, x1, y1), components = read_def(arguments.def_path)
    scale = arguments.scale / units
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    density = np.zeros((height, width))
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def pixel_box(x, y, w, h):
        left, right = int((x - x0) * scale), int((x + w * units - x0) * scale)
        top, bottom = height - 1 - int((y + h * units - y0) * scale), height - 1 - int((y - y0) * scale)
        return max(left, 0), min(right, width - 1), max(top, 0), min(bottom, height - 1)

    # Cell area by pixel, fill and tap cells left out
    spares, macros = [], []
    for name, master, x, y in components:
        if master not in sizes:
            raise SystemExit(f"spare_picture: no LEF size for {master}")
        w, h = sizes[master]
        if name.startswith("spare_"):
            spares.append((master, x, y, w, h))
        elif w > 10 and h > 10:
            macros.append((x, y, w, h))
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            left, right, top, bottom = pixel_box(x, y, w, h)
            density[top:bottom + 1, left:right + 1] += w * h
    shade = np.clip(density / max(density.max(), 1e-9) * 1.6, 0, 1)[..., None]
    image[:] = (np.array(BACKGROUND) * (1 - shade) + np.array(CELL) * shade).astype(np.uint8)

    for x, y, w, h in macros:
        left, right, top, bottom = pixel_box(x, y, w, h)
        image[top:bottom + 1, left:right + 1] = MACRO
        image[top, left:right + 1] = image[bottom, left:right + 1] = MACRO_EDGE
        image[top:bottom + 1, left] = image[top:bottom + 1, right] = MACRO_EDGE

    # Spare cells grown to at least 3 pixels so that each group shows
    for master, x, y, w, h in spares:
        left, right, top, bottom = pixel_box(x, y, w, h)
        right, top = max(right, left + 2), min(top, bottom - 2)
        image[top:bottom + 1, left:right + 1] = SPARE_FLOP if master.startswith("SDF") else SPARE

    write_png(arguments.picture, image)
    flops = sum(1 for spare in spares if spare[0].startswith("SDF"))
    print(f"spare_picture: {len(spares)} spare cells ({flops} flip-flops) on {width} x {height} pixels, {arguments.picture}")


if __name__ == "__main__":
    main()
