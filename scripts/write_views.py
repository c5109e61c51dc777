#!/usr/bin/env python3
# ============================================================================
# write_views.py   LEF abstract, pin order and timing model margins
# ============================================================================

import argparse
import os
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
KEEPOUT_LAYER = "M7"
EDGES = ["west", "north", "east", "south"]

# Interface of each port, by name, first match wins
INTERFACES = [
    (r"^clk_", "clock"),
    (r"^rst_", "reset"),
    (r"^tap_", "tap stream"),
    (r"^rec_", "record stream"),
    (r"^ahb_", "AHB-Lite"),
    (r"^irq$", "interrupt"),
    (r"^scan_", "scan"),
]

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}

# Orientation transforms of a pin's shapes, DEF names
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def interface_of(name):
    for pattern, interface in INTERFACES:
        if re.search(pattern, name):
            return interface
    raise ViewError(f"port {name} belongs to no known interface")


def records(lines):
    """Statements of a DEF section, each ended by a semicolon."""
    record = []
    for line in lines:
        record.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(record)
            record = []
    if record:
        raise ViewError(f"unterminated statement {' '.join(record)[:80]}")


def read_def(path):
    """Die, signal pins, supply stripes and M7 keep-out of a DEF, in DEF units."""
    design = {"pins": {}, "supply": {}, "blockages": []}
    sections = {"PINS": [], "SPECIALNETS": [], "BLOCKAGES": []}
    current = None
    try:
        source = open(path)
    except OSError as error:
        raise ViewError(str(error))
    with source:
        for line in source:
            if current:
                if line.startswith("END " + current):
                    current = None
                else:
                    sections[current].append(line)
                continue
            word = line.split(" ", 1)[0]
            if word in sections:
                current = word
            elif word == "UNITS":
                design["units"] = int(line.split()[3])
            elif word == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = tuple(numbers[:4])
            elif word == "NETS":
                break
    for key in ("units", "die"):
        if key not in design:
            raise ViewError(f"{path}: no {key} line")
    for name in ("PINS", "SPECIALNETS"):
        if not sections[name]:
            raise ViewError(f"{path}: no {name} section")

    for statement in records(sections["PINS"]):
        found = re.match(r"- (\S+) \+ NET \S+ (.*);$", statement)
        if not found:
            raise ViewError(f"{path}: can't read the pin {statement[:80]}")
        name, rest = found.groups()
        if "+ SPECIAL" in rest:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not (direction and shape and place) or rest.count("+ LAYER") != 1:
            raise ViewError(f"{path}: pin {name} is not one placed shape on one layer")
        layer = shape.group(1)
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        corners = [ORIENTS[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
        xs = sorted(origin_x + x for x, _ in corners)
        ys = sorted(origin_y + y for _, y in corners)
        design["pins"][name] = {
            "direction": DIRECTIONS[direction.group(1)],
            "layer": layer,
            "rect": (xs[0], ys[0], xs[1], ys[1]),
        }

    for statement in records(sections["SPECIALNETS"]):
        found = re.match(r"- (\S+) .*\+ USE (POWER|GROUND)", statement)
        if not found:
            continue
        net, use = found.groups()
        stripes = []
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", statement):
            if layer not in SUPPLY_LAYERS or int(width) == 0:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) // 2
            xs = sorted([int(x0), int(x1)])
            ys = sorted([int(y0), int(y1)])
            if xs[0] == xs[1]:
                stripes.append((layer, (xs[0] - half, ys[0], xs[1] + half, ys[1])))
            else:
                stripes.append((layer, (xs[0], ys[0] - half, xs[1], ys[1] + half)))
        design["supply"][net] = {"use": use, "stripes": stripes}

    for statement in records(sections["BLOCKAGES"]):
        found = re.match(r"- LAYER (\w+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if found:
            design["blockages"].append((found.group(1), tuple(int(value) for value in found.groups()[1:])))
    return design


def keepout_span(design):
    """x0 and x1 of the full-height M7 keep-out of the floorplan."""
    height = design["die"][3] - design["die"][1]
    spans = [rect for layer, rect in design["blockages"]
             if layer == KEEPOUT_LAYER and rect[1] <= design["die"][1] and rect[3] >= design["die"][3]]
    if len(spans) != 1:
        raise ViewError(f"expected one full-height {KEEPOUT_LAYER} blockage in the DEF, found {len(spans)}"
                        f" (die height {height})")
    return spans[0][0], spans[0][2]


def pin_edge(design, rect):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    touching = [edge for edge, touches in (
        ("west", rect[0] <= die_x0), ("east", rect[2] >= die_x1),
        ("south", rect[1] <= die_y0), ("north", rect[3] >= die_y1)) if touches]
    if len(touching) != 1:
        raise ViewError(f"pin shape {rect} touches {len(touching)} die edges")
    return touching[0]


# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

def layer_spacing(tech_lef):
    """Minimum spacing of each routing layer of the technology LEF, in um."""
    spacing = {}
    layer = None
    with open(tech_lef) as source:
        for line in source:
            found = re.match(r"\s*LAYER (\S+)\s*$", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*SPACING ([0-9.]+) ;", line)
            if found and layer and layer not in spacing:
                spacing[layer] = float(found.group(1))
            if re.match(r"\s*END ", line):
                layer = None
    return spacing


def subtract(area, holes):
    """Rectangles covering area but the holes, in slabs along y merged upward."""
    x0, y0, x1, y1 = area
    cuts = sorted({y0, y1} | {value for hole in holes for value in (hole[1], hole[3]) if y0 < value < y1})
    rects = []
    open_rects = {}
    for bottom, top in zip(cuts, cuts[1:]):
        spans = []
        start = x0
        for hole in sorted(hole for hole in holes if hole[1] < top and hole[3] > bottom):
            if hole[0] > start:
                spans.append((start, min(hole[0], x1)))
            start = max(start, hole[2])
        if start < x1:
            spans.append((start, x1))
        merged = {}
        for span in spans:
            if span in open_rects:
                merged[span] = open_rects.pop(span)
            else:
                merged[span] = bottom
        for span, base in open_rects.items():
            rects.append((span[0], base, span[1], bottom))
        open_rects = merged
    for span, base in open_rects.items():
        rects.append((span[0], base, span[1], y1))
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


def obstructions(design, spacing):
    die = design["die"]
    units = design["units"]
    keepout_x0, keepout_x1 = keepout_span(design)
    layers = {}
    for layer in SIGNAL_LAYERS:
        bloat = round(spacing.get(layer, 0.0) * units)
        holes = [(pin["rect"][0] - bloat, pin["rect"][1] - bloat, pin["rect"][2] + bloat, pin["rect"][3] + bloat)
                 for pin in design["pins"].values() if pin["layer"] == layer]
        if layer == KEEPOUT_LAYER:
            holes.append((keepout_x0, die[1], keepout_x1, die[3]))
        layers[layer] = subtract(die, holes)
    return layers


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def um(value, units):
    return f"{value / units:.3f}"


def rect_text(rect, units):
    return " ".join(um(value, units) for value in rect)


def write_lef(design, spacing, target, cell):
    units = design["units"]
    die = design["die"]
    lines = [
        "# Generated by make handoff (scripts/write_views.py lef) from the post-ECO DEF,",
        "# copied to views/ by make views. Do not edit.",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {cell}",
        "  CLASS BLOCK ;",
        f"  ORIGIN {um(-die[0], units)} {um(-die[1], units)} ;",
        f"  FOREIGN {cell} 0 0 ;",
        f"  SIZE {um(die[2] - die[0], units)} BY {um(die[3] - die[1], units)} ;",
    ]
    for name in sorted(design["pins"]):
        pin = design["pins"][name]
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {pin['direction'].upper()} ;",
            "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {pin['layer']} ;",
            f"        RECT {rect_text(pin['rect'], units)} ;",
            "    END",
            f"  END {name}",
        ]
    for net in sorted(design["supply"]):
        supply = design["supply"][net]
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {supply['use']} ;"]
        for layer in SUPPLY_LAYERS:
            shapes = [rect for shape_layer, rect in supply["stripes"] if shape_layer == layer]
            if not shapes:
                continue
            lines += ["    PORT", f"      LAYER {layer} ;"]
            lines += [f"        RECT {rect_text(rect, units)} ;" for rect in shapes]
            lines += ["    END"]
        lines += [f"  END {net}"]
    lines += ["  OBS"]
    for layer, rects in obstructions(design, spacing).items():
        lines += [f"    LAYER {layer} ;"]
        lines += [f"      RECT {rect_text(rect, units)} ;" for rect in rects]
    lines += ["  END", f"END {cell}", "", "END LIBRARY", ""]
    with open(target, "w") as output:
        output.write("\n".join(lines))


def pin_order(design):
    """Rows of the pin-order record, by edge and then along it."""
    rows = []
    for name, pin in design["pins"].items():
        edge = pin_edge(design, pin["rect"])
        rect = pin["rect"]
        x = (rect[0] + rect[2]) / 2
        y = (rect[1] + rect[3]) / 2
        along = y if edge in ("west", "east") else x
        rows.append((EDGES.index(edge), along, edge, name, pin["direction"], pin["layer"], x, y, interface_of(name)))
    rows.sort()
    ordered = []
    position = {}
    for row in rows:
        position[row[2]] = position.get(row[2], 0) + 1
        ordered.append((row[2], position[row[2]]) + row[3:])
    return ordered


def write_pin_order(design, target):
    units = design["units"]
    lines = [
        "# Pin order of aoa_top along each edge. Generated by make handoff",
        "# (scripts/write_views.py pin_order) from the post-ECO DEF, copied to views/",
        "# by make views. Do not edit.",
        "# West and east run from south to north, north and south from west to east.",
        "# Positions are the pin centres in um. VDD and VSS are M8 and M9 straps over the whole block.",
        "edge,index,pin,direction,layer,x_um,y_um,interface",
    ]
    for edge, index, name, direction, layer, x, y, interface in pin_order(design):
        lines.append(f"{edge},{index},{name},{direction},{layer},{x / units:.3f},{y / units:.3f},{interface}")
    with open(target, "w") as output:
        output.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Timing model margins
# ----------------------------------------------------------------------------

CLOCKS = {"clk_core", "clk_fabric"}

# Every slack that takes a margin ends this far below the flat block's.
# The written SDC times the block as sign-off does to within the same
# amount, so the models also stay under sign-off's own slacks.
GUARD_PS = 0.1

# Tables that a margin moves, by model, port direction and check, with the
# sign that lowers the slack. An input's tables are named by its data edge,
# an output's by its own.
SHIFTED = {
    ("late", "input", "setup"): ("setup_rising", 1),
    ("late", "input", "hold"): ("hold_rising", 1),
    ("late", "output", "setup"): ("rising_edge", 1),
    ("early", "input", "setup"): ("setup_rising", 1),
    ("early", "input", "hold"): ("hold_rising", 1),
    ("early", "output", "hold"): ("rising_edge", -1),
}
TABLES = {"setup_rising": {"rise_constraint": "rise", "fall_constraint": "fall"},
          "hold_rising": {"rise_constraint": "rise", "fall_constraint": "fall"},
          "rising_edge": {"cell_rise": "rise", "cell_fall": "fall"}}
EDGES_OF_SLACKS = [("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")]


def read_port_slacks(path):
    """{port: (direction, {(check, edge): slack})} of a slack file, None where no path is timed."""
    slacks = {}
    try:
        source = open(path)
    except OSError as error:
        raise ViewError(str(error))
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) != 8 or words[1] not in ("in", "out"):
                raise ViewError(f"{path} line {number}: {line.strip()}")
            try:
                values = [float(word) for word in words[4:]]
            except ValueError:
                raise ViewError(f"{path} line {number}: {line.strip()}")
            by_edge = {key: (None if abs(value) >= 1e29 else value) for key, value in zip(EDGES_OF_SLACKS, values)}
            slacks[words[0]] = ("input" if words[1] == "in" else "output", by_edge)
    if not slacks:
        raise ViewError(f"{path} holds no slack")
    return slacks


def bounded_ports(sdc_path):
    """Ports under a max-delay bound that ignores clock latency."""
    try:
        text = open(sdc_path).read().replace("\\\n", " ")
    except OSError as error:
        raise ViewError(str(error))
    bounded = set()
    for line in re.findall(r"^set_max_delay .*-ignore_clock_latency.*$", text, re.M):
        for braced, plain in re.findall(r"\[get_ports \{([^}]*)\}\]|\[get_ports ([^\s\[\]{}]+)\]",
                                        line.split(" -to ")[0]):
            bounded.update((braced or plain).split())
    return bounded


# A model's arcs hold the clock tree latency that a bound of a reset port
# leaves out, so the setup of those ports is not compared
def port_margins(flat, model, bounded):
    """Rows (port, direction, check, edge, flat slack, model slack, margin) of every compared slack."""
    rows = []
    for port in sorted(flat):
        if port in CLOCKS:
            continue
        if port not in model:
            raise ViewError(f"{port} has no slack in the model's top")
        direction, flat_slacks = flat[port]
        for check, edge in EDGES_OF_SLACKS:
            if check == "setup" and port in bounded:
                continue
            flat_slack, model_slack = flat_slacks[(check, edge)], model[port][1][(check, edge)]
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                raise ViewError(f"{port} is timed for {check} on its {edge} edge in one of the flat block "
                                f"({flat_slack}) and the model ({model_slack}) only")
            margin = max(0.0, model_slack - flat_slack + GUARD_PS)
            rows.append((port, direction, check, edge, flat_slack, model_slack, margin))
    return rows


def shift_tables(text, shifts):
    """A model with the tables of each (pin, timing type, edge) moved by its shift in ps, and the tables moved."""
    lines = []
    moved = {}
    pin = kind = None
    shift = None
    for line in text.splitlines(keepends=True):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin, kind, shift = found.group(1), None, None
        elif re.match(r"\s*timing\(\)", line):
            kind, shift = None, None
        elif re.match(r"\s*timing_type\s*:", line):
            kind = re.match(r"\s*timing_type\s*:\s*(\w+)", line).group(1)
        elif re.match(r"\s*\w+\(", line) and not re.match(r"\s*(values|index_\d)\(", line):
            table = re.match(r"\s*(\w+)\(", line).group(1)
            key = (pin, kind, TABLES.get(kind, {}).get(table))
            shift = shifts.get(key)
            if shift is not None:
                moved[key] = moved.get(key, 0) + 1
        if shift is not None and "values(" in line:
            parts = line.split('"')
            for index in range(1, len(parts), 2):
                parts[index] = ", ".join(f"{float(value) + shift:.5f}" for value in parts[index].split(","))
            line = '"'.join(parts)
            if ")" in line:
                shift = None
        lines.append(line)
    return "".join(lines), moved


def write_margins(corner, late_path, early_path, flat_path, model_path, sdc_path, targets):
    rows = port_margins(read_port_slacks(flat_path), read_port_slacks(model_path), bounded_ports(sdc_path))
    late_target, early_target, record_target = targets
    notes = {}
    for model, source, target in (("late", late_path, late_target), ("early", early_path, early_target)):
        shifts = {}
        for port, direction, check, edge, _, _, margin in rows:
            if margin > 0 and (model, direction, check) in SHIFTED:
                kind, sign = SHIFTED[(model, direction, check)]
                shifts[(port, kind, edge)] = sign * margin
        try:
            text = open(source).read()
        except OSError as error:
            raise ViewError(str(error))
        text, moved = shift_tables(text, shifts)
        for key in sorted(shifts):
            if not moved.get(key):
                raise ViewError(f"{source}: {key[0]} has no {key[1]} table for its {key[2]} edge")
        parts = []
        for direction, check in (("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold")):
            if (model, direction, check) not in SHIFTED:
                continue
            sizes = {}
            for port, kind_direction, kind, _, _, _, margin in rows:
                if margin > 0 and (kind_direction, kind) == (direction, check):
                    sizes[port] = max(margin, sizes.get(port, 0.0))
            tables = f"{check} tables" if direction == "input" else f"clock-to-output tables for {check}"
            if sizes:
                parts.append(f"the {tables} of {len(sizes)} {direction}s (up to {max(sizes.values()):.2f} ps)")
        note = "No table carries a margin."
        if parts:
            note = (f"Under the written constraints' driving cells at {corner} a driver sees each pin of this model "
                    f"as one lumped load where the block has its wire. So that no port reads more slack through the "
                    f"model than on the block there, on either data edge, "
                    f"{', '.join(parts[:-1]) + ' and ' if len(parts) > 1 else ''}"
                    f"{parts[-1]} carry a margin of the difference plus {GUARD_PS} ps.")
        text, count = re.subn(r'(comment\s*:\s*"[^"]*)(";)', lambda found: f"{found.group(1)} {note}{found.group(2)}",
                              text, count=1)
        if not count:
            raise ViewError(f"{source} has no comment line")
        with open(target + ".partial", "w") as output:
            output.write(text)
        notes[model] = note

    lines = [f"# Port slacks at {corner} under the written constraints with their driving cells, flat block and",
             "# models as written, by data edge, and the margin that the models take. Generated by make handoff",
             f"# (scripts/write_views.py margin), guard {GUARD_PS} ps. Slacks in ps.",
             "# port direction check edge flat model gap margin"]
    lines += [f"{port} {direction} {check} {edge} {flat_slack:.4f} {model_slack:.4f} {model_slack - flat_slack:+.4f} "
              f"{margin:.4f}" for port, direction, check, edge, flat_slack, model_slack, margin in rows]
    with open(record_target + ".partial", "w") as output:
        output.write("\n".join(lines) + "\n")

    # Renamed once all three are complete
    for target in targets:
        os.replace(target + ".partial", target)
    for model in ("late", "early"):
        print(f"write_views: {corner} {model} model: {notes[model]}")

def main():
    parser = argparse.ArgumentParser(description="LEF abstract and pin-order record of a block from its DEF, and timing model margins")
    parser.add_argument("view", choices=["lef", "pin_order", "margin"])
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("target", nargs="?")
    parser.add_argument("--tech-lef", help="technology LEF, for the spacing around pins")
    parser.add_argument("--cell", default="aoa_top")
    parser.add_argument("--corner", help="corner of the models that take margins")
    parser.add_argument("--models", nargs=2, metavar=("LIBERTY", "LIBERTY_MIN"), help="late and early models as written")
    parser.add_argument("--slacks", nargs=2, metavar=("FLAT", "MODEL"),
                        help="port slacks of the flat block and of the models' top under the written constraints")
    parser.add_argument("--sdc", help="the written constraints")
    parser.add_argument("--out", nargs=3, metavar=("LIBERTY", "LIBERTY_MIN", "RECORD"),
                        help="late and early models with their margins, and the margin record")
    args = parser.parse_args()
    try:
        if args.view == "margin":
            if not (args.corner and args.models and args.slacks and args.sdc and args.out):
                raise ViewError("margins need --corner, --models, --slacks, --sdc and --out")
            write_margins(args.corner, *args.models, *args.slacks, args.sdc, args.out)
            return
        if not (args.def_file and args.target):
            raise ViewError(f"{args.view} needs a DEF and a target")
        design = read_def(args.def_file)
        if args.view == "lef":
            if not args.tech_lef:
                raise ViewError("the LEF needs --tech-lef")
            write_lef(design, layer_spacing(args.tech_lef), args.target, args.cell)
        else:
            write_pin_order(design, args.target)
    except ViewError as error:
        sys.exit(f"write_views: {error}")


if __name__ == "__main__":
    main()
