#!/usr/bin/env python3
# ============================================================================
# clock_change.py   Clock tree change of an ECO against its start
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_session(folder):
    path = folder / "session.txt"
    if not path.is_file():
        raise Unreadable(f"no {path}")
    fields = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        fields[key] = value
    for key in ("def", "corner", "clock_nets", "sinks"):
        if key not in fields:
            raise Unreadable(f"{path} has no {key} line")
    return fields


def table_lines(path):
    """Lines of a dump's table, which must end with its count of records."""
    if not path.is_file():
        raise Unreadable(f"no {path}")
    lines = path.read_text().splitlines()
    records = [line for line in lines if line and not line.startswith("#")]
    if not lines or lines[-1] != f"# end {len(records)}":
        raise Unreadable(f"{path} does not end with its count of {len(records)} records")
    return lines


def read_nets(folder):
    path = folder / "nets.tsv"
    nets = {}
    for number, line in enumerate(table_lines(path), 1):
        if line.startswith("#") or not line:
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise Unreadable(f"{path}:{number}: expected 7 fields, found {len(fields)}")
        name, driver, master, sinks, early, late, pins = fields
        masters = dict(token.rsplit(":", 1) for token in pins.split())
        nets[name] = {"driver": driver, "master": master, "sinks": int(sinks),
                      "arrival": None if late == "-" else (float(early), float(late)),
                      "pins": frozenset(masters), "masters": masters}
    if not nets:
        raise Unreadable(f"{path} lists no clock net")
    return nets


def read_sinks(folder):
    path = folder / "sinks.tsv"
    sinks = {}
    for number, line in enumerate(table_lines(path), 1):
        if line.startswith("#") or not line:
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unreadable(f"{path}:{number}: expected 4 fields, found {len(fields)}")
        try:
            sinks[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
        except ValueError:
            raise Unreadable(f"{path}:{number}: can't read the arrivals {fields[2]} {fields[3]}")
    if not sinks:
        raise Unreadable(f"{path} lists no sink")
    return sinks


def spef_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_capacitance(folder, wanted):
    """Total extracted capacitance in fF of each wanted net of the SPEF."""
    path = folder / "parasitics.spef"
    if not path.is_file():
        raise Unreadable(f"no {path}")
    plain_wanted = {spef_name(name) for name in wanted}
    names = {}
    scale = None
    found = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1.0, "PF": 1e3, "NF": 1e6}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                _, key, total = line.split()[:3]
                name = spef_name(names.get(key, key))
                if name in plain_wanted:
                    found[name] = float(total)
            elif section == "map" and line.startswith("*"):
                parts = line.split(None, 1)
                if len(parts) == 2:
                    names[parts[0]] = parts[1].strip()
    if scale is None:
        raise Unreadable(f"{path} has no *C_UNIT line")
    return {name: found[spef_name(name)] * scale for name in wanted if spef_name(name) in found}


def main():
    parser = argparse.ArgumentParser(description="clock tree change of an ECO against its start")
    parser.add_argument("start", type=Path, help="folder of the start's clock tree dump")
    parser.add_argument("eco", type=Path, help="folder of the ECO's clock tree dump")
    parser.add_argument("--limit", type=float, default=2.0, help="largest arrival change in ps on an unchanged leaf")
    parser.add_argument("--cap-step", type=float, default=0.01, help="capacitance change in fF counted as a change")
    parser.add_argument("--list", type=int, default=12, help="lines of each list")
    args = parser.parse_args()

    try:
        start_session, eco_session = read_session(args.start), read_session(args.eco)
        start_nets, eco_nets = read_nets(args.start), read_nets(args.eco)
        start_sinks, eco_sinks = read_sinks(args.start), read_sinks(args.eco)
        start_cap = read_capacitance(args.start, start_nets)
        eco_cap = read_capacitance(args.eco, eco_nets)
    except Unreadable as error:
        print(f"FAIL  clock change: can't measure, {error}")
        return 2
    if start_session["corner"] != eco_session["corner"]:
        print(f"FAIL  clock change: corners differ, {start_session['corner']} and {eco_session['corner']}")
        return 2
    for label, nets, cap in (("start", start_nets, start_cap), ("ECO", eco_nets, eco_cap)):
        missing = sorted(set(nets) - set(cap))
        wired = [name for name in missing if nets[name]["pins"]]
        if wired:
            print(f"FAIL  clock change: {len(wired)} clock nets of the {label} have no extracted "
                  f"capacitance, first {wired[0]}")
            return 2
    corner = eco_session["corner"]

    # Pins, by net, for the parent of each leaf
    net_of_pin = {}
    for name, net in eco_nets.items():
        for pin in net["pins"]:
            net_of_pin[pin] = name

    def changed(name):
        if name not in start_nets:
            return "new net"
        before, after = start_nets[name], eco_nets[name]
        if before["pins"] != after["pins"]:
            added = len(after["pins"] - before["pins"])
            removed = len(before["pins"] - after["pins"])
            return f"{added} pins added, {removed} removed"
        if before["driver"] != after["driver"]:
            return "driver changed"
        if before["master"] != after["master"]:
            return f"driver resized {before['master']} to {after['master']}"
        return ""

    # A resized sink leaves the leaf counted as unchanged, and is named
    def resized(name):
        if name not in start_nets:
            return 0
        before, after = start_nets[name]["masters"], eco_nets[name]["masters"]
        return sum(1 for pin in after if pin in before and before[pin] != after[pin])

    def parent(name):
        driver = eco_nets[name]["driver"]
        if driver.startswith("port:") or driver == "-":
            return "-"
        cell = driver.rsplit("/", 1)[0]
        for pin in (f"{cell}/A", f"{cell}/CLK"):
            if pin in net_of_pin:
                return net_of_pin[pin]
        return "-"

    leaves = {name for name, net in eco_nets.items() if net["sinks"]}
    changed_leaves = {name: changed(name) for name in leaves if changed(name)}
    changed_nets = {name: changed(name) for name in eco_nets if changed(name)}
    removed_nets = sorted(set(start_nets) - set(eco_nets))

    # ------------------------------------------------------------------------
    # Capacitance
    # ------------------------------------------------------------------------

    print(f"Clock change of {eco_session['def']}")
    print(f"against {start_session['def']}, at {corner}, "
          f"parasitics {eco_session.get('parasitics', 'unknown')}")
    print()
    print(f"Clock tree capacitance, nets the start or the ECO marks clock or that reach a sink")
    print()
    start_total = sum(start_cap.get(name, 0.0) for name in start_nets)
    eco_total = sum(eco_cap.get(name, 0.0) for name in eco_nets)
    common = sorted(set(start_nets) & set(eco_nets))
    moves = []
    for name in common:
        delta = eco_cap.get(name, 0.0) - start_cap.get(name, 0.0)
        if abs(delta) > args.cap_step:
            moves.append((delta, name))
    rises = sum(delta for delta, _ in moves if delta > 0)
    print(f"{'':34} {'start':>10} {'ECO':>10} {'change':>10}")
    print(f"{'clock nets':34} {len(start_nets):>10} {len(eco_nets):>10} {len(eco_nets) - len(start_nets):>+10}")
    print(f"{'total capacitance, fF':34} {start_total:>10.1f} {eco_total:>10.1f} {eco_total - start_total:>+10.1f}")
    print(f"nets in both whose capacitance changed by more than {args.cap_step} fF: {len(moves)} of {len(common)}, "
          f"{sum(1 for delta, _ in moves if delta > 0)} up by {rises:.1f} fF in all")
    print(f"nets that the ECO changed (pins or driver): {len(changed_nets)}, removed: {len(removed_nets)}")
    print()
    print(f"Largest capacitance changes of nets in both, fF")
    for delta, name in sorted(moves, key=lambda item: -abs(item[0]))[:args.list]:
        kind = "leaf" if name in leaves else "trunk"
        note = changed_nets.get(name, "unchanged pins")
        print(f"  {delta:+8.2f}  {start_cap.get(name, 0.0):8.2f} -> {eco_cap.get(name, 0.0):8.2f}  "
              f"{kind:5}  {name}  ({note})")

    # ------------------------------------------------------------------------
    # Insertion delay
    # ------------------------------------------------------------------------

    print()
    print(f"Clock insertion delay at the sinks at {corner}, rising edge, early and late")
    print()
    both = sorted(set(start_sinks) & set(eco_sinks))
    leaf_of = {}
    for name in leaves:
        for pin in eco_nets[name]["pins"]:
            leaf_of[pin] = name
    rows = []
    for pin in both:
        clock, early, late = eco_sinks[pin]
        _, start_early, start_late = start_sinks[pin]
        leaf = leaf_of.get(pin)
        if leaf is None:
            print(f"FAIL  clock change: sink {pin} lies on no clock net of the ECO")
            return 2
        rows.append({"pin": pin, "clock": clock, "leaf": leaf, "early": early - start_early,
                     "late": late - start_late, "start_late": start_late, "late_now": late})
    for row in rows:
        row["move"] = max(abs(row["early"]), abs(row["late"]))

    print(f"sinks: start {len(start_sinks)}, ECO {len(eco_sinks)}, in both {len(both)}, "
          f"new {len(set(eco_sinks) - set(start_sinks))}, gone {len(set(start_sinks) - set(eco_sinks))}")
    print(f"leaves: {len(leaves)} in the ECO, {len(changed_leaves)} changed by it")
    print()
    print(f"{'clock':12} {'sinks':>6} {'late mean':>10} {'late mean':>10} {'mean':>8} {'largest':>8}")
    print(f"{'':12} {'':>6} {'start ps':>10} {'ECO ps':>10} {'change':>8} {'change':>8}")
    for clock in sorted({row["clock"] for row in rows}):
        group = [row for row in rows if row["clock"] == clock]
        mean_start = sum(row["start_late"] for row in group) / len(group)
        mean_eco = sum(row["late_now"] for row in group) / len(group)
        largest = max(group, key=lambda row: row["move"])
        print(f"{clock:12} {len(group):>6} {mean_start:>10.1f} {mean_eco:>10.1f} {mean_eco - mean_start:>+8.1f} "
              f"{largest['move']:>8.1f}")

    unchanged = [row for row in rows if row["leaf"] not in changed_leaves]
    on_changed = [row for row in rows if row["leaf"] in changed_leaves]
    over = [row for row in unchanged if row["move"] > args.limit]
    over_leaves = {}
    for row in over:
        over_leaves.setdefault(row["leaf"], []).append(row)

    print()
    if on_changed:
        worst = max(on_changed, key=lambda row: row["move"])
        print(f"sinks on changed leaves: {len(on_changed)}, largest change {worst['move']:.1f} ps at {worst['pin']}")
    if not unchanged:
        print("FAIL  clock change: no sink lies on a leaf that the ECO left unchanged")
        return 2
    worst = max(unchanged, key=lambda row: row["move"])
    print(f"sinks on unchanged leaves: {len(unchanged)}, largest change {worst['move']:.2f} ps "
          f"(early {worst['early']:+.2f}, late {worst['late']:+.2f}) at {worst['pin']}")
    print(f"sinks on unchanged leaves over {args.limit} ps: {len(over)}, on {len(over_leaves)} leaves")
    if over_leaves:
        print()
        print(f"Unchanged leaves over the limit, largest first (parent net, its change)")
        ranked = sorted(over_leaves.items(), key=lambda item: -max(row["move"] for row in item[1]))
        for name, group in ranked[:args.list]:
            top = max(row["move"] for row in group)
            above = parent(name)
            note = changed_nets.get(above, "unchanged pins") if above != "-" else "-"
            count = resized(name)
            own = f", {count} sinks resized" if count else ""
            print(f"  {top:6.2f} ps  {len(group):3} sinks{own}  {name}  under {above} ({note})")

    # The tree above the sink that moved most, root first, with each net's
    # change of capacitance and of its driver's late arrival
    chain = [worst["leaf"]]
    while parent(chain[-1]) != "-" and parent(chain[-1]) not in chain:
        chain.append(parent(chain[-1]))
    print()
    print(f"Tree above {worst['pin']}, root first")
    print(f"  {'cap fF':>8} {'change':>8} {'driver late ps':>15} {'change':>8}  net")
    for name in reversed(chain):
        cap = eco_cap.get(name, 0.0)
        cap_change = cap - start_cap[name] if name in start_cap else float("nan")
        arrival = eco_nets[name]["arrival"]
        before = start_nets.get(name, {}).get("arrival")
        late = f"{arrival[1]:15.1f}" if arrival else f"{'-':>15}"
        late_change = f"{arrival[1] - before[1]:+8.1f}" if arrival and before else f"{'-':>8}"
        print(f"  {cap:8.2f} {cap_change:+8.2f} {late} {late_change}  {name}  {changed_nets.get(name, '')}")

    print()
    if over:
        print(f"FAIL  clock change: {len(over)} sinks on {len(over_leaves)} unchanged leaves move by more than "
              f"{args.limit} ps at {corner}, largest {worst['move']:.2f} ps at {worst['pin']}")
        return 1
    print(f"PASS  clock change: every sink on the {len(leaves) - len(changed_leaves)} unchanged leaves within "
          f"{args.limit} ps at {corner}, largest {worst['move']:.2f} ps; tree capacitance "
          f"{eco_total - start_total:+.1f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
