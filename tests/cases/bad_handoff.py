#!/usr/bin/env python3
# ============================================================================
# bad_handoff.py   Hand-off view copies with one fault each
# ============================================================================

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
}

SHIFT = 0.48
ARC_SHIFT = 5.0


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
    faulty = early_late(text, source) if fault == "early_late" else globals()[fault](text)
    if faulty == text:
        sys.exit(f"bad_handoff: {fault} changed nothing")
    with open(target, "w") as copy:
        copy.write(faulty)
    print(f"{fault}: {FAULTS[fault]}")


if __name__ == "__main__":
    main()
