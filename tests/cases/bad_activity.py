#!/usr/bin/env python3
# ============================================================================
# bad_activity.py   Workload activity copies with one fault each
# ============================================================================

import re
import sys

FAULTS = {
    "dropped": "every pin line of the first tap RAM removed",
    "garbled": "one pin line with its toggle rate cut off",
}

PIN_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
DROPPED = "u_tap_path.u_tap_ram\\[0\\].u_tap_ram.u_ram."


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: bad_activity.py {'|'.join(FAULTS)} ACTIVITY OUT")
    fault, source_path, target_path = sys.argv[1:]
    lines = open(source_path).readlines()

    changed = 0
    if fault == "dropped":
        kept = []
        for line in lines:
            found = PIN_LINE.match(line.rstrip("\n"))
            if found and found.group(1).startswith(DROPPED):
                changed += 1
            else:
                kept.append(line)
        lines = kept
    else:
        index = next(index for index, line in enumerate(lines) if PIN_LINE.match(line.rstrip("\n")))
        found = PIN_LINE.match(lines[index].rstrip("\n"))
        lines[index] = f'set "::so::activity({found.group(1)})" {{{found.group(3)}}}\n'
        changed = 1

    if not changed:
        sys.exit(f"{fault}: no line of the activity file matched")
    open(target_path, "w").writelines(lines)
    print(f"{fault}: {FAULTS[fault]}, {changed} lines changed")


if __name__ == "__main__":
    main()
