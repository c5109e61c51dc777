#!/usr/bin/env python3
# ============================================================================
# spare_map.py   Copied cones of the record ECO on spare cells
# ============================================================================

import argparse
import collections
import itertools
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "threshold"))
from cone_diff import Netlist, Simulator, clock_root, kind_of, read_lef_pins, read_liberty_functions  # noqa: E402

SPARE = re.compile(r"^spare_g(\d+)_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
# Smaller drive first among spares of one function
DRIVE_ORDER = ("INVx1", "INVx3", "BUFx2", "BUFx4")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def tcl_list(text):
    """Items of a Tcl list of plain words and braced groups."""
    items, position = [], 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth, start = 1, position + 1
            position += 1
            while depth:
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                position += 1
            items.append(text[start:position - 1])
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            items.append(text[start:position])
    return items


def read_patch(path):
    text = pathlib.Path(path).read_text()
    found = {}
    for name in ("patch_nets", "patch_gates", "patch_registers", "patch_rewire"):
        start = text.index(f"set {name} {{") + len(f"set {name} ")
        depth, position = 0, start
        while True:
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if not depth:
                    break
            position += 1
        found[name] = [tcl_list(item) if " " in item.strip() else [item] for item in tcl_list(text[start + 1:position])]
    return found


def read_places(path):
    """{component: (master, x, y)} of the DEF, in microns."""
    places = {}
    units = 1000.0
    state = None
    record = ""
    with open(path) as source:
        for line in source:
            if state is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    state = "components"
                continue
            if line.startswith("END COMPONENTS"):
                break
            record += line
            if not line.rstrip().endswith(";"):
                continue
            words = record.split()
            record = ""
            if words[0] != "-":
                raise RuntimeError(f"{path}: can't read the component {' '.join(words[:4])}")
            if "(" in words:
                at = words.index("(")
                places[words[1]] = (words[2], int(words[at + 1]) / units, int(words[at + 2]) / units)
    if not places:
        raise RuntimeError(f"{path} has no placed components")
    return places


# ----------------------------------------------------------------------------
# Functions as truth tables
# ----------------------------------------------------------------------------

def variable_words(count):
    width = 1 << count
    words = []
    for index in range(count):
        word = 0
        for row in range(width):
            if (row >> index) & 1:
                word |= 1 << row
        words.append(word)
    return words, (1 << width) - 1


class Library:
    """Spare masters with their functions, and the cheapest mapping of a
    function onto them: one cell, one cell and an inverter, or a simple
    disjoint decomposition f = F(h(T), R) whose parts are mapped again."""

    def __init__(self, simulator, lef, masters):
        self.simulator = simulator
        self.lef = lef
        self.masters = []
        for master in masters:
            outputs = [pin for pin, direction in lef[master].items() if direction == "OUTPUT"]
            if len(outputs) != 1:
                continue
            function, names = simulator.gate(master, outputs[0])
            self.masters.append((master, outputs[0], function, names))
        self.memo = {}

    def remove(self, master):
        self.masters = [entry for entry in self.masters if entry[0] != master]
        self.memo = {}

    def direct(self, table, count):
        """(master, output, pins in variable order) computing the table
        of count variables, or None."""
        words, mask = variable_words(count)
        best = None
        for master, output, function, names in self.masters:
            if len(names) != count:
                continue
            for order in itertools.permutations(range(count)):
                value = function(*(words[order[index]] for index in range(count))) & mask
                if value == table:
                    rank = DRIVE_ORDER.index(master.split("_")[0]) if master.split("_")[0] in DRIVE_ORDER else 0
                    entry = (rank, master, output, [names[order.index(variable)] for variable in range(count)])
                    if best is None or entry < best:
                        best = entry
                    break
        return best[1:] if best else None

    def map(self, table, count):
        """Cells of the cheapest network: a list of (master, output,
        {pin: operand}) where an operand is ('in', k) or ('cell', i), the
        last cell giving the function."""
        key = (table, count)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = None
        words, mask = variable_words(count)
        options = []
        for variable in range(count):
            if table == words[variable]:
                self.memo[key] = []
                return []
        found = self.direct(table, count)
        if found:
            master, output, pins = found
            options.append([(master, output, {pin: ("in", index) for index, pin in enumerate(pins)})])
        inverse = self.direct(table ^ mask, count)
        inverter = self.direct(1, 1)
        if inverse and inverter:
            master, output, pins = inverse
            options.append([(master, output, {pin: ("in", index) for index, pin in enumerate(pins)}),
                            (inverter[0], inverter[1], {inverter[2][0]: ("cell", 0)})])
        # An inverter on one input
        if inverter and count >= 2:
            for variable in range(count):
                flipped = 0
                for row in range(1 << count):
                    if (table >> (row ^ (1 << variable))) & 1:
                        flipped |= 1 << row
                found = self.direct(flipped, count)
                if found:
                    master, output, pins = found
                    options.append([(inverter[0], inverter[1], {inverter[2][0]: ("in", variable)}),
                                    (master, output, {pin: ("cell", 0) if index == variable else ("in", index)
                                                      for index, pin in enumerate(pins)})])
        if count >= 3:
            for size in range(2, count):
                for part in itertools.combinations(range(count), size):
                    for polarity in (0, 1):
                        split = self.decompose(table, count, part, polarity)
                        if split:
                            options.append(split)
        options = [option for option in options if option is not None]
        best = min(options, key=len) if options else None
        self.memo[key] = best
        return best

    def decompose(self, table, count, part, polarity):
        rest = [variable for variable in range(count) if variable not in part]
        rows = {}
        for inner in range(1 << len(part)):
            row = 0
            for outer in range(1 << len(rest)):
                index = 0
                for bit, variable in enumerate(part):
                    index |= ((inner >> bit) & 1) << variable
                for bit, variable in enumerate(rest):
                    index |= ((outer >> bit) & 1) << variable
                row |= ((table >> index) & 1) << outer
            rows[inner] = row
        patterns = sorted(set(rows.values()))
        if len(patterns) != 2:
            return None
        if polarity:
            patterns.reverse()
        inner_table = sum(1 << inner for inner, row in rows.items() if row == patterns[1])
        outer_table = 0
        for outer in range(1 << len(rest)):
            for value in (0, 1):
                if (patterns[value] >> outer) & 1:
                    outer_table |= 1 << (value | (outer << 1))
        inner_cells = self.map(inner_table, len(part))
        outer_cells = self.map(outer_table, len(rest) + 1)
        if inner_cells is None or outer_cells is None:
            return None
        # The inner network reads the part's variables; the outer reads the
        # inner network's output as its variable 0 and the rest after it
        cells = []
        for master, output, pins in inner_cells:
            cells.append((master, output, {pin: ("in", part[operand[1]]) if operand[0] == "in" else operand
                                           for pin, operand in pins.items()}))
        inner_output = ("cell", len(cells) - 1) if inner_cells else ("in", part[0])
        offset = len(cells)
        for master, output, pins in outer_cells:
            mapped = {}
            for pin, (kind, index) in pins.items():
                if kind == "cell":
                    mapped[pin] = ("cell", index + offset)
                elif index == 0:
                    mapped[pin] = inner_output
                else:
                    mapped[pin] = ("in", rest[index - 1])
            cells.append((master, output, mapped))
        if not outer_cells:
            return None
        return cells

    def evaluate(self, cells, count):
        words, mask = variable_words(count)
        values = []
        functions = {master: function for master, _, function, _ in self.masters}
        for master, output, pins in cells:
            function, names = self.simulator.gate(master, output)
            operands = [words[pins[name][1]] if pins[name][0] == "in" else values[pins[name][1]] for name in names]
            values.append(function(*operands) & mask)
        return values[-1] if values else None


# ----------------------------------------------------------------------------
# Cones that one spare gate can replace
# ----------------------------------------------------------------------------

class StartValues:
    """Values of start nets over random patterns of their leaves (flops,
    macros, clock gates and ports), each cone evaluated once on demand."""

    def __init__(self, netlist, lef, simulator):
        self.netlist, self.lef, self.simulator = netlist, lef, simulator
        self.values = {}

    def leaf_key(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            return ("undriven", net)
        inst, pin = source
        if inst == "PORT":
            return ("port", net)
        kind = kind_of(self.netlist.masters[inst])
        if kind == "gate" or kind == "tie":
            return None
        return ("leaf", inst, pin)

    def value(self, net):
        stack = [(net, False)]
        values, netlist = self.values, self.netlist
        while stack:
            current, expanded = stack.pop()
            if current in values:
                continue
            key = self.leaf_key(current)
            if key is not None:
                values[current] = self.simulator.leaf(key)
                continue
            inst, pin = netlist.driver[current]
            master = netlist.masters[inst]
            if kind_of(master) == "tie":
                values[current] = self.simulator.mask if master.startswith("TIEHI") else 0
                continue
            function, names = self.simulator.gate(master, pin)
            inputs = [netlist.pins[inst][name] for name in names]
            if not expanded:
                stack.append((current, True))
                stack.extend((other, False) for other in inputs if other not in values)
                continue
            values[current] = function(*(values[other] for other in inputs)) & self.simulator.mask
        return values[net]

    def support(self, net, memo):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            key = self.leaf_key(current)
            if key is not None:
                memo[current] = frozenset([key])
                continue
            inst, _ = self.netlist.driver[current]
            master = self.netlist.masters[inst]
            inputs = [other for name, other in self.netlist.pins[inst].items()
                      if self.lef[master][name] != "OUTPUT"]
            if not expanded:
                stack.append((current, True))
                stack.extend((other, False) for other in inputs if other not in memo)
                continue
            memo[current] = frozenset().union(*(memo[other] for other in inputs))
        return memo[net]


def patch_gates_of(patch, names):
    """The patch's copied gates of the given names, connections as a dict."""
    found = []
    for name, master, pins, source in patch["patch_gates"]:
        if name in names:
            found.append((name, master, dict(zip(*[iter(tcl_list(pins))] * 2)), source))
    return found


def gate_values(simulator, gates, start_values, net, memo):
    """Value of a net of the copied cones, over the start's patterns."""
    if net in memo:
        return memo[net]
    if net not in gates:
        memo[net] = start_values.value(net)
        return memo[net]
    master, output, connections = gates[net]
    function, names = simulator.gate(master, output)
    memo[net] = function(*(gate_values(simulator, gates, start_values, connections[name], memo)
                           for name in names)) & simulator.mask
    return memo[net]


def rematch(patch_gates, rewire_nets, start, lef, library, functions, report, faults=None):
    """Each changed end point whose copied cone takes two spare cells or
    more, where one spare gate of two nets that the change already reads (or
    that drive those nets' start gates) gives the same function, takes that
    gate. The function must agree on two independent sets of random
    patterns, and on every assignment of the leaves when there are at most
    20 of them. Returns the copied gates with such cones replaced."""
    first = Simulator(functions, 4096, 11)
    second = Simulator(functions, 4096, 12)
    exact_limit = 20
    by_output = {}
    for name, master, connections, source in patch_gates:
        for pin, net in connections.items():
            if lef[master][pin] == "OUTPUT":
                by_output[net] = (name, master, pin, connections)
    # Nets that the change reads: inputs of copied gates that are start nets
    read = set()
    for name, master, connections, _ in patch_gates:
        for pin, net in connections.items():
            if lef[master][pin] != "OUTPUT" and net not in by_output:
                read.add(net)
    loads = collections.Counter()
    for name, master, connections, _ in patch_gates:
        for pin, net in connections.items():
            if lef[master][pin] != "OUTPUT" and net in by_output:
                loads[net] += 1

    def cone(net):
        """Copied gates that feed only this end's net."""
        found, stack = [], [net]
        while stack:
            current = stack.pop()
            if current not in by_output:
                continue
            name, master, _, connections = by_output[current]
            if current != net and (loads[current] > 1 or current in rewire_nets):
                continue
            found.append(name)
            stack.extend(other for pin, other in connections.items() if lef[master][pin] != "OUTPUT")
        return found

    def expanded(nets):
        """The nets and the inputs of the start gates that drive them."""
        found = set(nets)
        for net in nets:
            source = start.driver.get(net)
            if source and source[0] != "PORT" and kind_of(start.masters[source[0]]) == "gate":
                master = start.masters[source[0]]
                found.update(other for pin, other in start.pins[source[0]].items() if lef[master][pin] != "OUTPUT")
        return found

    two_input = []
    for master, output, function, names in library.masters:
        if len(names) == 2:
            two_input.append((master, output, function, names))
    replaced = {}
    supports = {}
    starts = [StartValues(start, lef, first), StartValues(start, lef, second)]
    gate_nets = {net: (master, pin, connections) for net, (_, master, pin, connections) in by_output.items()}
    # A gate whose value differs from the end's on some pattern is refused
    # (faults collects the check's verdicts on wrong gates)
    for net in sorted(rewire_nets):
        if net not in by_output:
            continue
        names = cone(net)
        cells = 0
        for other, (name, master, pin, connections) in by_output.items():
            if name not in names:
                continue
            inputs = sorted(key for key in connections if lef[master][key] != "OUTPUT")
            mapped = library.map(gate_table(library.simulator, master, pin, inputs), len(inputs))
            # A gate with no mapping counts as dear
            cells += len(mapped) if mapped is not None else 9
        if cells < 2:
            continue
        leaves = set()
        for other, (name, master, pin, connections) in by_output.items():
            if name in names:
                leaves.update(value for key, value in connections.items()
                              if lef[master][key] != "OUTPUT" and value not in by_output)
        candidates = sorted(expanded(leaves) | read)
        targets = [gate_values(simulator, gate_nets, values, net, {}) for simulator, values in zip((first, second), starts)]
        values = [{candidate: values.value(candidate) for candidate in candidates} for values in starts]
        found = []
        for master, output, function, pins in two_input:
            for index, a in enumerate(candidates):
                for b in candidates[index + 1:]:
                    for x, y in ((a, b), (b, a)):
                        if all(function(value[x], value[y]) & simulator.mask == target
                               for value, target, simulator in zip(values, targets, (first, second))):
                            found.append((x not in read or y not in read, master, pins, x, y))
                            break
        def verify(master, pins, x, y):
            """How the gate was found equal to the end's net, or None: two
            sets of random patterns, then every assignment of the leaves
            that either side reads when there are few enough."""
            function, order = first.gate(master, [key for key in lef[master] if lef[master][key] == "OUTPUT"][0])
            for simulator, values, target in zip((first, second), starts, targets):
                operands = {pins[0]: values.value(x), pins[1]: values.value(y)}
                if function(*(operands[pin] for pin in order)) & simulator.mask != target:
                    return None
            support = starts[0].support(x, supports) | starts[0].support(y, supports)
            for leaf in leaves:
                support |= starts[0].support(leaf, supports)
            if len(support) > exact_limit:
                return f"two sets of 4,096 random patterns ({len(support)} leaves)"
            exact_check = Simulator(functions, 1 << len(support), 0)
            ordered = sorted(support)
            words, _ = variable_words(len(ordered))
            exact_check.leaf_values = dict(zip(ordered, words))
            check = StartValues(start, lef, exact_check)
            target = gate_values(exact_check, gate_nets, check, net, {})
            operands = {pins[0]: check.value(x), pins[1]: check.value(y)}
            if function(*(operands[pin] for pin in order)) & exact_check.mask != target:
                return None
            return f"every assignment of {len(ordered)} leaves"

        for _, master, pins, x, y in sorted(found):
            how = verify(master, pins, x, y)
            if how is None:
                continue
            output = [key for key in lef[master] if lef[master][key] == "OUTPUT"][0]
            replaced[net] = (names, (f"{by_output[net][0]}_re", master, {pins[0]: x, pins[1]: y, output: net},
                                     f"{net} = {master.split('_')[0]}({x}, {y})"))
            report.append(f"{net}: {cells} spare cells -> {master.split('_')[0]}({x}, {y}), checked on {how}")
            if faults is not None:
                # The check must refuse the gate with another of the nets
                # read, with its operands' roles changed, and another master
                others = [other for other in candidates if other not in (x, y)]
                wrong = [("operand", master, pins, x, others[0]), ("master", None, pins, x, y)]
                for other_master, _, _, other_pins in two_input:
                    if other_master != master:
                        wrong[1] = ("master", other_master, other_pins, x, y)
                        break
                for kind, bad_master, bad_pins, bad_x, bad_y in wrong:
                    refused = bad_master is not None and verify(bad_master, bad_pins, bad_x, bad_y) is None
                    faults.append((refused, f"{net}: {kind} fault {bad_master.split('_')[0] if bad_master else '-'}"
                                            f"({bad_x}, {bad_y})"))
            break
    dropped = set()
    for names, _ in replaced.values():
        dropped.update(names)
    kept = [gate for gate in patch_gates if gate[0] not in dropped]
    kept += [gate for _, gate in (replaced[net] for net in sorted(replaced))]
    return kept, dropped


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

def gate_table(simulator, master, output, inputs):
    """Truth table of a copied gate over its input pins in the given order."""
    function, names = simulator.gate(master, output)
    words, mask = variable_words(len(inputs))
    return function(*(words[inputs.index(name)] for name in names)) & mask


def main():
    parser = argparse.ArgumentParser(description="Copied gates and registers of the record ECO onto spare cells.")
    parser.add_argument("--patch", required=True, help="cone patch of eco/threshold/cone_diff.py")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--start-def", required=True, help="DEF of the start database, for the places")
    parser.add_argument("--chains", required=True, help="chain report of the start database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="reconnections as Tcl data")
    parser.add_argument("--chains-out", required=True, help="chain report after the change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--faults", action="store_true",
                        help="only show that the check of each replacing gate refuses wrong gates")
    args = parser.parse_args()

    lef = read_lef_pins(args.lef)
    patch = read_patch(args.patch)
    start = Netlist(args.start, lef, "start")
    places = read_places(args.start_def)
    functions = read_liberty_functions(args.liberty)
    simulator = Simulator(functions, 64, 1)

    # Spare cells: free while their output is open
    spares = collections.defaultdict(list)
    groups = collections.defaultdict(list)
    for name, master in start.masters.items():
        found = SPARE.match(name)
        if not found:
            continue
        groups[int(found.group(1))].append(name)
        outputs = [pin for pin, direction in lef[master].items() if direction == "OUTPUT"]
        if all(pin not in start.pins[name] for pin in outputs):
            spares[master].append(name)
    if not spares:
        raise RuntimeError(f"{args.start} has no free spare cells")
    logic_masters = sorted(master for master in spares if kind_of(master) == "gate")
    library = Library(simulator, lef, logic_masters)

    def place(inst):
        if inst not in places:
            raise RuntimeError(f"{inst} has no place in {args.start_def}")
        return places[inst][1:]

    # ------------------------------------------------------------------
    # Each copied gate as spare masters
    # ------------------------------------------------------------------
    new_nets = set(item[0] for item in patch["patch_nets"])
    gates = []
    for name, master, pins, source in patch["patch_gates"]:
        connections = dict(zip(*[iter(tcl_list(pins))] * 2))
        gates.append((name, master, connections, source))

    # Cones of changed end points that one spare gate of nets already read
    # can replace
    rematched = []
    rewire_nets = set(net for _, _, net in patch["patch_rewire"])
    faults = [] if args.faults else None
    gates, dropped = rematch(gates, rewire_nets, start, lef, library, functions, rematched, faults)
    if faults is not None:
        for refused, text in faults:
            print(f"{'caught' if refused else 'missed'}  {text}")
        if not faults:
            print("missed  no replacing gate, so no fault was planted")
        return 0 if faults and all(refused for refused, _ in faults) else 1
    for name, master, connections, _ in patch_gates_of(patch, dropped):
        for pin, net in connections.items():
            if lef[master][pin] == "OUTPUT" and net not in rewire_nets:
                new_nets.discard(net)

    while True:
        mapped, short = {}, None
        used = collections.Counter()
        for name, master, connections, _ in gates:
            outputs = [pin for pin in connections if lef[master][pin] == "OUTPUT"]
            inputs = sorted(pin for pin in connections if lef[master][pin] != "OUTPUT")
            if len(outputs) != 1:
                raise RuntimeError(f"{name}: {master} has {len(outputs)} outputs")
            if kind_of(master) == "tie":
                mapped[name] = ("tie", master, outputs[0], inputs, [])
                continue
            table = gate_table(simulator, master, outputs[0], inputs)
            cells = library.map(table, len(inputs))
            if not cells:
                raise RuntimeError(f"{name} ({master}) has no mapping onto the spare masters {', '.join(logic_masters)}")
            if library.evaluate(cells, len(inputs)) != table:
                raise RuntimeError(f"{name} ({master}): the mapped cells compute another function")
            mapped[name] = ("gate", master, outputs[0], inputs, cells)
            used.update(cell[0] for cell in cells)
        for master, count in used.items():
            if count > len(spares[master]):
                short = master
        if short is None:
            break
        # Too few of one master: map again without it
        library.remove(short)
        print(f"spare map: {used[short]} {short} wanted, {len(spares[short])} free; mapped again without it")

    # ------------------------------------------------------------------
    # Places: every new cell at the centroid of the pins that it joins
    # ------------------------------------------------------------------
    net_loads = collections.defaultdict(list)
    for inst, pins in start.pins.items():
        for pin, net in pins.items():
            if lef.get(start.masters[inst], {}).get(pin) != "OUTPUT":
                net_loads[net].append(inst)
    rewire_loads = collections.defaultdict(list)
    for kind, where, net in patch["patch_rewire"]:
        if kind == "pin":
            rewire_loads[net].append(where.rsplit("/", 1)[0])
        else:
            driver = start.driver.get(where)
            if not driver or driver[0] == "PORT":
                raise RuntimeError(f"port {where} has no driving cell in the start netlist")
            rewire_loads[net].append(driver[0])

    registers = {}
    for name, master, pins, root in patch["patch_registers"]:
        registers[name] = {"master": master, "pins": dict(zip(*[iter(tcl_list(pins))] * 2)), "root": root}

    anchors = {}
    drivers_new = {}
    for name, _, connections, _ in gates:
        for pin, net in connections.items():
            if lef[mapped[name][1]][pin] == "OUTPUT":
                drivers_new[net] = ("gate", name)
    for name, entry in registers.items():
        for pin, net in entry["pins"].items():
            if pin != "D":
                drivers_new[net] = ("register", name)

    # The loads of a changed end point count three times: a spare gate is
    # weak, so it stands near the end that it drives, and the start nets
    # that feed it can be buffered at their drivers
    def fixed_points(net):
        points = []
        if net in new_nets:
            points += [place(inst) for inst in rewire_loads.get(net, [])] * 3
        else:
            source = start.driver.get(net)
            if source and source[0] != "PORT":
                points.append(place(source[0]))
        return points

    # Each spare cell of a mapped gate is placed on its own: its operands are
    # the gate's inputs or the nets of the cells before it
    cell_nets = {}
    for name, master, connections, _ in gates:
        kind, _, output, inputs, cells = mapped[name]
        outputs = []
        for index, (_, _, pins) in enumerate(cells):
            net = connections[output] if index == len(cells) - 1 else f"{connections[output]}_s{index}"
            operands = [connections[inputs[operand]] if kind_operand == "in" else outputs[operand]
                        for kind_operand, operand in pins.values()]
            outputs.append(net)
            cell_nets[(name, index)] = (operands, net)
    movable = [("cell", key) for key in cell_nets] + [("register", name) for name in registers]
    movable += [("gate", name) for name, *_ in gates if mapped[name][0] == "tie"]
    nets_of = {}
    for key, (operands, net) in cell_nets.items():
        nets_of[("cell", key)] = operands + [net]
    for name, _, connections, _ in gates:
        if mapped[name][0] == "tie":
            nets_of[("gate", name)] = list(connections.values())
    for name, entry in registers.items():
        nets_of[("register", name)] = list(entry["pins"].values())
    users = collections.defaultdict(list)
    for item, nets in nets_of.items():
        for net in nets:
            users[net].append(item)
    core = [place(inst) for inst in start.masters if inst in places]
    centre = (sum(x for x, _ in core) / len(core), sum(y for _, y in core) / len(core))
    estimate = {item: centre for item in movable}
    for _ in range(50):
        for item in movable:
            points = []
            for net in nets_of[item]:
                points += fixed_points(net)
                points += [estimate[other] for other in users[net] if other != item]
            if points:
                estimate[item] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # ------------------------------------------------------------------
    # Nearest free spare of each master
    # ------------------------------------------------------------------
    taken = set()

    def nearest(master, point, exclude=()):
        best = None
        for inst in spares.get(master, []):
            if inst in taken or inst in exclude:
                continue
            x, y = place(inst)
            distance = abs(x - point[0]) + abs(y - point[1])
            if best is None or (distance, inst) < best:
                best = (distance, inst)
        if best is None:
            raise RuntimeError(f"no free spare {master} left")
        taken.add(best[1])
        return best[1], best[0]

    connect = []          # (spare inst, pin, net)
    cell_lines = []
    internal_index = 0
    by_master = collections.Counter()
    for name, master, connections, source in gates:
        kind, _, output, inputs, cells = mapped[name]
        out_net = connections[output]
        if kind == "tie":
            point = estimate[("gate", name)]
            ties = "TIEHIx1_ASAP7_75t_L" if master.startswith("TIEHI") else "TIELOx1_ASAP7_75t_L"
            inst, distance = nearest(ties, point)
            connect.append((inst, "H" if ties.startswith("TIEHI") else "L", out_net))
            by_master[ties] += 1
            cell_lines.append(f"{name:40s} {master:26s} -> {inst} ({distance:.1f} um)")
            continue
        if not cells:
            raise RuntimeError(f"{name} ({master}) passes an input through; buffers are not copied")
        outputs = []
        placed = []
        for index, (spare_master, spare_output, pins) in enumerate(cells):
            inst, distance = nearest(spare_master, estimate[("cell", (name, index))])
            by_master[spare_master] += 1
            if index == len(cells) - 1:
                net = out_net
            else:
                internal_index += 1
                net = f"{out_net}_s{index}"
                new_nets.add(net)
            outputs.append(net)
            for pin, (kind_operand, operand) in pins.items():
                connect.append((inst, pin, connections[inputs[operand]] if kind_operand == "in" else outputs[operand]))
            connect.append((inst, spare_output, net))
            placed.append(f"{inst} {spare_master.split('_')[0]} {distance:.1f} um")
        cell_lines.append(f"{name:40s} {master:26s} -> " + ", ".join(placed))

    # ------------------------------------------------------------------
    # Registers: spare flip-flop, clock leaf, chain and scan enable
    # ------------------------------------------------------------------
    chains = {}
    lines = pathlib.Path(args.chains).read_text().splitlines()
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5:
            raise RuntimeError(f"unparsed line in {args.chains}: {line!r}")
        chains[int(fields[0])] = {"domain": fields[1], "length": int(fields[2]), "first": fields[3], "last": fields[4]}
    # Links run from QN to the next SI through buffers, hold buffers and
    # inverters, so each flop's predecessor is found backwards from its SI
    following = {}
    for inst, pins in start.pins.items():
        if not SCAN_FLOP.match(start.masters[inst]) or "SI" not in pins or SPARE.match(inst):
            continue
        net = pins["SI"]
        for _ in range(64):
            source = start.driver.get(net)
            if not source or source[0] == "PORT":
                break
            master = start.masters[source[0]]
            if SCAN_FLOP.match(master) and source[1] == "QN":
                if source[0] in following:
                    raise RuntimeError(f"{source[0]} drives the scan inputs of two flops")
                following[source[0]] = inst
                break
            if re.match(r"^(BUF|HB\d|INV)", master) and "A" in start.pins[source[0]]:
                net = start.pins[source[0]]["A"]
                continue
            break
    chain_of = {}
    for index, chain in chains.items():
        flop = chain["first"]
        count = 0
        while flop:
            if flop not in start.masters:
                raise RuntimeError(f"chain {index}: no flop {flop} in {args.start}")
            chain_of[flop] = index
            count += 1
            flop = following.get(flop)
        if count != chain["length"]:
            raise RuntimeError(f"chain {index}: {count} flops traced from {chain['first']}, {chain['length']} reported")

    leaves = collections.defaultdict(set)
    for inst, master in start.masters.items():
        if kind_of(master) == "register" and "CLK" in start.pins[inst] and not SPARE.match(inst):
            leaves[clock_root(start, start.pins[inst]["CLK"])].add(start.pins[inst]["CLK"])

    added = collections.Counter()
    register_lines = []
    register_data = []
    for name in sorted(registers):
        entry = registers[name]
        point = estimate[("register", name)]
        spare_master = entry["master"]
        inst, distance = nearest(spare_master, point)
        by_master[spare_master] += 1
        root = entry["root"]
        if root not in leaves:
            raise RuntimeError(f"{name}: no start flop on the clock {root}")
        leaf_best = None
        for net in leaves[root]:
            driver = start.driver.get(net)
            if not driver or driver[0] == "PORT":
                continue
            x, y = place(driver[0])
            gap = abs(x - place(inst)[0]) + abs(y - place(inst)[1])
            if leaf_best is None or (gap, net) < leaf_best:
                leaf_best = (gap, net)
        if leaf_best is None:
            raise RuntimeError(f"{name}: the clock {root} has no leaf buffer")
        # A chain neighbour on clk_core, not the last of its chain, each
        # chain taking one new flop before any takes a second
        fewest = min(added[index] for index, chain in chains.items() if chain["domain"] == "clk_core")
        neighbour = None
        for flop, index in chain_of.items():
            if chains[index]["domain"] != "clk_core" or added[index] > fewest or not following.get(flop):
                continue
            if SPARE.match(following[flop]) or SPARE.match(flop):
                continue
            x, y = place(flop)
            gap = abs(x - place(inst)[0]) + abs(y - place(inst)[1])
            if neighbour is None or (gap, flop) < neighbour:
                neighbour = (gap, flop)
        if neighbour is None:
            raise RuntimeError(f"{name}: no chain neighbour on clk_core")
        gap, flop = neighbour
        index = chain_of[flop]
        added[index] += 1
        after = following[flop]
        enable = start.pins[flop].get("SE")
        link = start.pins[after]["SI"]
        qn = entry["pins"].get("QN")
        if not qn:
            raise RuntimeError(f"{name}: the patch gives no QN net")
        for pin, net in entry["pins"].items():
            connect.append((inst, pin, net))
        connect.append((inst, "CLK", leaf_best[1]))
        connect.append((inst, "SE", enable))
        connect.append((inst, "SI", link))
        connect.append((after, "SI", qn))
        following[inst], following[flop] = after, inst
        chain_of[inst] = index
        chains[index]["length"] += 1
        register_data.append((inst, name, leaf_best[1], flop, after, index))
        register_lines.append(f"{name:40s} -> {inst} ({distance:.1f} um), clock {leaf_best[1]} "
                              f"({leaf_best[0]:.1f} um to its buffer), chain {index} after {flop} ({gap:.1f} um)")

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------
    used_spares = sorted({inst for inst, _, _ in connect if SPARE.match(inst)})
    moved_pins = [(where, net) for kind, where, net in patch["patch_rewire"]]
    with open(args.out, "w") as out:
        out.write("# Generated by eco/record/spare_map.py. Do not edit.\n")
        out.write(f"# patch {args.patch}\n# start {args.start}\n\n")
        out.write("set rec_nets {\n" + "".join(f"    {{{net}}}\n" for net in sorted(new_nets)) + "}\n\n")
        out.write("# spare cell, pin, net\nset rec_connect {\n")
        for inst, pin, net in connect:
            out.write(f"    {{{{{inst}}} {pin} {{{net}}}}}\n")
        out.write("}\n\n")
        out.write("# pin INST/PIN net, or port NAME net: loads given the new cones\nset rec_rewire {\n")
        for kind, where, net in patch["patch_rewire"]:
            out.write(f"    {{{kind} {{{where}}} {{{net}}}}}\n")
        out.write("}\n\n")
        out.write("# spare flip-flop, register, clock leaf, chain neighbour before and after, chain\n")
        out.write("set rec_registers {\n")
        for inst, name, leaf, before, after, index in register_data:
            out.write(f"    {{{{{inst}}} {{{name}}} {{{leaf}}} {{{before}}} {{{after}}} {index}}}\n")
        out.write("}\n")

    with open(args.chains_out, "w") as out:
        out.write(lines[0] + "\n")
        for index in sorted(chains):
            chain = chains[index]
            last = chain["last"]
            out.write(f"{index:<5d} {chain['domain']:12s} {chain['length']:5d}  {chain['first']}  {last}\n")

    with open(args.report, "w") as report:
        def line(text=""):
            report.write(text + "\n")
        line("Record ECO spare map (eco/record/spare_map.py)")
        line()
        line(f"copied gates               {len(gates)}")
        line(f"new registers              {len(registers)}")
        line(f"spare cells used           {len(used_spares)}")
        line(f"new nets                   {len(new_nets)}")
        line(f"moved load pins            {len(moved_pins)}")
        line()
        line("Free spare cells by master before the change:")
        for master in sorted(spares):
            line(f"    {master:28s} {len(spares[master]):5d}   used {by_master[master]}")
        line("Cones of changed end points that one spare gate replaces:")
        for text in rematched:
            line(f"    {text}")
        line("Copied gates:")
        for text in cell_lines:
            line(f"    {text}")
        line("New registers:")
        for text in register_lines:
            line(f"    {text}")
        line("Start cells with a pin moved to another net:")
        for where, net in moved_pins:
            line(f"    {where:48s} -> {net}")
        for inst, name, leaf, before, after, index in register_data:
            line(f"    {after + '/SI':48s} -> QN of {inst}")
    print(pathlib.Path(args.report).read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
