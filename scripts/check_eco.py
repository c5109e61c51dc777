#!/usr/bin/env python3
# ============================================================================
# check_eco.py   Barred cells and changed instances of the kit ECO
# ============================================================================

import argparse
import re
import sys

SLVT_WEAK = re.compile(r"xp\d+_ASAP7_75t_SL$")
THREE_BY_THREE = re.compile(r"^(AOI|OAI)333\w*_ASAP7_75t_\w+$")
FILL = re.compile(r"^FILLER\w*_ASAP7_75t_\w+$")
SPLIT_SUFFIX = "_kit_inv"
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s*(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


# Fill cells carry no logic and have no drive, so FILLERxp5 of the SLVT
# flavour is not barred, and fill is replaced as a whole after the ECO
def barred(master):
    return not FILL.match(master) and bool(SLVT_WEAK.search(master) or THREE_BY_THREE.match(master))


def components(path):
    """{name: (master, placement)} of every cell in a DEF but fill."""
    cells = {}
    try:
        source = open(path)
    except OSError as error:
        sys.exit(f"check_eco: {error}")
    with source:
        inside = False
        record = ""
        ended = False
        for line in source:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            if not inside:
                continue
            record += line
            if not line.rstrip().endswith(";"):
                continue
            found = COMPONENT.match(record.strip())
            if not found:
                sys.exit(f"check_eco: {path}: can't read the component {record.strip()[:80]}")
            name, master, rest = found.groups()
            placed = PLACEMENT.search(rest)
            if not placed:
                sys.exit(f"check_eco: {path}: {name} is not placed")
            if not FILL.match(master):
                cells[name] = (master, placed.groups())
            record = ""
    if not ended or not cells:
        sys.exit(f"check_eco: {path} has no complete COMPONENTS section")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Count barred cells and changed instances of an ECO.")
    parser.add_argument("frozen", help="DEF of the frozen routed design")
    parser.add_argument("eco", help="DEF of the design after the ECO")
    parser.add_argument("--limit", type=float, default=5.0, help="share of other changes allowed, percent")
    args = parser.parse_args()

    frozen = components(args.frozen)
    eco = components(args.eco)

    # Instances with a barred cell in the frozen design are the ECO's to
    # replace, and so is the inverter added beside a split AOI333 or OAI333
    to_replace = {name for name, (master, _) in frozen.items() if barred(master)}
    left = sorted(name for name, (master, _) in eco.items() if barred(master))
    split = {name for name in eco.keys() - frozen.keys()
             if name.endswith(SPLIT_SUFFIX) and name[:-len(SPLIT_SUFFIX)] in to_replace}

    added = sorted(eco.keys() - frozen.keys() - split)
    removed = sorted(frozen.keys() - eco.keys() - to_replace)
    replaced = resized = moved = 0
    for name in frozen.keys() & eco.keys():
        (master, place), (new_master, new_place) = frozen[name], eco[name]
        if name in to_replace:
            replaced += 1
        elif master != new_master:
            resized += 1
        elif place != new_place:
            moved += 1

    others = len(added) + len(removed) + resized + moved
    share = 100.0 * others / len(frozen)

    print(f"{'frozen instances':28s} {len(frozen):8d}   (fill left out)")
    print(f"{'barred before':28s} {len(to_replace):8d}")
    print(f"{'replaced':28s} {replaced:8d}   ({len(split)} inverters beside split AOI333/OAI333)")
    print(f"{'barred left':28s} {len(left):8d}")
    print(f"{'added':28s} {len(added):8d}")
    print(f"{'removed':28s} {len(removed):8d}")
    print(f"{'resized':28s} {resized:8d}")
    print(f"{'moved':28s} {moved:8d}")
    print(f"{'other changes':28s} {others:8d}   ({share:.2f}% of frozen instances, limit {args.limit:g}%)")

    failed = False
    if left:
        print(f"FAIL  barred: {len(left)} instances of barred cells left, first {left[0]} ({eco[left[0]][0]})")
        failed = True
    if share >= args.limit:
        print(f"FAIL  changes: {others} other instances changed, {share:.2f}% of {len(frozen)}, limit {args.limit:g}%")
        failed = True
    if failed:
        return 1
    print("PASS  no barred cell left, other changes within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
