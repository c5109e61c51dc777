#!/usr/bin/env python3
# ============================================================================
# bad_eco_def.py   ECO DEF copies with one fault each
# ============================================================================

import math
import re
import sys

FAULTS = {
    "barred": "one LVT cell below x1 turned back into its SLVT twin",
    "changes": "5% of the instances and one more moved by one site",
    "moved": "one cell that the ECO left as it was moved by one site",
}

COMPONENT = re.compile(r"^(\s*-\s+\S+\s+)(\S+)(\s.*)$")
PLACED = re.compile(r"(\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))")
WEAK_LVT = re.compile(r"^\w+xp\d+_ASAP7_75t_L$")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: bad_eco_def.py {'|'.join(FAULTS)} ECO_DEF OUT_DEF")
    fault, source_path, target_path = sys.argv[1:]
    lines = open(source_path).readlines()

    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END COMPONENTS"))
    logic = [index for index in range(start + 1, end)
             if (found := COMPONENT.match(lines[index])) and not found.group(2).startswith("FILLER")]

    if fault == "barred":
        index = next(index for index in logic if WEAK_LVT.match(COMPONENT.match(lines[index]).group(2)))
        found = COMPONENT.match(lines[index])
        lines[index] = found.group(1) + found.group(2)[:-1] + "SL" + found.group(3) + "\n"
        changed = [index]
    else:
        count = 1 if fault == "moved" else math.floor(0.05 * len(logic)) + 1
        changed = [index for index in logic if PLACED.search(lines[index])][:count]
        for index in changed:
            lines[index] = PLACED.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}",
                                      lines[index], count=1)

    open(target_path, "w").writelines(lines)
    print(f"{fault}: {FAULTS[fault]}, {len(changed)} components changed")


if __name__ == "__main__":
    main()
