#!/usr/bin/env python3
# ============================================================================
# bad_handoff.py   Hand-off view copies with one fault each
# ============================================================================

import os
import re
import sys

FAULTS = {
    "pin_moved": "the first signal pin of the LEF moved 0.48 um along its edge",
    "opening_closed": "M7 obstructed over the whole die in the LEF",
    "record_swapped": "two neighbouring pins of the west edge swapped in the record",
    "pin_dropped": "the Liberty pin of tap_valid removed",
    "arc_dropped": "the setup arc of rec_ready removed from the Liberty model",
    "arc_off": "the setup arc of tap_valid made 5 ps longer in the Liberty model",
    "sdc_sourced": "the written SDC made to source the sign-off helper",
    "early_dropped": "the clock-to-output arc of rec_valid removed from the early model",
    "early_late": "the early model's clock-to-output arcs replaced by the late model's",
    "hold_margin_removed": "the hold margin of the input that takes the largest one removed from the early model",
    "hold_lowered": "the hold tables of the input that takes the largest margin lowered by 1 ps in the early model",
    "setup_margin_removed": "the setup margin of the port that takes the largest one removed from the late model",
}

SHIFT = 0.48
ARC_SHIFT = 5.0
HOLD_SHIFT = 1.0


def group_end(text, start):
    """Index just past the brace that closes the group opened after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("bad_handoff: unbalanced braces")


def pin_group(text, name):
    found = re.search(rf'^\s*pin\("{re.escape(name)}"\)\s*\{{', text, re.M)
    if not found:
        raise SystemExit(f"bad_handoff: no Liberty pin {name}")
    return found.start(), group_end(text, found.start())


def timing_group(text, name, kind):
    start, end = pin_group(text, name)
    for found in re.finditer(r"timing\(\)\s*\{", text[start:end]):
        first = start + found.start()
        last = group_end(text, first)
        if re.search(rf"timing_type\s*:\s*{kind}\s*;", text[first:last]):
            return first, last
    raise SystemExit(f"bad_handoff: {name} has no {kind} arc")


def setup_group(text, name):
    return timing_group(text, name, "setup_rising")


def group_values(text, span):
    return [float(value) for values in re.findall(r'values\("([^"]*)"\)', text[span[0]:span[1]])
            for value in values.split(",")]


def shift_values(text, span, shift):
    moved = re.sub(r'values\("([^"]*)"\)',
                   lambda found: 'values("' + ", ".join(f"{float(value) + shift:.5f}"
                                                         for value in found.group(1).split(",")) + '")',
                   text[span[0]:span[1]])
    return text[:span[0]] + moved + text[span[1]:]


def raw_model(source):
    """The model as written before its margins, in raw/ beside the view."""
    path = os.path.join(os.path.dirname(source), "raw", os.path.basename(source))
    try:
        with open(path) as raw:
            return raw.read()
    except OSError as error:
        raise SystemExit(f"bad_handoff: {error}")


# The port and timing type whose tables the margins moved furthest, with
# the group's span in the view and in the raw model
def largest_margin(text, raw, kinds):
    largest = None
    for name, direction in re.findall(r'^\s*pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text, re.M):
        kind = kinds.get(direction)
        try:
            view_span, raw_span = timing_group(text, name, kind), timing_group(raw, name, kind)
        except SystemExit:
            continue
        margin = max(abs(view - written) for view, written in
                     zip(group_values(text, view_span), group_values(raw, raw_span)))
        if largest is None or margin > largest[0]:
            largest = (margin, name, view_span, raw_span)
    if largest is None or largest[0] <= 0:
        raise SystemExit("bad_handoff: no table of the view carries a margin")
    return largest


def pin_moved(text):
    found = re.search(r"PIN (\S+)\n\s+DIRECTION \w+ ;\n\s+USE SIGNAL ;\n\s+PORT\n\s+LAYER (\w+) ;\n\s+RECT ([-0-9. ]+) ;", text)
    if not found:
        raise SystemExit("bad_handoff: no signal pin in the LEF")
    x0, y0, x1, y1 = (float(value) for value in found.group(3).split())
    if y0 <= 0 or y1 >= float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1)):
        x0, x1 = x0 + SHIFT, x1 + SHIFT
    else:
        y0, y1 = y0 + SHIFT, y1 + SHIFT
    moved = f"{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}"
    return text[:found.start(3)] + moved + text[found.end(3):]


def opening_closed(text):
    found = re.search(r"(\n\s+LAYER M7 ;\n)((?:\s+RECT [^\n]+\n)+)", text)
    if not found:
        raise SystemExit("bad_handoff: no M7 obstruction in the LEF")
    width, height = re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()
    return text[:found.start(2)] + f"      RECT 0.000 0.000 {width} {height} ;\n" + text[found.end(2):]


def record_swapped(text):
    lines = text.splitlines(keepends=True)
    rows = [index for index, line in enumerate(lines) if line.startswith("west,")]
    if len(rows) < 4:
        raise SystemExit("bad_handoff: too few west pins in the record")
    first, second = rows[2], rows[3]
    one, other = lines[first].split(","), lines[second].split(",")
    one[2], other[2] = other[2], one[2]
    lines[first], lines[second] = ",".join(one), ",".join(other)
    return "".join(lines)


def pin_dropped(text):
    start, end = pin_group(text, "tap_valid")
    return text[:start] + text[end:]


def arc_dropped(text):
    start, end = setup_group(text, "rec_ready")
    return text[:start] + text[end:]


def arc_off(text):
    start, end = setup_group(text, "tap_valid")
    longer = re.sub(r'values\("([-0-9.]+)"\)', lambda found: f'values("{float(found.group(1)) + ARC_SHIFT:.5f}")',
                    text[start:end])
    return text[:start] + longer + text[end:]


def sdc_sourced(text):
    return "source /opt/signoff/sdc.tcl\n" + text


def early_dropped(text):
    start, end = timing_group(text, "rec_valid", "rising_edge")
    return text[:start] + text[end:]


def hold_margin_removed(text, source):
    raw = raw_model(source)
    _, _, view_span, raw_span = largest_margin(text, raw, {"input": "hold_rising"})
    return text[:view_span[0]] + raw[raw_span[0]:raw_span[1]] + text[view_span[1]:]


def hold_lowered(text, source):
    _, _, view_span, _ = largest_margin(text, raw_model(source), {"input": "hold_rising"})
    return shift_values(text, view_span, -HOLD_SHIFT)


def setup_margin_removed(text, source):
    raw = raw_model(source)
    _, _, view_span, raw_span = largest_margin(text, raw, {"input": "setup_rising", "output": "rising_edge"})
    return text[:view_span[0]] + raw[raw_span[0]:raw_span[1]] + text[view_span[1]:]


# The late model lies beside the early one, under the same name without _min
def early_late(text, source):
    late_path = re.sub(r"_min\.lib$", ".lib", source)
    if late_path == source:
        raise SystemExit(f"bad_handoff: {source} is not an early model")
    with open(late_path) as late:
        late_text = late.read()
    name = re.match(r"library \((\S+)\)", late_text)
    if not name:
        raise SystemExit(f"bad_handoff: no library name in {late_path}")
    return late_text.replace(f"library ({name.group(1)})", f"library ({name.group(1)}_min)", 1)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit("usage: bad_handoff.py FAULT VIEW COPY, FAULT one of " + " ".join(FAULTS))
    fault, source, target = sys.argv[1:]
    with open(source) as view:
        text = view.read()
    if fault in ("early_late", "hold_margin_removed", "hold_lowered", "setup_margin_removed"):
        faulty = globals()[fault](text, source)
    else:
        faulty = globals()[fault](text)
    if faulty == text:
        sys.exit(f"bad_handoff: {fault} changed nothing")
    with open(target, "w") as copy:
        copy.write(faulty)
    print(f"{fault}: {FAULTS[fault]}")


if __name__ == "__main__":
    main()
