#!/usr/bin/env python3
# ============================================================================
# merge.py   Routed nets and branches of an extended route into a DEF
# ============================================================================

import argparse
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "threshold"))
sys.path.insert(0, str(HERE))
from splice import net_records, pins, routed  # noqa: E402
from spare_map import tcl_list  # noqa: E402
from trim import statements  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Merge the extended route's nets and branches into a DEF.")
    parser.add_argument("stage", help="the stage's DEF, its wires cut back")
    parser.add_argument("held", help="the DEF of the extended route")
    parser.add_argument("branches", help="branch net, the net that it joins, anchor pin, distance")
    parser.add_argument("out")
    args = parser.parse_args()

    head, records, order, tail = net_records(args.stage)
    _, held, _, _ = net_records(args.held)
    joins = {}
    for line in pathlib.Path(args.branches).read_text().splitlines():
        if line.strip():
            fields = tcl_list(line)
            joins[fields[0]] = fields[1]

    replaced = extended = 0
    for name, record in held.items():
        if not routed(record):
            continue
        if name in joins:
            target = joins[name]
            if target not in records:
                raise RuntimeError(f"branch {name} joins {target}, which is not in {args.stage}")
            missing = set(pins(record)) - set(pins(records[target]))
            if missing:
                raise RuntimeError(f"branch {name} has pins that {target} lacks: {sorted(missing)[:3]}")
            _, branch, _ = statements(record)
            before, wiring, after = statements(records[target])
            wiring += branch
            if not routed(records[target]):
                before, after = records[target].rstrip().rstrip(";"), " ;\n"
            records[target] = (before + "+ ROUTED " + "\n      NEW ".join(" ".join(words) for words in wiring)
                               + after)
            extended += 1
            continue
        if name.startswith("rec_branch_"):
            raise RuntimeError(f"branch {name} is not in {args.branches}")
        if name not in records:
            raise RuntimeError(f"net {name} of the extended route is not in {args.stage}")
        if pins(record) != pins(records[name]):
            raise RuntimeError(f"net {name} has other pins in the extended route")
        records[name] = record
        replaced += 1
    if extended != len(joins):
        raise RuntimeError(f"{len(joins) - extended} branches of {args.branches} have no wires in {args.held}")
    with open(args.out, "w") as output:
        output.writelines(head)
        for name in order:
            output.write(records[name])
        output.writelines(tail)
    print(f"merge: {replaced} routed nets and {extended} branches of {args.held} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
