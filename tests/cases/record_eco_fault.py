#!/usr/bin/env python3
# ============================================================================
# record_eco_fault.py   Faults in a copy of the record ECO's DEF
# ============================================================================

import re
import sys

FAULTS = {
    "moved": "a start cell 0.216 um to the right",
    "resized": "a start inverter given another drive",
    "added": "a filler cell added beside another",
    "fill": "a filler cell 0.054 um to the right",
    "reconnected": "a start cell's input moved to the net of another start cell",
    "supply": "a VDD stripe on M7 one unit wider",
    "upper": "an M8 segment added to a signal net",
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        print(f"usage: record_eco_fault.py {{{'|'.join(FAULTS)}}} IN.def OUT.def", file=sys.stderr)
        return 2
    fault, source, target = sys.argv[1:]
    lines = open(source).read().split("\n")
    section = None
    done = False
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
            continue
        place = re.search(r"\+ PLACED \( (\d+) (\d+) \)", line)
        if section == "COMPONENTS" and place and len(words) > 2 and not words[1].startswith("spare_"):
            filler = words[2].startswith("FILLER")
            x = int(place.group(1))
            if fault == "moved" and not filler and not words[2].startswith("TAPCELL"):
                lines[index] = line.replace(place.group(0), f"+ PLACED ( {x + 216} {place.group(2)} )")
            elif fault == "resized" and re.match(r"INVx1_ASAP7_75t_L$", words[2]):
                lines[index] = line.replace("INVx1_ASAP7_75t_L", "INVx2_ASAP7_75t_L")
            elif fault == "fill" and filler:
                lines[index] = line.replace(place.group(0), f"+ PLACED ( {x + 54} {place.group(2)} )")
            elif fault == "added" and filler:
                lines.insert(index + 1, line.replace(words[1], words[1] + "_fault"))
            else:
                continue
            done = True
            break
        if section == "NETS" and fault == "reconnected" and words[:1] == ["-"] and not words[1].startswith("spare_"):
            found = re.search(r"\( (u_\S+) (A) \)", line)
            if found and not found.group(1).startswith("spare_"):
                # The load leaves its net for the next net that has a plain
                # gate input
                lines[index] = line.replace(found.group(0), "", 1)
                for other in range(index + 1, len(lines)):
                    if lines[other].lstrip().startswith("- ") and "( u_" in lines[other]:
                        lines[other] = lines[other].replace(" ( u_", f" {found.group(0)} ( u_", 1)
                        break
                done = True
                break
        if section == "NETS" and fault == "upper" and "+ ROUTED M2" in line:
            found = re.search(r"\( (\d+) (\d+)", line)
            x, y = int(found.group(1)), int(found.group(2))
            lines[index] = line.replace("+ ROUTED M2", f"+ ROUTED M8 ( {x} {y} ) ( {x + 2000} {y} )\n      NEW M2", 1)
            done = True
            break
        stripe = re.match(r"^(\s*(?:\+ ROUTED|NEW) M7 )(\d+)( \+ SHAPE STRIPE)", line)
        if section == "SPECIALNETS" and fault == "supply" and stripe:
            lines[index] = line.replace(stripe.group(0), f"{stripe.group(1)}{int(stripe.group(2)) + 1}{stripe.group(3)}", 1)
            done = True
            break
    if not done:
        print(f"record_eco_fault: no place for the fault {fault} in {source}", file=sys.stderr)
        return 1
    with open(target, "w") as output:
        output.write("\n".join(lines))
    print(f"{fault}: {FAULTS[fault]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
