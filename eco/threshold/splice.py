#!/usr/bin/env python3
# ============================================================================
# splice.py   Routed nets of a held route into a stage's DEF
# ============================================================================
#
# The held route (eco/threshold/route_held.tcl) writes a DEF in which the
# nets that it routed are the only regular nets with wires, all others
# being special. Each of those nets takes its place in the stage's DEF,
# whose other nets keep their text as it is. The nets' pins must be the
# same in both files.

import argparse
import re
import sys


def net_records(path):
    """(lines before NETS, {name: record}, order, lines from END NETS)."""
    head, tail, records, order = [], [], {}, []
    state = "head"
    record = []
    with open(path) as source:
        for line in source:
            if state == "head":
                head.append(line)
                if line.startswith("NETS "):
                    state = "nets"
                continue
            if state == "tail":
                tail.append(line)
                continue
            if line.startswith("END NETS"):
                tail.append(line)
                state = "tail"
                continue
            stripped = line.strip()
            if stripped.startswith("- ") and not record:
                record = [line]
            elif record:
                record.append(line)
            else:
                raise RuntimeError(f"{path}: can't read the line {line.strip()[:80]}")
            if record and stripped.endswith(";"):
                name = record[0].split()[1]
                records[name] = "".join(record)
                order.append(name)
                record = []
    if state != "tail":
        raise RuntimeError(f"{path} has no complete NETS section")
    return head, records, order, tail


def pins(record):
    text = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|USE)\b", record, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def routed(record):
    return bool(re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s", record))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", help="the stage's DEF, with the nets to route left without wires")
    parser.add_argument("held", help="the DEF of the held route")
    parser.add_argument("out", help="the stage's DEF with the routed nets")
    args = parser.parse_args()

    head, records, order, tail = net_records(args.stage)
    _, held, _, _ = net_records(args.held)
    spliced = 0
    for name, record in held.items():
        if not routed(record):
            continue
        if name not in records:
            raise RuntimeError(f"net {name} of the held route is not in {args.stage}")
        if pins(record) != pins(records[name]):
            raise RuntimeError(f"net {name} has other pins in the held route")
        records[name] = record
        spliced += 1
    with open(args.out, "w") as output:
        output.writelines(head)
        for name in order:
            output.write(records[name])
        output.writelines(tail)
    print(f"splice: {spliced} routed nets of {args.held} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
