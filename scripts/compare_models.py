#!/usr/bin/env python3
# ============================================================================
# compare_models.py   Port timing of two releases' Liberty models
# ============================================================================

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
KIND = re.compile(r'^\s*timing_type\s*:\s*(\w+)')
TABLE = re.compile(r'^\s*(\w+)\((\w+)\)\s*\{')
VALUES = re.compile(r'^\s*values\("([^"]+)"\)')
TIMING = re.compile(r'^\s*timing\(\)\s*\{')

# Tables that give the port's timing, without the output slews
TIMED = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall"}


def read_model(path):
    """Each port's arcs: (pin, related pin, timing type, table) -> values."""
    arcs = {}
    pin = related = kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            # Clock tree arcs have no related pin
            if TIMING.match(line):
                related = "-"
                kind = None
                continue
            match = RELATED.match(line)
            if match:
                related = match.group(1)
                continue
            match = KIND.match(line)
            if match:
                kind = match.group(1)
                continue
            match = TABLE.match(line)
            if match:
                table = match.group(1)
                continue
            match = VALUES.match(line)
            if match and table in TIMED:
                if pin is None or kind is None:
                    sys.exit(f"FAIL  parse: {path}:{number} values outside a timing group")
                values = [float(value) for value in match.group(1).split(",")]
                arcs[(pin, related, kind, table)] = values
    if not arcs:
        sys.exit(f"FAIL  parse: {path} has no timing arcs")
    return arcs


parser = argparse.ArgumentParser()
parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "OLD", "NEW"))
parser.add_argument("--ps", type=float, default=2.0)
parser.add_argument("--percent", type=float, default=1.0)
args = parser.parse_args()

moved = []
for corner, old_path, new_path in args.corner:
    old = read_model(old_path)
    new = read_model(new_path)
    for key in sorted(set(old) | set(new)):
        if key not in old or key not in new:
            moved.append((corner, key, None, None, "arc only in the " + ("new" if key in new else "old") + " model"))
            continue
        if len(old[key]) != len(new[key]):
            moved.append((corner, key, None, None, "table size changed"))
            continue
        # The largest change over the table's points
        change, before, after = max(((abs(b - a), a, b) for a, b in zip(old[key], new[key])), key=lambda item: item[0])
        if change > args.ps or change > abs(before) * args.percent / 100.0:
            moved.append((corner, key, before, after, ""))

print(f"Arcs that moved by more than {args.ps} ps or {args.percent}%")
print(f"{'corner':6} {'pin':24} {'related':12} {'type':20} {'table':16} {'old ps':>10} {'new ps':>10} {'change':>9}")
for corner, (pin, related, kind, table), before, after, note in moved:
    if note:
        print(f"{corner:6} {pin:24} {related:12} {kind:20} {table:16} {note}")
    else:
        print(f"{corner:6} {pin:24} {related:12} {kind:20} {table:16} {before:10.2f} {after:10.2f} {after - before:+9.2f}")
print(f"{len(moved)} arcs moved")
