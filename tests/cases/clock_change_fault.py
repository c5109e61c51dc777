#!/usr/bin/env python3
# ============================================================================
# clock_change_fault.py   Clock tree dump copies with one fault each
# ============================================================================

import os
import shutil
import sys
from pathlib import Path

FAULTS = {
    "none": "the start's dump as it is, which must pass against itself",
    "leaf_moved": "every sink of one leaf with more than one sink 3 ps later, early and late",
    "sink_file_cut": "the sink list cut after its first half",
    "net_unextracted": "one clock net's record taken out of the SPEF",
    "session_missing": "the session file removed",
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: clock_change_fault.py {'|'.join(FAULTS)} MEASUREMENT_DIR OUT_DIR")
    fault, measurement, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    source = measurement / "start"

    # The SPEF is linked, not copied, unless the fault edits it
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in ("session.txt", "nets.tsv", "sinks.tsv"):
        shutil.copy(source / name, target / name)
    if fault != "net_unextracted":
        os.symlink((source / "parasitics.spef").resolve(), target / "parasitics.spef")

    if fault == "leaf_moved":
        leaves = []
        for line in (target / "nets.tsv").read_text().splitlines():
            if not line.startswith("#"):
                fields = line.split("\t")
                if int(fields[3]) > 1:
                    leaves.append(fields)
        name, *_, pins = sorted(leaves)[len(leaves) // 2]
        moved = {token.rsplit(":", 1)[0] for token in pins.split()}
        lines = []
        for line in (target / "sinks.tsv").read_text().splitlines():
            fields = line.split("\t")
            if not line.startswith("#") and fields[0] in moved:
                fields[2] = f"{float(fields[2]) + 3.0:.3f}"
                fields[3] = f"{float(fields[3]) + 3.0:.3f}"
            lines.append("\t".join(fields))
        (target / "sinks.tsv").write_text("\n".join(lines) + "\n")
        print(f"clock change fault: leaf {name} moved by 3 ps")
    elif fault == "sink_file_cut":
        text = (target / "sinks.tsv").read_text()
        (target / "sinks.tsv").write_text(text[: len(text) // 2])
    elif fault == "net_unextracted":
        clock_nets = {line.split("\t")[0] for line in (target / "nets.tsv").read_text().splitlines()
                      if not line.startswith("#")}
        names, dropped, skipping = {}, None, False
        with open(source / "parasitics.spef") as spef, open(target / "parasitics.spef", "w") as out:
            for line in spef:
                if line.startswith("*") and len(line.split()) == 2 and not line.startswith("*D_NET"):
                    key, value = line.split()
                    names[key] = value.replace("\\", "")
                if line.startswith("*D_NET"):
                    key = line.split()[1]
                    skipping = dropped is None and names.get(key, key) in clock_nets
                    if skipping:
                        dropped = names.get(key, key)
                if not skipping:
                    out.write(line)
                if skipping and line.startswith("*END"):
                    skipping = False
        if dropped is None:
            sys.exit("clock change fault: no clock net found in the SPEF")
        print(f"clock change fault: SPEF record of {dropped} removed")
    elif fault == "session_missing":
        (target / "session.txt").unlink()
    return 0


if __name__ == "__main__":
    sys.exit(main())
