#!/usr/bin/env python3
# ============================================================================
# summary.py   Change report of the threshold ECO
# ============================================================================
#
# Gathers, from the reports of the ECO's stages, what the ECO changed: the
# changed cones, the cells and nets against the start (change_report.py's
# output), the new flip-flops with the chains and clock nets that they
# joined, the chain lengths before and after, the worst slack of each corner
# and mode and the run time of each stage.

import argparse
import pathlib
import re
import sys


def section(text, start, stop=None):
    """Lines from the one that starts with start up to the next that starts
    with stop, or to the end."""
    lines = text.splitlines()
    out = []
    inside = False
    for line in lines:
        if line.startswith(start):
            inside = True
        elif inside and stop is not None and line.startswith(stop):
            break
        if inside:
            out.append(line)
    return out


def worst_slacks(text):
    rows = []
    for part in re.split(r"\n==== ", text)[1:]:
        title = part.splitlines()[0].strip()
        slacks = [float(value) for value in re.findall(r"\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)$", part, re.M)]
        if slacks:
            rows.append((title, min(slacks)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the ECO's build folder")
    parser.add_argument("--changes", required=True, help="output of change_report.py")
    args = parser.parse_args()
    folder = pathlib.Path(args.dir)
    reports = folder / "reports"

    out = ["Threshold ECO change report", "=" * 27, ""]
    out += ["Changed cones (12_thr_cones)", "-" * 28]
    cones = (reports / "12_thr_cones.rpt").read_text()
    out += [line for line in cones.splitlines()[6:22] if line.strip()]
    out += [""] + section(cones, "Registers with a new cone:", "Dropped end points:")
    out += ["", "Cells and nets against the start", "-" * 32]
    out += pathlib.Path(args.changes).read_text().splitlines()

    patch = (reports / "13_thr_patch.rpt").read_text()
    out += ["", "New flip-flops, the chains and clock nets that they joined (13_thr_patch)", "-" * 73]
    out += section(patch, "New registers", "Scan chains:")[1:]
    out += section(patch, "Scan chains:", "Removed gates:")

    timing = reports / "18_thr_final_timing.rpt"
    if timing.exists():
        out += ["", "Worst slack by corner and mode, flow extraction (18_thr_final), ps", "-" * 66]
        out += [f"    {title:32s} {slack:9.2f}" for title, slack in worst_slacks(timing.read_text())]

    out += ["", "Run times", "-" * 9]
    for path in sorted((folder / "logs").glob("*.time"), key=lambda p: (int(re.match(r"\d+", p.name).group()), p.name)):
        out.append("    " + path.read_text().strip())
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
