#!/usr/bin/env python3
# ============================================================================
# cone_diff.py   Changed register cones of the threshold ECO, as a patch
# ============================================================================
#
# Compares the release's synthesized netlist with the patched RTL's, end
# point by end point (register, clock gate and macro inputs, output ports),
# by structural hashes of their fan-in cones up to registers, ports, macros
# and constants. An end point whose cone differs, or that only the patched
# netlist has, changed. Its cone in the patched netlist is then copied into
# the start database: a gate whose function of the same leaves the start
# database already computes (buffers, inverter pairs, drive, flavour and
# swaps of like pins aside) is taken from there, every other gate is copied
# under a new name with the prefix, and its leaves are the start database's
# nets by register, port and macro name. The patch is written as Tcl data
# for eco/threshold/patch.tcl, with a report of what changed.

import argparse
import collections
import pathlib
import re
import sys

PREFIX = "thr_"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
MASTER = re.compile(r"^(?P<base>[A-Za-z0-9]+?)x(?P<drive>p?\d+(p\d+)?f?)_ASAP7_75t_(?P<flavour>[A-Z]+)$")
BUFFER_BASES = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SYMMETRIC_BASES = re.compile(r"^(N?AND\d|N?OR\d|XN?OR2|MAJI?)$")


def base_of(master):
    found = MASTER.match(master)
    return found.group("base") if found else master


# ----------------------------------------------------------------------------
# Cell pins
# ----------------------------------------------------------------------------

def read_lef_pins(paths):
    """{master: {pin: direction}} of the signal pins of every LEF macro."""
    pins = {}
    for path in paths:
        master = pin = None
        use = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif words[0] == "PIN" and master:
                pin, use = words[1], None
                pins[master][pin] = None
            elif words[0] == "DIRECTION" and pin:
                pins[master][pin] = words[1].upper()
            elif words[0] == "USE" and pin:
                if words[1].upper().rstrip(";") in ("POWER", "GROUND"):
                    pins[master].pop(pin, None)
                    pin = None
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                pin = None
    return pins


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def function_code(text):
    """A Liberty function as a Python expression on ints, whose bits are
    patterns; the caller masks the result."""
    tokens = [token for token in FUNCTION_TOKEN.findall(text)]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise RuntimeError(f"unbalanced function {text}")
            value = f"({inner})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "(-1)"
        else:
            value = f"p_{token}"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    code = disjunction()
    if position != len(tokens):
        raise RuntimeError(f"can't read the function {text}")
    return code


def read_liberty_functions(paths):
    """{master: {output pin: function}} of the combinational cells."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt", errors="replace") as source:
            for line in source:
                found = re.match(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


class Simulator:
    """Values of every net over random patterns of the leaves, one bit a
    pattern, shared leaves alike in every netlist."""

    def __init__(self, functions, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.functions = functions
        self.compiled = {}
        self.leaf_values = {}
        import random
        self.random = random.Random(seed)

    def leaf(self, key):
        """Half the patterns even, a quarter with the leaf mostly 0 and a
        quarter mostly 1 (one in eight), so that conditions that need many
        leaves at one value are met too: with even patterns alone, 8,192 of
        them took a gate for the next value of u_seq.ue_thresh[10] that
        differed in 4 of 16,384 other patterns."""
        value = self.leaf_values.get(key)
        if value is None:
            half = self.width // 2
            quarter = (self.width - half) // 2
            rest = self.width - half - quarter
            bits = self.random.getrandbits
            low = bits(quarter) & bits(quarter) & bits(quarter)
            high = bits(rest) | bits(rest) | bits(rest)
            value = self.leaf_values[key] = bits(half) | (low << half) | (high << (half + quarter))
        return value

    def gate(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise RuntimeError(f"no function for {master}/{pin}")
            code = function_code(text)
            names = sorted(set(re.findall(r"p_([A-Za-z_][A-Za-z0-9_]*)", code)))
            self.compiled[key] = (eval(f"lambda {', '.join('p_' + n for n in names)}: {code}"), names)
        return self.compiled[key]

    def run(self, netlist, order):
        values = {}
        masters, pins, driver = netlist.masters, netlist.pins, netlist.driver
        for net in order:
            source = driver.get(net)
            if source is None:
                values[net] = 0
                continue
            inst, pin = source
            if inst == "PORT":
                values[net] = self.leaf(("port", net))
                continue
            master = masters[inst]
            kind = kind_of(master)
            if kind in ("register", "macro", "clock_gate"):
                values[net] = self.leaf(("leaf", inst, pin))
                continue
            if kind == "tie":
                values[net] = self.mask if base_of(master) == "TIEHI" else 0
                continue
            function, names = self.gate(master, pin)
            connections = pins[inst]
            values[net] = function(*(values[connections[name]] for name in names)) & self.mask
        return values


def informative(value, width):
    ones = bin(value).count("1")
    return 32 <= ones <= width - 32


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def plain(token):
    """A net or instance name as the database holds it."""
    if token.startswith("\\"):
        name = token[1:]
        return name.replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, lef_pins, label):
        self.label = label
        self.masters = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
        statement = []
        for token in TOKEN.findall(text):
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)
        self.index(lef_pins)

    def net(self, tokens):
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return f"{tokens[0]}[{tokens[2]}]"
        if len(tokens) == 1:
            return plain(tokens[0])
        if not tokens:
            return None
        raise RuntimeError(f"{self.label}: can't read the connection {' '.join(tokens)}")

    def statement(self, tokens):
        if not tokens:
            return
        keyword = tokens[0]
        if keyword in ("module", "wire", "inout"):
            return
        if keyword == "assign":
            raise RuntimeError(f"{self.label}: assign statements are not read: {' '.join(tokens)}")
        if keyword in ("input", "output"):
            names = tokens[1:]
            bits = [None]
            if names[0] == "[":
                high, low = int(names[1]), int(names[3])
                bits = range(min(high, low), max(high, low) + 1)
                names = names[5:]
            ports = self.inputs if keyword == "input" else self.outputs
            for name in names:
                if name != ",":
                    ports.update(name if bit is None else f"{name}[{bit}]" for bit in bits)
            return
        master, name = tokens[0], plain(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth, end = 0, index + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    if depth == 0:
                        break
                    end += 1
                inner = tokens[index + 3:end]
                if inner and inner[0] == "{":
                    items = split_concatenation(inner)
                    for bit, item in enumerate(reversed(items)):
                        net = self.net(item)
                        if net is not None:
                            pins[f"{pin}[{bit}]"] = net
                else:
                    net = self.net(inner)
                    if net is not None:
                        pins[pin] = net
                index = end + 1
            else:
                index += 1
        self.masters[name] = master
        self.pins[name] = pins

    def index(self, lef_pins):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.directions = {}
        for name, master in self.masters.items():
            if master not in lef_pins:
                raise RuntimeError(f"{self.label}: no LEF for {master} ({name})")
            directions = lef_pins[master]
            for pin, net in self.pins[name].items():
                direction = directions.get(pin)
                if direction is None:
                    raise RuntimeError(f"{self.label}: {master} has no signal pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise RuntimeError(f"{self.label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("PORT", port)

    def input_pins(self, inst):
        master = self.masters[inst]
        return [pin for pin in self.pins[inst] if self.lef[master].get(pin) != "OUTPUT"]


def split_concatenation(tokens):
    """Items of {a, b[3], c}, most significant first."""
    if tokens[-1] != "}":
        raise RuntimeError(f"can't read the concatenation {' '.join(tokens)}")
    items, current = [], []
    for token in tokens[1:-1]:
        if token == ",":
            items.append(current)
            current = []
        else:
            current.append(token)
    items.append(current)
    return items


def kind_of(master):
    """register, gate, macro, clock gate, tie or physical."""
    base = base_of(master)
    if master.startswith("fakeram"):
        return "macro"
    if base.startswith("ICG"):
        return "clock_gate"
    if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", base):
        return "register"
    if base in ("TIEHI", "TIELO"):
        return "tie"
    if base.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "gate"


# ----------------------------------------------------------------------------
# Structural hashes
# ----------------------------------------------------------------------------

class Hasher:
    """Interned node numbers, shared by all netlists, so that equal cones
    in any of them get the same number."""

    def __init__(self, lef_pins):
        self.table = {}
        self.lef = lef_pins
        self.inverter_input = {}

    def intern(self, key):
        node = self.table.get(key)
        if node is None:
            node = self.table[key] = len(self.table)
        return node

    def hash_netlist(self, netlist):
        """{net: node} for every driven or read net of the netlist."""
        nodes = {}
        masters, pins, driver = netlist.masters, netlist.pins, netlist.driver

        def leaf(net):
            source = driver.get(net)
            if source is None:
                return self.intern(("undriven", netlist.label, net))
            inst, pin = source
            if inst == "PORT":
                return self.intern(("port", net))
            kind = kind_of(masters[inst])
            if kind in ("register", "macro", "clock_gate"):
                return self.intern(("leaf", inst, pin))
            if kind == "tie":
                return self.intern(("constant", base_of(masters[inst]) == "TIEHI"))
            return None

        all_nets = sorted(set(driver) | set(netlist.loads))
        order = []
        netlist.order = order
        visiting = set()
        for start in all_nets:
            if start in nodes:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in nodes:
                    continue
                if not expanded:
                    node = leaf(net)
                    if node is not None:
                        nodes[net] = node
                        order.append(net)
                        continue
                    visiting.add(net)
                    stack.append((net, True))
                    inst, _ = driver[net]
                    master = masters[inst]
                    for pin, n in pins[inst].items():
                        if self.lef[master][pin] != "OUTPUT" and n not in nodes:
                            if n in visiting:
                                raise RuntimeError(f"{netlist.label}: combinational loop through {n}")
                            stack.append((n, False))
                    continue
                visiting.discard(net)
                order.append(net)
                inst, out_pin = driver[net]
                master = masters[inst]
                inputs = [(pin, n) for pin, n in pins[inst].items() if self.lef[master][pin] != "OUTPUT"]
                base = base_of(master)
                if base in BUFFER_BASES and len(inputs) == 1:
                    nodes[net] = nodes[inputs[0][1]]
                    continue
                if base == "INV" and len(inputs) == 1:
                    inner = nodes[inputs[0][1]]
                    if inner in self.inverter_input:
                        nodes[net] = self.inverter_input[inner]
                        continue
                    node = self.intern(("INV", "Y", inner))
                    self.inverter_input[node] = inner
                    nodes[net] = node
                    continue
                nodes[net] = self.intern(("gate", base, out_pin, canonical(base, inputs, nodes)))
        return nodes


def canonical(base, inputs, nodes):
    """Inputs in an order that swaps of like pins leave alone."""
    if SYMMETRIC_BASES.match(base):
        return tuple(sorted(nodes[net] for _, net in inputs))
    groups = collections.defaultdict(list)
    for pin, net in inputs:
        found = re.match(r"^([A-Z]+)(\d+)$", pin)
        groups[found.group(1) if found else pin].append(nodes[net])
    return tuple((group, tuple(sorted(values))) for group, values in sorted(groups.items()))


# ----------------------------------------------------------------------------
# End points
# ----------------------------------------------------------------------------

def end_points(netlist, nodes, lef):
    """{(inst, pin) or ("PORT", name): node} of every end point."""
    ends = {}
    for inst, master in netlist.masters.items():
        if kind_of(master) in ("register", "macro", "clock_gate"):
            for pin, net in netlist.pins[inst].items():
                if lef[master][pin] != "OUTPUT":
                    ends[(inst, pin)] = nodes[net]
    for port in netlist.outputs:
        if port in nodes:
            ends[("PORT", port)] = nodes[port]
    return ends


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def scan_twin(master):
    found = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(S?L)$", master)
    if not found:
        raise RuntimeError(f"new register of {master}, which has no scan twin")
    return f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"


def new_name(name):
    """The name of a copied gate or net: the unit's path, the prefix and
    the synthesized name, with the brackets of a port's bit escaped as the
    database escapes those of other names."""
    unit, dot, rest = name.rpartition(".")
    rest = re.sub(r"(?<!\\)([\[\]])", r"\\\1", rest.strip("_"))
    return f"{unit}{dot}{PREFIX}{rest}"


def allowed_master(master, banned):
    """The updated kit's cell for a master: an SLVT cell below x1 takes its
    LVT twin, as in the kit ECO."""
    if master not in banned:
        return master
    twin = re.sub(r"_SL$", "_L", master)
    if twin == master or twin in banned:
        raise RuntimeError(f"the patched netlist uses the barred {master}, which has no allowed twin")
    return twin


def tcl_word(text):
    return "{" + text + "}"


class Patch:
    def __init__(self, new, new_nodes, new_values, db, db_nodes, db_values, lef, width):
        self.new, self.new_nodes, self.new_values, self.db, self.lef = new, new_nodes, new_values, db, lef
        self.width = width
        self.db_net_of = {}
        self.db_nets_of_value = collections.defaultdict(list)
        # Prefer the net of the gate that computes a node over those of the
        # buffers behind it
        for net, node in db_nodes.items():
            source = db.driver.get(net)
            if source is None or net.startswith("clknet"):
                continue
            inst, _ = source
            rank = 1
            if inst == "PORT":
                # The database holds the ports' nets, which their buffers
                # alone may load
                rank = 3
            else:
                kind = kind_of(db.masters[inst])
                if kind == "tie":
                    continue
                if kind == "gate" and base_of(db.masters[inst]) in BUFFER_BASES:
                    rank = 2
            if node not in self.db_net_of or (rank, net) < self.db_net_of[node]:
                self.db_net_of[node] = (rank, net)
            value = db_values[net]
            if informative(value, width):
                self.db_nets_of_value[value].append((rank, net))
        self.gates = {}          # new inst name -> (master, {pin: net}, source inst)
        self.nets = set()        # new nets
        self.registers = {}      # register name -> dict
        self.reused = set()
        self.by_value = 0
        self.constants = 0
        self.twins = 0
        self.banned = set()
        self.db_values = db_values
        self.old_cone = []        # start nets of the replaced cones, with their values
        self.resolved = {}
        self.decomposed = []
        self.unmatched_cost = {}
        self.check_new = self.check_db = None
        self.check_width = 0
        self.refuted = 0
        self.supports = {}
        self.exact_limit = 20
        self.exact_simulator = None
        self.renamed = {}

    def db_net(self, net):
        """The start database's net with the function of the patched
        netlist's net: the same structure, or else the same values on every
        pattern, preferring the unit's own and a gate's over a buffer's."""
        node = self.new_nodes[net]
        if node in self.db_net_of:
            return self.db_net_of[node][1]
        value = self.new_values[net]
        candidates = self.db_nets_of_value.get(value) if informative(value, self.width) else None
        if not candidates:
            return None
        # The match must hold on a second, independent set of patterns too
        candidates = [entry for entry in candidates if self.check_db[entry[1]] == self.check_new[net]
                      and self.same_function(net, entry[1])]
        if not candidates:
            self.refuted += 1
            return None
        unit = unit_of(net)
        self.by_value += 1
        return min(candidates, key=lambda entry: (unit_of(entry[1]) != unit, entry[0], entry[1]))[1]

    def resolve(self, net):
        """The start database's net, or a new one, that carries the patched
        netlist's net."""
        if net not in self.resolved:
            self.resolved[net] = self.resolve_anew(net)
        return self.resolved[net]

    def resolve_anew(self, net):
        db_net = self.db_net(net)
        if db_net is not None:
            source = self.db.driver.get(db_net)
            if source and source[0] != "PORT" and kind_of(self.db.masters[source[0]]) == "gate":
                self.reused.add(source[0])
            return db_net
        source = self.new.driver.get(net)
        if source is None:
            raise RuntimeError(f"patched netlist: net {net} has no driver")
        inst, pin = source
        if inst == "PORT":
            raise RuntimeError(f"port {net} is not in the start database")
        kind = kind_of(self.new.masters[inst])
        if kind == "register" and inst in self.renamed:
            old = self.renamed[inst]
            if pin not in self.db.pins[old]:
                raise RuntimeError(f"{old}, which {inst} renames, has no pin {pin} in the start database")
            return self.db.pins[old][pin]
        if kind == "register":
            self.register(inst)
            return self.registers[inst]["pins"][pin]
        if kind in ("macro", "clock_gate"):
            raise RuntimeError(f"{inst} of the patched netlist is not in the start database")
        decomposed = self.decompose(net)
        if decomposed is not None:
            return decomposed
        return self.copy(inst, pin)

    # ------------------------------------------------------------------
    # Supports and exact checks
    # ------------------------------------------------------------------

    def support(self, netlist, net):
        """The leaves (registers, macros, clock gates, ports) that a net's
        cone reads."""
        memo = self.supports.setdefault(netlist.label, {})
        if net in memo:
            return memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            source = netlist.driver.get(current)
            if source is None:
                memo[current] = frozenset([("undriven", current)])
                continue
            inst, pin = source
            if inst == "PORT":
                memo[current] = frozenset([("port", current)])
                continue
            kind = kind_of(netlist.masters[inst])
            if kind == "tie":
                memo[current] = frozenset()
                continue
            if kind != "gate":
                memo[current] = frozenset([("leaf", inst, pin)])
                continue
            master = netlist.masters[inst]
            inputs = [other for name, other in netlist.pins[inst].items() if self.lef[master][name] != "OUTPUT"]
            if not expanded:
                stack.append((current, True))
                stack.extend((other, False) for other in inputs if other not in memo)
                continue
            memo[current] = frozenset().union(*(memo[other] for other in inputs))
        return memo[net]

    def exact_values(self, netlist, net, leaves):
        """The net's values over every assignment of the given leaves."""
        count = len(leaves)
        width = 1 << count
        mask = (1 << width) - 1
        patterns = {}
        for index, leaf in enumerate(leaves):
            # bit j of the pattern word is bit index of j
            block = (1 << (1 << index)) - 1
            word = 0
            period = 1 << (index + 1)
            for start in range(1 << index, width, period):
                word |= block << start
            patterns[leaf] = word
        values = {}
        stack = [(net, False)]
        simulator = self.exact_simulator
        while stack:
            current, expanded = stack.pop()
            if current in values:
                continue
            source = netlist.driver.get(current)
            if source is None:
                values[current] = patterns[("undriven", current)]
                continue
            inst, pin = source
            if inst == "PORT":
                values[current] = patterns[("port", current)]
                continue
            master = netlist.masters[inst]
            kind = kind_of(master)
            if kind == "tie":
                values[current] = mask if base_of(master) == "TIEHI" else 0
                continue
            if kind != "gate":
                values[current] = patterns[("leaf", inst, pin)]
                continue
            function, names = simulator.gate(master, pin)
            inputs = [netlist.pins[inst][name] for name in names]
            if not expanded:
                stack.append((current, True))
                stack.extend((other, False) for other in inputs if other not in values)
                continue
            values[current] = function(*(values[other] for other in inputs)) & mask
        return values[net], mask

    def same_function(self, new_net, db_net):
        """False where the supports differ or, for small supports, where the
        functions differ on some assignment; True otherwise."""
        support = self.support(self.new, new_net)
        if support != self.support(self.db, db_net):
            return False
        if len(support) <= self.exact_limit:
            leaves = sorted(support)
            first, _ = self.exact_values(self.new, new_net, leaves)
            second, _ = self.exact_values(self.db, db_net, leaves)
            return first == second
        return True

    # ------------------------------------------------------------------
    # A changed cone as the replaced one and a difference
    # ------------------------------------------------------------------

    def set_old_cones(self, nets, depth=30):
        """Start nets in the fan-in of the replaced end points, up to
        registers, ports and macros."""
        seen = set()
        frontier = list(nets)
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                source = self.db.driver.get(net)
                if source is None or source[0] == "PORT" or kind_of(self.db.masters[source[0]]) != "gate":
                    continue
                inst = source[0]
                master = self.db.masters[inst]
                for pin, other in self.db.pins[inst].items():
                    if self.lef[master][pin] != "OUTPUT":
                        following.append(other)
            frontier = following
        self.old_cone = [(net, self.db_values[net]) for net in sorted(seen)
                         if net in self.db_values and informative(self.db_values[net], self.width)
                         and not net.startswith("clknet")]

    def cost(self, net, depth=0):
        """Gates of the patched netlist that copying a net would add."""
        if net in self.unmatched_cost:
            return self.unmatched_cost[net]
        self.unmatched_cost[net] = 0
        total = 0
        if self.db_net(net) is None and depth < 200:
            source = self.new.driver.get(net)
            if source and source[0] != "PORT" and kind_of(self.new.masters[source[0]]) == "gate":
                inst = source[0]
                master = self.new.masters[inst]
                total = 1 + sum(self.cost(other, depth + 1) for pin, other in self.new.pins[inst].items()
                                if self.lef[master][pin] != "OUTPUT")
        self.unmatched_cost[net] = total
        return total

    def cone_nets(self, net, depth=30):
        seen = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                source = self.new.driver.get(current)
                if source is None or source[0] == "PORT" or kind_of(self.new.masters[source[0]]) != "gate":
                    continue
                inst = source[0]
                master = self.new.masters[inst]
                for pin, other in self.new.pins[inst].items():
                    if self.lef[master][pin] != "OUTPUT" and other not in seen:
                        seen.add(other)
                        following.append(other)
            frontier = following
        seen.discard(net)
        return seen

    def same_decomposition(self, net, combine, out_inverted, old, part):
        """The same test for a net built as one gate of a start net and a
        patched one."""
        support = self.support(self.new, net)
        if support != self.support(self.db, old) | self.support(self.new, part):
            return False
        if len(support) > self.exact_limit:
            return True
        leaves = sorted(support)
        target, mask = self.exact_values(self.new, net, leaves)
        old_value, _ = self.exact_values(self.db, old, leaves)
        part_value, _ = self.exact_values(self.new, part, leaves)
        result = (old_value & part_value) if combine == "and" else (old_value | part_value)
        if out_inverted:
            result ^= mask
        return result == target

    def decompose(self, net):
        """The net as one two-input gate of a net of the replaced cones and
        a smaller part of the patched cone, when the values allow it: the
        replaced logic stays, and only the difference is new."""
        if not self.old_cone:
            return None
        mask = (1 << self.width) - 1
        value = self.new_values[net]
        if not informative(value, self.width):
            return None
        own = self.cost(net)
        if own < 3:
            return None
        best = None
        parts = [(other, self.new_values[other]) for other in sorted(self.cone_nets(net))
                 if informative(self.new_values[other], self.width)]
        # gate, output inverted, operation
        for gate, out_inverted, combine in (("AND2x2", False, "and"), ("OR2x2", False, "or"),
                                            ("NAND2xp5", True, "and"), ("NOR2xp33", True, "or")):
            target = value ^ mask if out_inverted else value
            for old, old_value in self.old_cone:
                if combine == "and" and target & ~old_value & mask:
                    continue
                if combine == "or" and old_value & ~target & mask:
                    continue
                for part, part_value in parts:
                    result = (old_value & part_value) if combine == "and" else (old_value | part_value)
                    if result != target:
                        continue
                    check_old, check_part = self.check_db[old], self.check_new[part]
                    check = (check_old & check_part) if combine == "and" else (check_old | check_part)
                    if out_inverted:
                        check ^= (1 << self.check_width) - 1
                    if check != self.check_new[net]:
                        self.refuted += 1
                        continue
                    if not self.same_decomposition(net, combine, out_inverted, old, part):
                        self.refuted += 1
                        continue
                    price = self.cost(part) + 1
                    if price < own and (best is None or price < best[0]):
                        best = (price, gate, old, part)
        if best is None:
            return None
        price, gate, old, part = best
        name = new_name(net) + "_rect"
        output = new_name(net)
        self.nets.add(output)
        master = f"{gate}_ASAP7_75t_L"
        self.gates[name] = (master, {"Y": output}, f"{net} = {gate}({old}, {part})")
        self.gates[name][1]["A"] = old
        self.gates[name][1]["B"] = self.resolve(part)
        self.decomposed.append((net, gate, old, part, own, price))
        return output

    def copy(self, inst, out_pin):
        name = new_name(inst)
        if name in self.gates:
            return self.gates[name][1][out_pin]
        master = self.new.masters[inst]
        if kind_of(master) == "tie":
            self.constants += 1
        if allowed_master(master, self.banned) != master:
            self.twins += 1
        connections = {}
        # Outputs first, so that the gate is known before its inputs are
        # resolved
        for pin, net in self.new.pins[inst].items():
            if self.lef[master][pin] == "OUTPUT":
                connections[pin] = new_name(net)
                self.nets.add(new_name(net))
        self.gates[name] = (allowed_master(master, self.banned), connections, inst)
        for pin, net in list(self.new.pins[inst].items()):
            if self.lef[master][pin] != "OUTPUT":
                connections[pin] = self.resolve(net)
        return connections[out_pin]

    def register(self, inst):
        if inst in self.registers:
            return
        master = self.new.masters[inst]
        entry = {"master": allowed_master(scan_twin(master), self.banned), "synth_master": master, "pins": {}, "clock": None}
        self.registers[inst] = entry
        for pin, net in self.new.pins[inst].items():
            if self.lef[master][pin] == "OUTPUT":
                entry["pins"][pin] = new_name(net)
                self.nets.add(new_name(net))
        clock = self.new.pins[inst]["CLK"]
        entry["clock"] = clock_root(self.new, clock)
        entry["clock_node"] = self.new_nodes[clock]
        entry["D"] = self.resolve(self.new.pins[inst]["D"])


def clock_root(netlist, net):
    """The clock gate or port that a clock net comes from, through buffers
    and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            return f"undriven {net}"
        inst, pin = source
        if inst == "PORT":
            return net
        master = netlist.masters[inst]
        if kind_of(master) == "clock_gate":
            return inst
        base = base_of(master)
        if base in BUFFER_BASES or base == "INV":
            net = netlist.pins[inst]["A"]
            continue
        return inst
    return f"loop {net}"


def unit_of(name):
    found = re.match(r"^(u_[A-Za-z_]+(\\\[\d+\\\])?)", name)
    return found.group(1).replace("\\", "") if found else "(top)"


def main():
    global PREFIX
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="release's synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched RTL's synthesized netlist")
    parser.add_argument("--start", required=True, help="start database's netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--banned", help="the updated kit's list of barred cells")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns of the leaves")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--decompose", action="store_true",
                        help="build changed nets from nets of the replaced cones where one gate suffices")
    parser.add_argument("--prefix", default="thr_", help="prefix of the copied gates' and new nets' names")
    parser.add_argument("--keep-dropped", action="store_true",
                        help="leave registers that the patched netlist drops or renames in place, unloaded")
    parser.add_argument("--renamed", action="store_true",
                        help="take a new register whose name differs from a dropped one's only in the synthesis"
                             " suffix ($_DFF_P_, $_SDFF_PP0_, ...) as that register, given a new cone")
    parser.add_argument("--title", default="Threshold ECO cone patch", help="first line of the report")
    parser.add_argument("--out", required=True, help="patch as Tcl data")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    PREFIX = args.prefix

    lef = read_lef_pins(args.lef)
    release = Netlist(args.release, lef, "release")
    patched = Netlist(args.patched, lef, "patched")
    start = Netlist(args.start, lef, "start")
    for netlist in (release, patched, start):
        netlist.lef = lef

    hasher = Hasher(lef)
    release_nodes = hasher.hash_netlist(release)
    patched_nodes = hasher.hash_netlist(patched)
    start_nodes = hasher.hash_netlist(start)

    # Cones of the same structure have the same function. The others are
    # told apart by their values over random patterns of the leaves: a
    # pattern where they differ proves a change, and those that agree on
    # all are taken as unchanged, which the equivalence of the final
    # netlist with the patched RTL then proves.
    simulator = Simulator(read_liberty_functions(args.liberty), args.patterns, args.seed)
    release_values = simulator.run(release, release.order)
    patched_values = simulator.run(patched, patched.order)
    start_values = simulator.run(start, start.order)

    release_ends = end_points(release, release_nodes, lef)
    patched_ends = end_points(patched, patched_nodes, lef)
    release_end_values = end_points(release, release_values, lef)
    patched_end_values = end_points(patched, patched_values, lef)
    structural = sum(1 for end, node in patched_ends.items() if release_ends.get(end) != node)

    changed = sorted(end for end, value in patched_end_values.items()
                     if end not in release_ends or
                     (release_ends[end] != patched_ends[end] and release_end_values[end] != value))
    dropped = sorted(end for end in release_ends if end not in patched_ends)
    dropped_registers = sorted({inst for inst, _ in dropped if inst != "PORT"})
    new_registers = sorted({inst for inst, _ in changed if inst != "PORT" and inst not in release.masters})
    # A register that synthesis names anew for its new kind of reset or
    # enable keeps the start's flop, which takes the new cone at its D
    renamed = {}
    if args.renamed:
        suffix = re.compile(r"\$_[A-Z0-9_]+_$")
        by_stem = {suffix.sub("", inst): inst for inst in dropped_registers if inst not in patched.masters}
        for inst in new_registers:
            old = by_stem.get(suffix.sub("", inst))
            if old and old in start.masters and kind_of(start.masters[old]) == "register":
                renamed[inst] = old
        new_registers = [inst for inst in new_registers if inst not in renamed]
        dropped_registers = [inst for inst in dropped_registers if inst not in renamed.values()]
        dropped = [(inst, pin) for inst, pin in dropped if inst not in renamed.values()]
    for inst in dropped_registers:
        if inst not in patched.masters and not args.keep_dropped:
            raise RuntimeError(f"register {inst} of the release is not in the patched netlist; "
                               "removing registers is not handled")

    patch = Patch(patched, patched_nodes, patched_values, start, start_nodes, start_values, lef, args.patterns)
    patch.renamed = renamed
    # A second, independent set of patterns confirms every match by values
    checker = Simulator(simulator.functions, args.patterns, args.seed + 1000)
    patch.check_new = checker.run(patched, patched.order)
    patch.check_db = checker.run(start, start.order)
    patch.check_width = args.patterns
    patch.exact_simulator = simulator
    if args.banned:
        patch.banned = set(pathlib.Path(args.banned).read_text().split())
    # The start nets that the changed end points read now, through the
    # buffers in front of the ports
    old_nets = []
    for inst, pin in changed:
        if inst == "PORT":
            source = start.driver.get(pin)
            if source and source[0] != "PORT" and base_of(start.masters[source[0]]) in BUFFER_BASES:
                old_nets.append(start.pins[source[0]]["A"])
        elif inst in start.masters and pin in start.pins[inst]:
            old_nets.append(start.pins[inst][pin])
    if args.decompose:
        patch.set_old_cones(old_nets)

    rewire = []
    for inst, pin in changed:
        if inst == "PORT":
            rewire.append(("port", pin, patch.resolve(pin)))
        elif inst in renamed:
            old = renamed[inst]
            if pin == "CLK":
                if clock_root(patched, patched.pins[inst]["CLK"]) != clock_root(start, start.pins[old]["CLK"]):
                    raise RuntimeError(f"{inst} has another clock than {old}, which it renames")
                continue
            rewire.append(("pin", f"{old}/{pin}", patch.resolve(patched.pins[inst][pin])))
        elif inst in new_registers:
            patch.register(inst)
        else:
            if inst not in start.masters:
                raise RuntimeError(f"{inst} is not in the start database")
            if pin == "CLK":
                raise RuntimeError(f"the clock of {inst} changed, which is not handled")
            rewire.append(("pin", f"{inst}/{pin}", patch.resolve(patched.pins[inst][pin])))

    # A new register's clock: the clock gate or port of the patched netlist,
    # which the start database must have
    for name, entry in patch.registers.items():
        root = entry["clock"]
        if root not in start.masters and root not in start.inputs:
            raise RuntimeError(f"clock root {root} of {name} is not in the start database")

    with open(args.out, "w") as out:
        out.write("# Generated by eco/threshold/cone_diff.py. Do not edit.\n")
        out.write(f"# release {args.release}\n# patched {args.patched}\n# start   {args.start}\n\n")
        out.write("set patch_nets {\n")
        for net in sorted(patch.nets):
            out.write(f"    {tcl_word(net)}\n")
        out.write("}\n\n")
        out.write("# name master {pin net ...} synthesized name\n")
        out.write("set patch_gates {\n")
        for name in sorted(patch.gates):
            master, connections, source = patch.gates[name]
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            out.write(f"    {{{tcl_word(name)} {master} {{{pins}}} {tcl_word(source)}}}\n")
        out.write("}\n\n")
        out.write("# name scan master {pin net ...} clock root\n")
        out.write("set patch_registers {\n")
        for name in sorted(patch.registers):
            entry = patch.registers[name]
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(entry["pins"].items()))
            pins += f" D {tcl_word(entry['D'])}"
            out.write(f"    {{{tcl_word(name)} {entry['master']} {{{pins}}} {tcl_word(entry['clock'])}}}\n")
        out.write("}\n\n")
        out.write("# pin INST/PIN net, or port NAME net: loads given the patched cone\n")
        out.write("set patch_rewire {\n")
        for kind, where, net in rewire:
            out.write(f"    {{{kind} {tcl_word(where)} {tcl_word(net)}}}\n")
        out.write("}\n")

    changed_registers = sorted({inst for inst, _ in changed if inst != "PORT" and inst not in new_registers
                                and inst not in renamed})
    changed_ports = sorted(pin for inst, pin in changed if inst == "PORT")
    units = collections.Counter(unit_of(name) for name in patch.gates)
    masters = collections.Counter(master for master, _, _ in patch.gates.values())
    with open(args.report, "w") as report:
        def line(text=""):
            report.write(text + "\n")
        line(f"{args.title} (eco/threshold/cone_diff.py)")
        line()
        line(f"release netlist  {args.release}: {len(release.masters)} instances")
        line(f"patched netlist  {args.patched}: {len(patched.masters)} instances")
        line(f"start database   {args.start}: {len(start.masters)} instances")
        line()
        line(f"end points compared        {len(patched_ends)}")
        line(f"end points of a new shape  {structural}")
        line(f"end points changed         {len(changed)}   (by {args.patterns} random patterns)")
        line(f"end points dropped         {len(dropped)}")
        line(f"registers dropped          {len(dropped_registers)}"
             + ("   (left in place)" if args.keep_dropped and dropped_registers else ""))
        line(f"new registers              {len(new_registers)}")
        line(f"registers renamed          {len(renamed)}   (the start's flop takes the new cone)")
        line(f"registers with a new cone  {len(changed_registers)}")
        line(f"output ports changed       {len(changed_ports)}")
        line(f"gates copied               {len(patch.gates)}")
        line(f"start gates reused         {len(patch.reused)}   ({patch.by_value} nets matched by value)")
        line(f"new nets                   {len(patch.nets)}")
        line(f"barred cells as LVT twins  {patch.twins}")
        line(f"tie cells copied           {patch.constants}")
        line(f"nets from replaced cones   {len(patch.decomposed)}")
        line(f"matches refuted            {patch.refuted}   (by a second set of {args.patterns} patterns, the leaves"
             f" that they read, or every value of up to {patch.exact_limit} leaves)")
        line(f"rewired loads              {len(rewire)}")
        line()
        line("New registers:")
        for name in new_registers:
            entry = patch.registers[name]
            line(f"    {name:48s} {entry['master']:22s} clock {entry['clock']}")
        line("Registers renamed by synthesis, kept with a new cone:")
        for name in sorted(renamed):
            line(f"    {name:48s} as {renamed[name]}")
        line("Registers with a new cone:")
        for name in changed_registers:
            pins = [pin for inst, pin in changed if inst == name]
            line(f"    {name:48s} {' '.join(pins)}")
        line("Output ports with a new cone:")
        for name in changed_ports:
            line(f"    {name}")
        line("Nets built from a net of the replaced cones and a part of the new one:")
        for net, gate, old, part, own, price in patch.decomposed:
            line(f"    {net} = {gate}({old}, {part}): {price} gates in place of {own}")
        line("Dropped end points:")
        for inst, pin in dropped:
            line(f"    {inst}/{pin}")
        line("Copied gates by unit:")
        for unit, count in sorted(units.items()):
            line(f"    {unit:20s} {count:5d}")
        line("Copied gates by cell:")
        for master, count in sorted(masters.items()):
            line(f"    {master:28s} {count:5d}")
    print(pathlib.Path(args.report).read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
