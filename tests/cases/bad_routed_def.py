#!/usr/bin/env python3
# ============================================================================
# bad_routed_def.py   Routed DEF copies with one routing fault each
# ============================================================================

import re
import sys

FAULTS = {
    "layer": "one signal wire segment moved from M3 to M8",
    "patch": "one signal wire patch moved from M2 to M8",
    "keepout": "one signal net given an M7 wire in the middle third",
    "unrouted": "the wiring of one signal net removed",
    "open": "the longest segment of one routed signal net removed",
    "supply": "the M9 straps of VSS removed",
    "spare": "one spare flip-flop's clock pin taken off its tie-low net",
}


def die_area(lines):
    for line in lines:
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            return [int(value) for value in found.groups()]
    raise SystemExit("no DIEAREA in the DEF")


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + name))
    return start, end


# Nets of the NETS section as (first line, last line) pairs
def nets(lines, start, end):
    index = start + 1
    while index < end:
        if lines[index].lstrip().startswith("- "):
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            yield first, index
        index += 1


def routed_signal_net(lines, start, end, segments=2):
    for first, last in nets(lines, start, end):
        body = lines[first:last + 1]
        if "USE SIGNAL" not in "".join(body):
            continue
        wires = [index for index in range(first, last + 1) if re.match(r"\s+NEW M\d ", lines[index])]
        if len(wires) >= segments:
            return first, last, wires
    raise SystemExit("no routed signal net with enough segments")


def segment_length(line):
    found = re.match(r"\s+NEW M\d \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
    if not found:
        return 0
    x, y, to_x, to_y = found.groups()
    return abs(int(to_x) - int(x)) if to_x != "*" else abs(int(to_y) - int(y))


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        listed = "\n".join(f"  {name:9} {text}" for name, text in FAULTS.items())
        raise SystemExit(f"usage: {sys.argv[0]} FAULT ROUTED.def BAD.def\n{listed}")
    fault, source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()
    x0, y0, x1, y1 = die_area(lines)
    start, end = section(lines, "NETS")

    if fault == "layer":
        index = next(index for index in range(start, end) if re.match(r"\s+NEW M3 \(", lines[index]))
        lines[index] = lines[index].replace("NEW M3 (", "NEW M8 (", 1)
    elif fault == "patch":
        index = next(index for index in range(start, end) if re.match(r"\s+NEW M2 \(.*\) RECT \(", lines[index]))
        lines[index] = lines[index].replace("NEW M2 (", "NEW M8 (", 1)
    elif fault == "keepout":
        first, last, wires = routed_signal_net(lines, start, end)
        middle = (x0 + x1) // 2
        lines.insert(wires[0], f"      NEW M7 ( {middle} {y0 + 1000} ) ( * {y0 + 5000} )\n")
    elif fault == "unrouted":
        first, last, wires = routed_signal_net(lines, start, end)
        routed = next(index for index in range(first, last + 1) if "+ ROUTED" in lines[index])
        del lines[routed:last + 1]
        lines.insert(routed, "      + USE SIGNAL ;\n" if "USE SIGNAL" not in "".join(lines[first:routed]) else "      ;\n")
    elif fault == "open":
        first, last, wires = routed_signal_net(lines, start, end, segments=4)
        del lines[max(wires, key=lambda index: segment_length(lines[index]))]
    elif fault == "supply":
        start, end = section(lines, "SPECIALNETS")
        vss = next(index for index in range(start, end) if lines[index].lstrip().startswith("- VSS "))
        lines[vss:end] = [line for line in lines[vss:end] if not re.match(r"\s+(\+ ROUTED|NEW) M9 1600 .*STRIPE", line)]

    elif fault == "spare":
        index = next(index for index in range(start, end)
                     if re.match(r"\s+- spare_\w+_lo\d ", lines[index]) and re.search(r"\( spare_\w+_flop\d CLK \)", lines[index]))
        lines[index] = re.sub(r" \( spare_\w+_flop\d CLK \)", "", lines[index], count=1)

    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"{target}: {fault} fault written")


if __name__ == "__main__":
    main()
