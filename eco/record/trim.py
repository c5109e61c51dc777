#!/usr/bin/env python3
# ============================================================================
# trim.py   Wires of a net cut back at the pins that leave it
# ============================================================================

import argparse
import pathlib
import re
import sys

# A wire's piece, or a via, is taken for the pin's when a point of it lies
# within this distance of the pin's shapes on its layer, in database units
REACH = 10
PIN_LAYERS = ("M1", "M2")
# The metal layers that each via joins
VIA_LAYERS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3")}


def read_lef_shapes(paths):
    """{master: (width, height, {pin: [(layer, x0, y0, x1, y1), ...]})} of
    the M1 and M2 shapes of every pin, in microns."""
    macros = {}
    for path in paths:
        master = pin = layer = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                macros[master] = [0.0, 0.0, {}]
            elif words[0] == "SIZE" and master:
                macros[master][0], macros[master][1] = float(words[1]), float(words[3])
            elif words[0] == "PIN" and master:
                pin = words[1]
                macros[master][2].setdefault(pin, [])
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer in PIN_LAYERS:
                x0, y0, x1, y1 = map(float, words[1:5])
                macros[master][2][pin].append((layer, x0, y0, x1, y1))
            elif words[0] == "POLYGON" and pin and layer in PIN_LAYERS:
                values = list(map(float, words[1:]))
                xs, ys = values[0::2], values[1::2]
                macros[master][2][pin].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                pin = layer = None
    return {master: (width, height, pins) for master, (width, height, pins) in macros.items()}


def placed_boxes(shapes, origin, orient, units):
    width, height, _ = shapes
    boxes = []
    for layer, x0, y0, x1, y1 in shapes[2]:
        corners = []
        for x, y in ((x0, y0), (x1, y1)):
            if orient == "N":
                corners.append((x, y))
            elif orient == "S":
                corners.append((width - x, height - y))
            elif orient == "FN":
                corners.append((width - x, y))
            elif orient == "FS":
                corners.append((x, height - y))
            else:
                raise RuntimeError(f"orientation {orient} is not handled")
        xs = [origin[0] + round(x * units) for x, _ in corners]
        ys = [origin[1] + round(y * units) for _, y in corners]
        boxes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return boxes


def statements(text):
    """The wiring of a net record as statements, each a list of words,
    and the record's text before and after the wiring."""
    found = re.search(r"\+\s+ROUTED\s", text)
    if not found:
        return text, [], ""
    head, wiring = text[:found.start()], text[found.end():]
    end = re.search(r"\s\+\s|;\s*$", wiring)
    tail = " " + wiring[end.start():].lstrip()
    wiring = wiring[:end.start()]
    return head, [part.split() for part in re.split(r"\s+NEW\s+", wiring.strip())], tail


def points(words):
    """Absolute points of a statement, and the point of each via name."""
    found, vias = [], []
    last = None
    position = 1
    while position < len(words):
        if words[position] == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            if last is None and "*" in values[:2]:
                raise RuntimeError(f"can't read the statement {' '.join(words)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            found.append(last)
            position = close + 1
        elif words[position] == "RECT":
            position = words.index(")", position) + 1
        elif words[position] == "MASK":
            position += 2
        else:
            if last is not None and words[position].startswith("VIA"):
                vias.append((words[position], last))
            position += 1
    return found, vias


def inside(point, box):
    return box[1] - REACH <= point[0] <= box[3] + REACH and box[2] - REACH <= point[1] <= box[4] + REACH


def main():
    parser = argparse.ArgumentParser(description="Cut nets' wires back at the pins that leave them.")
    parser.add_argument("stage", help="the stage's DEF")
    parser.add_argument("lost", help="lines of NET INSTANCE PIN: pins that left the net")
    parser.add_argument("out", help="the DEF with the cut wires")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    lost = {}
    for line in pathlib.Path(args.lost).read_text().splitlines():
        words = line.replace("{", " ").replace("}", " ").split()
        if len(words) != 3:
            raise RuntimeError(f"unparsed line in {args.lost}: {line!r}")
        lost.setdefault(words[0], []).append((words[1], words[2]))
    wanted = {inst for pins in lost.values() for inst, _ in pins}
    lef = read_lef_shapes(args.lef)

    text = pathlib.Path(args.stage).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    places = {}
    for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text[start:end], re.M):
        if found.group(1) in wanted:
            places[found.group(1)] = (found.group(2), (int(found.group(3)), int(found.group(4))), found.group(5))

    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    body = text[start:end]
    removed = 0
    cut = 0
    pieces = []
    position = 0
    for found in re.finditer(r"^\s*- (\S+) .*?;\s*$", body, re.M | re.S):
        name = found.group(1)
        if name not in lost:
            continue
        boxes = []
        for inst, pin in lost[name]:
            if inst not in places:
                raise RuntimeError(f"{inst} of {name} is not placed in {args.stage}")
            master, origin, orient = places[inst]
            if master not in lef or pin not in lef[master][2] or not lef[master][2][pin]:
                raise RuntimeError(f"no M1 or M2 shape of {master}/{pin} in the LEF files")
            boxes += placed_boxes((lef[master][0], lef[master][1], lef[master][2][pin]), origin, orient, units)
        head, wiring, tail = statements(found.group(0))
        kept = []
        for words in wiring:
            spots, vias = points(words)
            on_pin = any(box[0] == words[0] and inside(point, box) for point in spots for box in boxes)
            via_on_pin = any(box[0] in VIA_LAYERS.get(via[:5], ()) and inside(point, box)
                             for via, point in vias for box in boxes)
            if on_pin or via_on_pin:
                removed += 1
                continue
            kept.append(words)
        if len(kept) == len(wiring):
            print(f"trim: no wire of {name} lies on its pins that left", file=sys.stderr)
            return 1
        cut += 1
        record = head
        if kept:
            record += "+ ROUTED " + "\n      NEW ".join(" ".join(words) for words in kept) + tail
        else:
            record = head.rstrip() + tail
        pieces.append(body[position:found.start()])
        pieces.append(record)
        position = found.end()
    pieces.append(body[position:])
    if cut != len(lost):
        print(f"trim: {len(lost) - cut} nets of {args.lost} not found in {args.stage}", file=sys.stderr)
        return 1
    with open(args.out, "w") as output:
        output.write(text[:start] + "".join(pieces) + text[end:])
    print(f"trim: {removed} wire pieces on {sum(len(pins) for pins in lost.values())} pins that left {cut} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
