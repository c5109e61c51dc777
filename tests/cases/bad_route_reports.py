#!/usr/bin/env python3
# ============================================================================
# bad_route_reports.py   Copies of the routed reports with one fault each
# ============================================================================
#
# Usage: bad_route_reports.py FAULT REPORT_DIR OUT_DIR
# Writes OUT_DIR/10_route_drc.rpt and OUT_DIR/10_timing_corners.rpt, the
# reports that scripts/check_route.tcl reads, with the fault put in, and
# prints the line of the check that must catch it.

import pathlib
import re
import sys

FAULTS = {
    "hold": ("the worst hold slack after the ECO made -2.00 ps", "hold WNS"),
    "setup": ("the worst setup slack after the ECO made -3.00 ps", "setup WNS"),
    "router": ("one short left by the router", "router violations"),
    "corner": ("the TT shift-mode hold section taken out", "no Hold section at TT"),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        raise SystemExit("usage: bad_route_reports.py {%s} REPORT_DIR OUT_DIR" % "|".join(FAULTS))
    fault, report_dir, out_dir = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    drc = (report_dir / "10_route_drc.rpt").read_text()
    timing = (report_dir / "10_timing_corners.rpt").read_text()

    def replace(pattern, new, text):
        result, count = re.subn(pattern, new, text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"bad_route_reports: no match for {pattern!r}")
        return result

    if fault == "hold":
        timing = replace(r"^wns min \S+$", "wns min -2.00", timing)
        timing = replace(r"^tns min \S+$", "tns min -2.00", timing)
    elif fault == "setup":
        timing = replace(r"^wns max \S+$", "wns max -3.00", timing)
        timing = replace(r"^tns max \S+$", "tns max -3.00", timing)
    elif fault == "router":
        drc += ("violation type: Short\n"
                "    srcs: net1 net2\n"
                "    bbox = ( 10.000, 10.000 ) - ( 10.100, 10.018 ) on Layer M2\n")
    elif fault == "corner":
        timing = replace(r"^==== Hold at TT, shift mode$", "", timing)

    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "10_route_drc.rpt").write_text(drc)
    (out_dir / "10_timing_corners.rpt").write_text(timing)
    print(FAULTS[fault][1])


if __name__ == "__main__":
    main()
