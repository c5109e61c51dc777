#!/usr/bin/env python3
# ============================================================================
# kit_update.py   Updated ASAP7 kit built from the installed one
# ============================================================================

import argparse
import gzip
import os
import pathlib
import re
import shutil
import sys

# Wire capacitance factors by routing level (M1 is level 1)
CAPACITANCE_SCALE = {1: 1.12, 2: 1.12, 3: 1.12, 4: 1.08, 5: 1.08, 6: 1.08, 7: 1.08}

# The averaged set_wire_rc values, which serve placement before routing,
# take the larger factor so that they never read lighter than the layers
AVERAGE_SCALE = 1.12

SLVT_WEAK = re.compile(r"^\w+?xp(\d+)_ASAP7_75t_SL$")
THREE_BY_THREE = re.compile(r"^(AOI|OAI)333\w*_ASAP7_75t_\w+$")
CELL = re.compile(r'^(\s*)cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{')
LIBERTY = re.compile(r"^asap7sc7p5t_\w+_nldm_\w+\.lib(\.gz)?$")
LAYER_RC = re.compile(r"^(set_layer_rc\s+-layer\s+M(\d+)\s+.*-capacitance\s+)(\S+)(.*)$")
WIRE_RC = re.compile(r"^(set_wire_rc\s+-(signal|clock)\s+.*-capacitance\s+)(\S+)(.*)$")
RULES_SECTION = re.compile(r"^Metal\s+(\d+)\s+(\w+)")


def barred(name):
    return bool(SLVT_WEAK.match(name) or THREE_BY_THREE.match(name))


def open_text(path, mode):
    if path.suffix == ".gz":
        return gzip.open(path, mode + "t", compresslevel=4)
    return open(path, mode)


# ----------------------------------------------------------------------------
# Platform overlay
# ----------------------------------------------------------------------------

# Every entry of the installed platform is linked, except the files that
# the update rewrites and the Liberty folder, which gets a link per file
def make_overlay(platform, kit):
    if kit.exists():
        if any(kit.iterdir()) and not (kit / "lef").is_symlink():
            sys.exit(f"kit_update: {kit} is not empty and holds no kit, so it is left alone")
        shutil.rmtree(kit)
    kit.mkdir(parents=True)
    for entry in platform.iterdir():
        if entry.name in ("lib", "setRC.tcl", "rcx_patterns.rules"):
            continue
        (kit / entry.name).symlink_to(entry)
    for folder in (platform / "lib").iterdir():
        if folder.name != "NLDM":
            (kit / "lib").mkdir(exist_ok=True)
            (kit / "lib" / folder.name).symlink_to(folder)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def cells_of(path):
    with open_text(path, "r") as source:
        return [match.group(2) for match in map(CELL.match, source) if match]


# Each barred cell gets dont_use in the copy. The cells stay defined, so
# netlists of the frozen design still read, but no tool may add one.
def mark_dont_use(source_path, target_path):
    marked = []
    with open_text(source_path, "r") as source, open_text(target_path, "w") as target:
        for line in source:
            target.write(line)
            match = CELL.match(line)
            if match and barred(match.group(2)):
                target.write(f"{match.group(1)}  dont_use : true ;\n")
                marked.append(match.group(2))
    return marked


def update_liberty(platform, kit):
    source_dir = platform / "lib" / "NLDM"
    target_dir = kit / "lib" / "NLDM"
    target_dir.mkdir(parents=True)
    banned = set()
    for source in sorted(source_dir.iterdir()):
        target = target_dir / source.name
        if not LIBERTY.match(source.name) or source.stat().st_size < 1000:
            target.symlink_to(source)
            continue
        if not any(barred(name) for name in cells_of(source)):
            target.symlink_to(source)
            continue
        marked = mark_dont_use(source, target)
        banned.update(marked)
        print(f"liberty  {source.name:50s} {len(marked):3d} cells marked dont_use")
    return sorted(banned)


# ----------------------------------------------------------------------------
# Router layer RC
# ----------------------------------------------------------------------------

def update_layer_rc(platform, kit, shown):
    lines = []
    for line in (platform / "setRC.tcl").read_text().splitlines():
        layer = LAYER_RC.match(line)
        average = WIRE_RC.match(line)
        if layer and int(layer.group(2)) in CAPACITANCE_SCALE:
            before = float(layer.group(3))
            after = before * CAPACITANCE_SCALE[int(layer.group(2))]
            line = f"{layer.group(1)}{after:.5E}{layer.group(4)}"
            shown.append((f"layer RC M{layer.group(2)}", "fF/um", before, after))
        elif average:
            before = float(average.group(3))
            after = before * AVERAGE_SCALE
            line = f"{average.group(1)}{after:.5E}{average.group(4)}"
            shown.append((f"wire RC -{average.group(2)}", "fF/um", before, after))
        lines.append(line)
    header = "# Wire capacitance raised by the kit update: M1 to M3 by 12%, M4 to M7 by 8%\n"
    (kit / "setRC.tcl").write_text(header + "\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

# Rows of a capacitance table are distance, coupling, fringe and
# resistance. RESOVER tables hold resistance alone and stay as they are.
def update_rules(platform, kit, shown):
    scale = 1.0
    in_table = False
    first_row = {}
    lines = []
    for line in (platform / "rcx_patterns.rules").read_text().splitlines():
        section = RULES_SECTION.match(line)
        if section:
            level, kind = int(section.group(1)), section.group(2)
            scale = 1.0 if kind == "RESOVER" else CAPACITANCE_SCALE.get(level, 1.0)
            title = line.strip()
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and scale != 1.0:
            words = line.split()
            if len(words) == 4:
                coupling, fringe = float(words[1]), float(words[2])
                words[1] = f"{coupling * scale:g}"
                words[2] = f"{fringe * scale:g}"
                if fringe > 0 and title not in first_row:
                    first_row[title] = (fringe, fringe * scale)
                line = " ".join(words)
        lines.append(line)
    (kit / "rcx_patterns.rules").write_text("\n".join(lines) + "\n")
    for title in ("Metal 2 OVER 1", "Metal 3 OVER 2", "Metal 5 OVER 4", "Metal 7 OVER 6", "Metal 8 OVER 7"):
        if title in first_row:
            before, after = first_row[title]
            shown.append((f"rules {title}, fringe", "table", before, after))
    return first_row


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Build the updated ASAP7 kit under the build folder.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = pathlib.Path(args.platform).resolve()
    kit = pathlib.Path(args.out)
    if not (platform / "setRC.tcl").is_file() or not (platform / "rcx_patterns.rules").is_file():
        sys.exit(f"kit_update: {platform} is not the ASAP7 platform")

    make_overlay(platform, kit)
    banned = update_liberty(platform, kit)
    weak_drives = sorted({SLVT_WEAK.match(name).group(1) for name in banned if SLVT_WEAK.match(name)})
    three_by_three = [name for name in banned if THREE_BY_THREE.match(name)]
    if not weak_drives or not three_by_three:
        sys.exit("kit_update: the kit gave no SLVT cell below x1 or no AOI333/OAI333 cell")
    (kit / "banned_cells.txt").write_text("\n".join(banned) + "\n")

    shown = []
    update_layer_rc(platform, kit, shown)
    update_rules(platform, kit, shown)

    print(f"barred   {len(banned)} cells: SLVT drives xp{', xp'.join(weak_drives)}; "
          f"{len(three_by_three)} AOI333 and OAI333 cells in every flavour")
    print(f"\n{'figure':32s} {'unit':6s} {'installed':>12s} {'updated':>12s} {'ratio':>7s}")
    for name, unit, before, after in shown:
        print(f"{name:32s} {unit:6s} {before:12.5g} {after:12.5g} {after / before:7.3f}")
    print(f"\nkit      {kit}")


if __name__ == "__main__":
    main()
