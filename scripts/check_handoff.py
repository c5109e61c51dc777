#!/usr/bin/env python3
# ============================================================================
# check_handoff.py   Hand-off views against the post-ECO database
# ============================================================================

import argparse
import functools
import math
import re
import sys

KEEPOUT_LAYER = "M7"
KEEPOUT_SPAN = (1 / 3, 2 / 3)
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SUPPLY_LAYERS = {"M8", "M9"}
INTERFACES = {"clock", "reset", "tap stream", "record stream", "AHB-Lite", "interrupt", "scan"}
CLOCKS = {"clk_core", "clk_fabric"}

# Positions match to one database unit; a pin may leave this much of its
# layer open around it, in um
POSITION_TOLERANCE = 0.0005
PIN_CLEARANCE = 0.1

# Model against the flat block: 2 ps or 1% of the arc, whichever is larger.
# The written constraints must time the flat block as sign-off does, to
# within the rounding of their numbers.
MODEL_TOLERANCE_PS = 2.0
MODEL_TOLERANCE_SHARE = 0.01
SDC_TOLERANCE_PS = 0.1

# Under the written constraints' driving cells no model may read more slack
# than the flat block on either data edge. The margins bring the early
# models to 0.1 ps under the block in hold, so hold may be no more
# pessimistic than the limit above. In setup the late models keep the
# lumped load's own pessimism, up to 6.41 ps on one edge of an input in run
# handoff-5, so setup may be up to 10 ps pessimistic.
DRIVEN_SETUP_PESSIMISM_PS = 10.0


class Unreadable(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise Unreadable(f"{what}: {error}")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not found:
        raise Unreadable(f"DEF: no {name} section")
    return [" ".join(part.split()) for part in found.group(1).split(";") if part.strip()]


@functools.lru_cache(maxsize=None)
def read_def(path):
    # The sections before NETS hold all that the views need
    with open(path) as source:
        lines = []
        for line in source:
            if line.startswith("NETS "):
                break
            lines.append(line)
    text = "".join(lines)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable("DEF: no UNITS or DIEAREA")
    scale = int(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "pins": {}, "supply": {}, "opening": None}

    for statement in def_section(text, "PINS"):
        if "+ SPECIAL" in statement:
            continue
        found = re.fullmatch(r"- (\S+) \+ NET \S+ \+ DIRECTION (\w+) \+ USE SIGNAL \+ PORT "
                             r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) "
                             r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", statement)
        if not found:
            raise Unreadable(f"DEF: can't read the pin {statement[:80]}")
        name, direction, layer = found.group(1), found.group(2).lower(), found.group(3)
        x0, y0, x1, y1, x, y = (int(value) for value in found.groups()[3:])
        design["pins"][name] = (direction, layer, ((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale))

    for statement in def_section(text, "SPECIALNETS"):
        found = re.match(r"- (\S+) .*\+ USE (POWER|GROUND)", statement)
        if not found:
            raise Unreadable(f"DEF: can't read the supply net {statement[:80]}")
        shapes = set()
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", statement):
            if layer not in SUPPLY_LAYERS or width == "0":
                continue
            x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
            half = int(width) / 2
            xs, ys = sorted([int(x0), int(x1)]), sorted([int(y0), int(y1)])
            if xs[0] == xs[1]:
                rect = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                rect = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            shapes.add((layer, tuple(round(value / scale, 4) for value in rect)))
        design["supply"][found.group(1)] = (found.group(2), shapes)

    x0, y0, x1, y1 = design["die"]
    for statement in def_section(text, "BLOCKAGES"):
        found = re.fullmatch(rf"- LAYER {KEEPOUT_LAYER} RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if found:
            rect = tuple(int(value) / scale for value in found.groups())
            if rect[1] <= y0 and rect[3] >= y1:
                design["opening"] = (rect[0], rect[2])
    if design["opening"] is None:
        raise Unreadable(f"DEF: no full-height {KEEPOUT_LAYER} keep-out")
    return design


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def read_lef(path):
    lef = {"pins": {}, "obs": {}, "size": None, "class": None}
    current = None
    layer = None
    for number, raw in enumerate(read_text(path, "LEF").splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        try:
            if keyword == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
            elif keyword == "CLASS" and current is None:
                lef["class"] = words[1]
            elif keyword == "PIN":
                current = lef["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            elif keyword == "OBS":
                current = "obs"
            elif keyword == "DIRECTION" and isinstance(current, dict):
                current["direction"] = words[1].lower()
            elif keyword == "USE" and isinstance(current, dict):
                current["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if current == "obs":
                    lef["obs"].setdefault(layer, []).append(rect)
                elif isinstance(current, dict):
                    current["shapes"].append((layer, rect))
                else:
                    raise ValueError("RECT outside a pin or OBS")
            elif keyword == "END" and len(words) > 1 and words[1] in lef["pins"]:
                current = None
            elif keyword == "END" and current == "obs" and len(words) == 1:
                current = None
        except (IndexError, ValueError) as error:
            raise Unreadable(f"LEF line {number}: {error}: {line}")
    if lef["size"] is None or not lef["pins"]:
        raise Unreadable("LEF: no SIZE or no PIN")
    return lef


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise Unreadable(f"Liberty: can't read at {text[position:position + 40]!r}")
        position = found.end()
        if found.group(1) is not None:
            yield found.group(1)[1:-1]
        elif found.group(2) is not None:
            yield found.group(2)
        elif found.group(3) is not None:
            yield found.group(3)


def parse_group(stream, kind, arguments):
    group = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
    while True:
        name = next(stream)
        if name == "}":
            return group
        mark = next(stream)
        if mark == ":":
            value = next(stream)
            if next(stream) != ";":
                raise Unreadable(f"Liberty: no semicolon after {name} : {value}")
            group["attrs"][name] = value
        elif mark == "(":
            values = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    values.append(item)
            after = next(stream)
            if after == "{":
                group["groups"].append(parse_group(stream, name, values))
            elif after == ";":
                group["attrs"][name] = values
            else:
                raise Unreadable(f"Liberty: unexpected {after!r} after {name}(...)")
        else:
            raise Unreadable(f"Liberty: unexpected {mark!r} after {name}")


@functools.lru_cache(maxsize=None)
def read_liberty(path):
    stream = tokens(read_text(path, "Liberty"))
    try:
        if next(stream) != "library" or next(stream) != "(":
            raise Unreadable("Liberty: no library group")
        name = next(stream)
        if next(stream) != ")" or next(stream) != "{":
            raise Unreadable("Liberty: no library group")
        library = parse_group(stream, "library", [name])
    except StopIteration:
        raise Unreadable("Liberty: ends inside a group")
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"Liberty: expected one cell, found {len(cells)}")
    pins = {}
    for group in cells[0]["groups"]:
        members = [group] if group["kind"] == "pin" else \
            [member for member in group["groups"] if member["kind"] == "pin"] if group["kind"] == "bus" else []
        for pin in members:
            pins[pin["args"][0]] = pin
    return library, pins


def numbers(group, name):
    for child in group["groups"]:
        if child["kind"] == name:
            values = [float(value) for text in child["attrs"].get("values", []) for value in text.split(",")]
            index = [float(value) for text in child["attrs"].get("index_1", []) for value in text.split(",")]
            return index, values
    return [], []


def arcs_of(pin):
    """{(related clock, timing type): timing group} of a Liberty pin."""
    arcs = {}
    for timing in pin["groups"]:
        if timing["kind"] == "timing":
            arcs[(timing["attrs"].get("related_pin"), timing["attrs"].get("timing_type"))] = timing
    return arcs


def interpolate(index, values, load):
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise Unreadable("Liberty: a delay table that is not one-dimensional")
    for lower in range(len(index) - 1):
        if load <= index[lower + 1] or lower == len(index) - 2:
            share = (load - index[lower]) / (index[lower + 1] - index[lower])
            return values[lower] + share * (values[lower + 1] - values[lower])


# ----------------------------------------------------------------------------
# Netlist, constraints and slacks
# ----------------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def netlist_ports(path):
    text = read_text(path, "netlist")
    header = re.search(r"^module (\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise Unreadable("netlist: no module header")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = (direction, name, width)
            else:
                ports[name] = (direction, name, "")
    if not ports:
        raise Unreadable("netlist: no port declaration")
    return header.group(1), ports


def sdc_ports(text):
    found = re.findall(r"\[get_ports \{([^}]*)\}\]|\[get_ports ([^\s\[\]{}]+)\]", text)
    return [name for braced, plain in found for name in (braced or plain).split()]


@functools.lru_cache(maxsize=None)
def read_constraints(path):
    text = read_text(path, "SDC")
    joined = text.replace("\\\n", " ")
    timed = {}
    for command, clock, rest in re.findall(r"^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\](.*)$", text, re.M):
        for port in sdc_ports(rest):
            timed.setdefault(port, set()).add(clock)
    constant = {port for line in re.findall(r"^set_case_analysis .*$", text, re.M) for port in sdc_ports(line)}
    loads = {}
    for value, rest in re.findall(r"^set_load (?:-pin_load )?([0-9.]+)(.*)$", text, re.M):
        for port in sdc_ports(rest):
            loads[port] = float(value)
    bounded = {port for line in re.findall(r"^set_max_delay .*-ignore_clock_latency.*$", joined, re.M)
               for port in sdc_ports(line.split(" -to ")[0])}
    if not timed:
        raise Unreadable("SDC: no port delay")
    return text, {port: clocks for port, clocks in timed.items() if port not in constant}, loads, bounded


@functools.lru_cache(maxsize=None)
def read_margins(path):
    """{(port, setup|hold, rise|fall): margin in ps} of a margin record."""
    margins = {}
    for number, line in enumerate(read_text(path, "margin record").splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 8 or words[2] not in ("setup", "hold") or words[3] not in ("rise", "fall"):
            raise Unreadable(f"margin record {path} line {number}: {line}")
        margins[(words[0], words[2], words[3])] = float(words[7])
    if not margins:
        raise Unreadable(f"margin record {path}: empty")
    return margins


@functools.lru_cache(maxsize=None)
def read_slacks(path, what):
    """{port: [setup, hold]}, with the setup and hold of the rising and of the falling data edge after them where
    the file gives them."""
    slacks = {}
    for number, line in enumerate(read_text(path, what).splitlines(), 1):
        words = line.split()
        if len(words) not in (4, 8) or words[1] not in ("in", "out"):
            raise Unreadable(f"{what} line {number}: {line}")
        values = []
        for word in words[2:]:
            value = float(word)
            values.append(None if abs(value) >= 1e29 or math.isinf(value) else value)
        slacks[words[0]] = values
    if not slacks:
        raise Unreadable(f"{what}: empty")
    return slacks


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-9 and \
        min(first[3], second[3]) - max(first[1], second[1]) > 1e-9


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(rect, area):
    return (max(rect[0], area[0]), max(rect[1], area[1]), min(rect[2], area[2]), min(rect[3], area[3]))


def close(first, second):
    return all(abs(a - b) <= POSITION_TOLERANCE for a, b in zip(first, second))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = []
        self.passed = []
        self.notes = []

    def result(self, check, problems, summary):
        if problems:
            more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
            self.failed.append(f"FAIL  {check}: {problems[0]}{more}")
        else:
            self.passed.append(f"PASS  {check}: {summary}")


def check_pins(report, design, lef):
    problems = []
    die = design["die"]
    if lef["class"] != "BLOCK":
        problems.append(f"the LEF's class is {lef['class']}, not BLOCK")
    if not close(lef["size"], (die[2] - die[0], die[3] - die[1])):
        problems.append(f"the LEF's size {lef['size']} is not the die's")
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    for name in sorted(set(design["pins"]) - set(signal)):
        problems.append(f"{name} is in the DEF but not among the LEF's signal pins")
    for name in sorted(set(signal) - set(design["pins"])):
        problems.append(f"{name} is in the LEF but not in the DEF")
    for name in sorted(set(signal) & set(design["pins"])):
        direction, layer, rect = design["pins"][name]
        shapes = signal[name]["shapes"]
        if signal[name]["direction"] != direction:
            problems.append(f"{name} is {signal[name]['direction']} in the LEF, {direction} in the DEF")
        if len(shapes) != 1 or shapes[0][0] != layer or not close(shapes[0][1], rect):
            problems.append(f"{name} is {shapes} in the LEF, {layer} {rect} in the DEF")
    report.result("pins", problems, f"{len(design['pins'])} signal pins equal the DEF's in name, layer and place")


def check_supply(report, design, lef):
    problems = []
    for net, (use, shapes) in sorted(design["supply"].items()):
        pin = lef["pins"].get(net)
        if pin is None:
            problems.append(f"no {net} pin in the LEF")
            continue
        if pin["use"] != use:
            problems.append(f"{net} has USE {pin['use']} in the LEF, {use} in the DEF")
        drawn = {(layer, tuple(round(value, 4) for value in rect)) for layer, rect in pin["shapes"]}
        for layer in sorted(SUPPLY_LAYERS):
            if not any(shape[0] == layer for shape in drawn):
                problems.append(f"{net} has no {layer} shape in the LEF")
        if drawn != shapes:
            problems.append(f"{net}: {len(drawn ^ shapes)} of the LEF's and the DEF's M8 and M9 straps differ")
    if not design["supply"]:
        problems.append("the DEF has no supply net")
    report.result("supply", problems, ", ".join(f"{net} {len(shapes)} straps" for net, (_, shapes)
                                                in sorted(design["supply"].items())))


def check_opening(report, design, lef):
    problems = []
    x0, y0, x1, y1 = design["die"]
    left, right = design["opening"]
    width = x1 - x0
    if left > x0 + KEEPOUT_SPAN[0] * width + 1e-6 or right < x0 + KEEPOUT_SPAN[1] * width - 1e-6:
        problems.append(f"the DEF's keep-out {left:.3f} to {right:.3f} um does not cover the middle third")
    opening = (left, y0, right, y1)
    shapes = lef["obs"].get(KEEPOUT_LAYER, []) + \
        [rect for pin in lef["pins"].values() for layer, rect in pin["shapes"] if layer == KEEPOUT_LAYER]
    for rect in shapes:
        if overlap(rect, opening):
            problems.append(f"{KEEPOUT_LAYER} shape {rect} lies in the opening {left:.3f} to {right:.3f} um")
    outside = union_area([clip(rect, design["die"]) for rect in lef["obs"].get(KEEPOUT_LAYER, [])])
    expected = width * (y1 - y0) - (right - left) * (y1 - y0)
    if abs(outside - expected) > 1e-3:
        problems.append(f"{KEEPOUT_LAYER} is obstructed over {outside:.3f} um2 outside the opening, not {expected:.3f}")
    report.result("opening", problems,
                  f"{KEEPOUT_LAYER} open from x {left:.3f} to {right:.3f} um over the whole height, obstructed elsewhere")


def check_obstructions(report, design, lef):
    problems = []
    x0, y0, x1, y1 = design["die"]
    for layer in OBSTRUCTED_LAYERS:
        rects = lef["obs"].get(layer, [])
        pins = [rect for _, pin_layer, rect in design["pins"].values() if pin_layer == layer]
        for rect in pins:
            if any(overlap(rect, obstruction) for obstruction in rects):
                problems.append(f"an obstruction covers a {layer} pin at {rect}")
                break
        allowance = sum((rect[2] - rect[0] + 2 * PIN_CLEARANCE) * (rect[3] - rect[1] + 2 * PIN_CLEARANCE) for rect in pins)
        uncovered = (x1 - x0) * (y1 - y0) - union_area([clip(rect, design["die"]) for rect in rects])
        if uncovered > allowance + 1e-3:
            problems.append(f"{layer} is open over {uncovered:.3f} um2, more than {allowance:.3f} um2 around its pins")
    report.result("obstructions", problems, "M1 to M6 obstructed but around the pins")


def check_record(report, design, lef, path):
    problems = []
    text = read_text(path, "pin-order record")
    lines = text.splitlines()
    if not any(line.startswith("#") and "generated" in line.lower() for line in lines):
        problems.append("the record's header does not say that it is generated")
    rows = [line.split(",") for line in lines if line and not line.startswith("#")]
    if not rows or rows[0] != ["edge", "index", "pin", "direction", "layer", "x_um", "y_um", "interface"]:
        raise Unreadable("pin-order record: no column line")
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    seen = set()
    previous = {}
    x0, y0, x1, y1 = design["die"]
    for row in rows[1:]:
        if len(row) != 8:
            raise Unreadable(f"pin-order record: can't read {','.join(row)}")
        edge, index, name, direction, layer, x, y, interface = row
        x, y, index = float(x), float(y), int(index)
        seen.add(name)
        pin = signal.get(name)
        if pin is None:
            problems.append(f"{name} is in the record but not in the LEF")
            continue
        shape_layer, rect = pin["shapes"][0]
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        if (direction, layer) != (pin["direction"], shape_layer) or not close((x, y), centre):
            problems.append(f"{name} is {direction} {layer} at {x:.3f} {y:.3f} in the record, "
                            f"{pin['direction']} {shape_layer} at {centre[0]:.3f} {centre[1]:.3f} in the LEF")
        on_edge = {"west": rect[0] <= x0, "east": rect[2] >= x1, "south": rect[1] <= y0, "north": rect[3] >= y1}
        if not on_edge.get(edge, False):
            problems.append(f"{name} is on the {edge} edge in the record, not in the LEF")
        along = y if edge in ("west", "east") else x
        last_index, last_along = previous.get(edge, (0, -math.inf))
        if index != last_index + 1 or along <= last_along:
            problems.append(f"{name} is out of order along the {edge} edge")
        previous[edge] = (index, along)
        if interface not in INTERFACES:
            problems.append(f"{name} has the unknown interface {interface!r}")
    for name in sorted(set(signal) - seen):
        problems.append(f"{name} is in the LEF but not in the record")
    report.result("record", problems, f"{len(seen)} pins in order, equal to the LEF")


def check_liberty(report, netlist, models, module):
    problems = []
    _, ports = netlist
    for path, pins in models.items():
        for name in sorted(set(ports) - set(pins)):
            problems.append(f"netlist port {name} has no Liberty pin in {path}")
        for name in sorted(set(pins) - set(ports) - {"VDD", "VSS"}):
            problems.append(f"Liberty pin {name} of {path} is no port of {module}")
        for name in sorted(set(ports) & set(pins)):
            direction = pins[name]["attrs"].get("direction")
            if direction != ports[name][0]:
                problems.append(f"{name} is {direction} in {path}, {ports[name][0]} in the netlist")
        for clock in sorted(CLOCKS):
            pin = pins.get(clock, {"attrs": {}})
            if pin["attrs"].get("clock") != "true" or "capacitance" not in pin["attrs"]:
                problems.append(f"clock pin {clock} has no clock attribute or no capacitance in {path}")
    report.result("liberty", problems, f"{len(ports)} netlist ports, each with its pin in the {len(models)} models")


# The early model is a whole copy of the late one, so both must hold every
# arc that the constraints time
def check_arcs(report, models, timed):
    problems = []
    pathless = set()
    for corner, (late, early, flat, _) in models.items():
        for name, pins in ((late, read_liberty(late)[1]), (early, read_liberty(early)[1])):
            for port, clocks in sorted(timed.items()):
                if port in CLOCKS:
                    continue
                setup, hold = flat.get(port, (None, None))[:2]
                if setup is None and hold is None:
                    pathless.add(port)
                    continue
                pin = pins.get(port)
                if pin is None:
                    problems.append(f"timed port {port} has no Liberty pin in {name}")
                    continue
                arcs = arcs_of(pin)
                if pin["attrs"].get("direction") == "input":
                    wanted = [kind for kind, slack in (("setup_rising", setup), ("hold_rising", hold)) if slack is not None]
                else:
                    wanted = ["rising_edge"]
                for clock in sorted(clocks):
                    for kind in wanted:
                        if (clock, kind) not in arcs:
                            problems.append(f"{port} has no {kind} arc on {clock} in {name}")
    unreached = f", {len(pathless)} with no timed path ({' '.join(sorted(pathless))})" if pathless else ""
    report.result("arcs", problems, f"{len(timed) - len(pathless)} timed ports at {', '.join(models)}, each with "
                                    f"its arcs on its clock in the late and the early model{unreached}")


def arc_size(pin, clock, load, check="setup_rising"):
    """The model's setup or hold time or clock-to-output delay of a port, in ps."""
    arcs = arcs_of(pin)
    if (clock, check) in arcs:
        group = arcs[(clock, check)]
        return max(value for kind in ("rise_constraint", "fall_constraint") for value in numbers(group, kind)[1])
    if (clock, "rising_edge") in arcs:
        group = arcs[(clock, "rising_edge")]
        return max(interpolate(*numbers(group, kind), load) for kind in ("cell_rise", "cell_fall"))
    return None


def slack_gaps(pins, timed, loads, bounded, flat, model, check="setup"):
    """(port, flat slack, model slack, limit) of every compared port, and problems."""
    rows = []
    problems = []
    column = 0 if check == "setup" else 1
    for port, clocks in sorted(timed.items()):
        if port in CLOCKS or port not in pins or (check == "setup" and port in bounded):
            continue
        if port not in flat or port not in model:
            problems.append(f"{port} has no slack in the flat block or in the model's top")
            continue
        flat_slack, model_slack = flat[port][column], model[port][column]
        if flat_slack is None and model_slack is None:
            continue
        if flat_slack is None or model_slack is None:
            problems.append(f"{port} is timed for {check} in one of the flat block ({flat_slack}) and the model "
                            f"({model_slack}) only")
            continue
        sizes = [size for size in (arc_size(pins[port], clock, loads.get(port, 0.0), f"{check}_rising")
                                   for clock in clocks) if size is not None]
        if not sizes:
            problems.append(f"{port} has no {check} or clock-to-output arc to compare")
            continue
        rows.append((port, flat_slack, model_slack, max(MODEL_TOLERANCE_PS, MODEL_TOLERANCE_SHARE * max(sizes))))
    return rows, problems


# Both tops are timed under the model's own constraints, where a port sees
# the same slew and no driver in each, so a gap is the model's own error
# once the port's margin is added back. Setup slacks take the late model's
# setup and clock-to-output arcs, hold slacks the early model's hold and
# clock-to-output arcs. The setup of a port under a max-delay bound that
# ignores clock latency is left out: the model's arc holds the latency of
# its clock tree, which the bound leaves out of the flat timing.
def check_corners(report, check, timed, loads, bounded, models, margins):
    problems = []
    counts = set()
    worst = None
    for corner, (late, early, flat, model) in models.items():
        pins = read_liberty(late if check == "setup" else early)[1]
        rows, found = slack_gaps(pins, timed, loads, bounded, flat, model, check)
        problems += [f"{corner}: {problem}" for problem in found]
        for port, flat_slack, model_slack, limit in rows:
            if len(model[port]) != 6:
                raise Unreadable(f"{corner}: no slacks by data edge for {port} in the model's top")
            columns = (2, 3) if check == "setup" else (4, 5)
            taken_back = [model[port][column] + margins[corner].get((port, check, edge), 0.0)
                          for column, edge in zip(columns, ("rise", "fall")) if model[port][column] is not None]
            if not taken_back:
                problems.append(f"{corner} {port} has a {check} slack but none by data edge in the model's top")
                continue
            gap = min(taken_back) - flat_slack
            if abs(gap) > limit:
                problems.append(f"{corner} {port}: {check} slack {model_slack:.2f} ps through the model, "
                                f"{min(taken_back):.2f} ps without its margins, {flat_slack:.2f} ps flat, "
                                f"{gap:+.2f} ps against a limit of {limit:.2f} ps")
            if worst is None or abs(gap) > abs(worst[2]):
                worst = (corner, port, gap)
        if not rows:
            problems.append(f"{corner}: no port was compared")
        counts.add(len(rows))
    left = f", {' '.join(sorted(bounded))} under max-delay bounds not compared" if bounded and check == "setup" else ""
    arcs = "setup and clock-to-output" if check == "setup" else "hold and early clock-to-output"
    worst = worst or ("", "", 0.0)
    report.result("timing" if check == "setup" else "hold", problems,
                  f"{' or '.join(str(count) for count in sorted(counts))} ports at {', '.join(models)}, {arcs} "
                  f"slacks within the limit without the margins, largest gap {worst[2]:+.2f} ps at {worst[1]} "
                  f"({worst[0]}){left}")


# Under the written constraints a driving cell sees the model's pin as one
# lumped load where the block has its wire. Every port timed in either top
# is compared on each data edge, the setup of bounded ports aside, as in
# check_corners.
def check_driven(report, loads, bounded, models, driven, table):
    problems = []
    rows = []
    for corner, (flat, model, margins) in driven.items():
        for port in sorted(set(flat) | set(model)):
            if port in CLOCKS:
                continue
            if port not in flat or port not in model or len(flat[port]) != 6 or len(model[port]) != 6:
                problems.append(f"{corner} {port} has no slacks by data edge in the flat block or in the model's top")
                continue
            for column, (check, edge) in enumerate((("setup", "rise"), ("setup", "fall"), ("hold", "rise"),
                                                    ("hold", "fall")), 2):
                if check == "setup" and port in bounded:
                    continue
                flat_slack, model_slack = flat[port][column], model[port][column]
                if flat_slack is None and model_slack is None:
                    continue
                if flat_slack is None or model_slack is None:
                    problems.append(f"{corner} {port} is timed for {check} on its {edge} edge in one of the flat "
                                    f"block ({flat_slack}) and the model ({model_slack}) only")
                    continue
                rows.append((corner, port, check, edge, flat_slack, model_slack,
                             margins.get((port, check, edge), 0.0)))

    # Worst first, so that the report's line names it
    beyond = []
    for corner, port, check, edge, flat_slack, model_slack, margin in rows:
        gap = model_slack - flat_slack
        model_name = "late" if check == "setup" else "early"
        pins = read_liberty(models[corner][0 if check == "setup" else 1])[1]
        if port not in pins:
            problems.append(f"{corner} {port} has no pin in the {model_name} model")
            continue
        if check == "setup":
            bound = DRIVEN_SETUP_PESSIMISM_PS
        else:
            sizes = [arc_size(pins[port], clock, loads.get(port, 0.0), "hold_rising") for clock in sorted(CLOCKS)]
            bound = max([MODEL_TOLERANCE_PS] + [MODEL_TOLERANCE_SHARE * size for size in sizes if size is not None])
        where = f"{corner} {port}: {check} slack of the {edge} edge"
        if gap > 0:
            beyond.append((gap, f"{where} {model_slack:.2f} ps through the {model_name} model, {flat_slack:.2f} ps "
                                f"flat, {gap:+.2f} ps optimistic"))
        elif -gap > bound:
            beyond.append((-gap - bound, f"{where} {model_slack:.2f} ps through the {model_name} model, "
                                         f"{flat_slack:.2f} ps flat, {gap:+.2f} ps beyond the pessimism bound of "
                                         f"{bound:.2f} ps"))
    problems += [message for _, message in sorted(beyond, key=lambda item: -item[0])]
    if table:
        with open(table, "w") as output:
            output.write("# corner port check edge flat_ps model_ps gap_ps margin_ps\n")
            for corner, port, check, edge, flat_slack, model_slack, margin in rows:
                output.write(f"{corner} {port} {check} {edge} {flat_slack:.4f} {model_slack:.4f} "
                             f"{model_slack - flat_slack:+.4f} {margin:.4f}\n")
    if not rows:
        problems.append("no port was compared")
    summary = []
    for check in ("setup", "hold"):
        gaps = [(model_slack - flat_slack, port, corner) for corner, port, kind, _, flat_slack, model_slack, _ in rows
                if kind == check]
        if gaps:
            low, high = min(gaps), max(gaps)
            summary.append(f"{check} gaps {low[0]:+.2f} ps ({low[1]}, {low[2]}) to {high[0]:+.2f} ps "
                           f"({high[1]}, {high[2]}) over {len(gaps)} slacks")
    report.result("driven", problems, f"no model reads more slack than the flat block under the written SDC's "
                                      f"driving cells at {', '.join(driven)}, on either data edge: "
                                      f"{'; '.join(summary)}")


# Pin names hold $ (u_x.q[3]$_DFF_P_/CLK), so an unresolved variable is
# sought only outside braces
def check_sdc(report, texts, flat, signoff):
    problems = []
    for path, text in texts.items():
        bare = re.sub(r"\{[^}]*\}", "{}", text)
        for pattern, what in ((r"^\s*source\b", "sources a file"), (r"/opt/|signoff", "names the sign-off installation"),
                              (r"-reference_pin", "keeps a reference pin"), (r"\$|\[expr", "has an unresolved value")):
            found = re.search(pattern, bare, re.M)
            if found:
                line = bare[bare.rfind("\n", 0, found.start()) + 1:bare.find("\n", found.start())]
                problems.append(f"{path} {what}: {line.strip()[:100]}")
    for port, values in sorted(signoff.items()):
        setup, hold = values[:2]
        if port in CLOCKS:
            continue
        written = flat.get(port)
        if written is None:
            problems.append(f"{port} is missing from the flat timing under the written SDC")
            continue
        for kind, ours, theirs in (("setup", written[0], setup), ("hold", written[1], hold)):
            if (ours is None) != (theirs is None) or (ours is not None and abs(ours - theirs) > SDC_TOLERANCE_PS):
                problems.append(f"{port}: {kind} slack {ours} ps under the written SDC, {theirs} ps under sign-off's")
    report.result("sdc", problems, f"{len(texts)} files stand alone, and the SS functional one times "
                                   f"{len(signoff)} ports as the sign-off constraints do")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def write_wrapper(netlist_path, target):
    module, ports = netlist_ports(netlist_path)
    declared = {}
    for direction, name, width in ports.values():
        declared[name] = (direction, width)
    lines = [f"module {module}_box ({', '.join(sorted(declared))});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for name, (direction, width) in sorted(declared.items())]
    lines += [f"  {module} u_block ({', '.join(f'.{name}({name})' for name in sorted(declared))});", "endmodule", ""]
    with open(target, "w") as output:
        output.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="hand-off views of the block against its database")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--wrapper", help="only write the model's one-cell top to this file")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef")
    parser.add_argument("--record")
    parser.add_argument("--corner", nargs=5, action="append", default=[],
                        metavar=("CORNER", "LIBERTY", "LIBERTY_MIN", "FLAT", "MODEL"),
                        help="a corner's late and early models, and the port slacks of the flat block and of the "
                             "models' one-cell top under the model's SDC")
    parser.add_argument("--driven", nargs=4, action="append", default=[],
                        metavar=("CORNER", "FLAT", "MODEL", "MARGIN"),
                        help="a corner's port slacks of the flat block and of the models' one-cell top under the "
                             "written SDC with its driving cells, and the margin record of its models")
    parser.add_argument("--table", help="every port's slacks under the driving cells, written to this file")
    parser.add_argument("--sdc")
    parser.add_argument("--signoff", help="port slacks of the flat block under sign-off's SDC")
    parser.add_argument("--written", nargs="*", default=[], help="every other written SDC, to stand alone")
    args = parser.parse_args()

    if args.wrapper:
        try:
            write_wrapper(args.netlist, args.wrapper)
        except Unreadable as error:
            sys.exit(f"check_handoff: {error}")
        return
    missing = [name for name in ("def_file", "lef", "record", "corner", "driven", "sdc", "signoff")
               if not getattr(args, name)]
    if "SS" not in [corner[0] for corner in args.driven]:
        missing.append("driven SS")
    if sorted(corner[0] for corner in args.driven) != sorted(corner[0] for corner in args.corner):
        missing.append("the same corners in --corner and --driven")
    if missing:
        parser.error("missing " + ", ".join(missing))

    def models():
        return {corner: (late, early, read_slacks(flat, f"flat slacks at {corner}"),
                         read_slacks(model, f"model slacks at {corner}"))
                for corner, late, early, flat, model in args.corner}

    def libraries():
        return [path for corner in args.corner for path in corner[1:3]]

    def margins():
        return {corner: read_margins(margin) for corner, _, _, margin in args.driven}

    def driven():
        return {corner: (read_slacks(flat, f"flat slacks under the written SDC at {corner}"),
                         read_slacks(model, f"model slacks under the written SDC at {corner}"), read_margins(margin))
                for corner, flat, model, margin in args.driven}

    flat_ss = next(corner[1] for corner in args.driven if corner[0] == "SS")
    report = Report()
    steps = [
        ("pins", lambda: check_pins(report, read_def(args.def_file), read_lef(args.lef))),
        ("supply", lambda: check_supply(report, read_def(args.def_file), read_lef(args.lef))),
        ("opening", lambda: check_opening(report, read_def(args.def_file), read_lef(args.lef))),
        ("obstructions", lambda: check_obstructions(report, read_def(args.def_file), read_lef(args.lef))),
        ("record", lambda: check_record(report, read_def(args.def_file), read_lef(args.lef), args.record)),
        ("liberty", lambda: check_liberty(report, netlist_ports(args.netlist),
                                          {path: read_liberty(path)[1] for path in libraries()},
                                          netlist_ports(args.netlist)[0])),
        ("arcs", lambda: check_arcs(report, models(), read_constraints(args.sdc)[1])),
        ("timing", lambda: check_corners(report, "setup", *read_constraints(args.sdc)[1:], models(), margins())),
        ("hold", lambda: check_corners(report, "hold", *read_constraints(args.sdc)[1:], models(), margins())),
        ("driven", lambda: check_driven(report, *read_constraints(args.sdc)[2:], models(), driven(), args.table)),
        ("sdc", lambda: check_sdc(report, {path: read_constraints(path)[0] for path in [args.sdc] + args.written},
                                  read_slacks(flat_ss, "flat slacks under the written SDC at SS"),
                                  read_slacks(args.signoff, "sign-off slacks"))),
    ]
    for check, step in steps:
        try:
            step()
        except (Unreadable, OSError, ValueError, StopIteration) as error:
            report.failed.append(f"FAIL  {check}: can't run: {error}")
    for line in report.passed + report.notes + report.failed:
        print(line)
    if report.failed:
        print(f"check_handoff: {len(report.failed)} of {len(steps)} checks failed")
        sys.exit(1)
    print(f"check_handoff: all {len(steps)} checks passed")


if __name__ == "__main__":
    main()
