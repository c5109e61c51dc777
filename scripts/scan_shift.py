#!/usr/bin/env python3
# ============================================================================
# scan_shift.py   Scan shift simulation through every chain
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys
import time

CHAINS = 8
MODEL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVOURS = ["L", "SL"]
BENCH = pathlib.Path(__file__).resolve().parent.parent / "tb" / "aoa_scan_tb.sv"
BENCH_TOP = "aoa_scan_tb"

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_S?L$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_S?L$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_S?L$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_S?L$")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def port_directions(text):
    """Output pins of every module in a model file."""
    outputs = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
        name, header, body = match.group(1), match.group(2) or "", match.group(3)
        pins = set()
        direction = None
        for item in header.strip("()").split(","):
            words = re.findall(r"\w+", item)
            if words and words[0] in ("input", "output", "inout"):
                direction = words[0]
            if words and direction == "output":
                pins.add(words[-1])
        for declaration in re.finditer(r"\boutput\b([^;]*);", body):
            names = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
            pins.update(word for word in re.findall(r"\w+", names) if word not in ("reg", "wire", "logic"))
        outputs[name] = pins
    return outputs


def write_models(model_dir, out_dir):
    """Copies of the kit's RVT models under the L and SL names.

    Flop and latch outputs get 10 ps. The models' specify paths are off, so
    every gate of the clock tree takes no time, and a flop output without
    delay could race the clock of the next flop in its chain.
    """
    files = []
    outputs = {}
    for flavour in FLAVOURS:
        target = out_dir / f"asap7_{flavour}.v"
        parts = []
        for name in MODEL_FILES:
            source = model_dir / name
            if not source.is_file():
                raise RuntimeError(f"no cell model {source}")
            text = source.read_text()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            text = re.sub(r"^(\s*buf) (\(QN?, int_fwire_IQN?\);)", r"\1 #(0.01) \2", text, flags=re.M)
            parts.append(f"// {source}\n`resetall\n{text}\n")
        target.write_text("".join(parts))
        outputs.update(port_directions("".join(parts)))
        files.append(target)
    return files, outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def plain(name):
    """Instance name without Verilog or database escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


class Netlist:
    def __init__(self, path):
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
        self.masters = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        statement = []
        for token in TOKEN.findall(text):
            if token == "endmodule":
                statement = []
            elif token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)

    def expression(self, tokens):
        if not tokens:
            return None
        if tokens[0] == "{":
            items, depth, current = [], 0, []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    items.append(self.expression(current))
                    current = []
                    continue
                depth += {"{": 1, "[": 1, "}": -1, "]": -1}.get(token, 0)
                current.append(token)
            items.append(self.expression(current))
            return items
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return f"{tokens[0]}[{tokens[2]}]"
        return "".join(tokens)

    def statement(self, tokens):
        if not tokens:
            return
        keyword = tokens[0]
        if keyword in ("module", "wire", "inout"):
            return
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
        if keyword == "assign":
            equal = tokens.index("=")
            self.aliases[self.expression(tokens[1:equal])] = self.expression(tokens[equal + 1:])
            return

        master, name = tokens[0], tokens[1]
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
                pins[pin] = self.expression(tokens[index + 3:end])
                index = end + 1
            else:
                index += 1
        self.masters[name] = master
        self.pins[name] = pins

    def index_drivers(self, cell_outputs):
        self.drivers = {}
        missing = set()
        for name, master in self.masters.items():
            if master not in cell_outputs:
                missing.add(master)
                continue
            for pin, net in self.pins[name].items():
                if pin in cell_outputs[master] and isinstance(net, str):
                    self.drivers[net] = (name, pin)
        return sorted(missing)

    def driver(self, net):
        """The port, cell pin or constant that drives a net."""
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        if not isinstance(net, str):
            return ("none", net)
        if re.match(r"^\d*'", net) or net.isdigit():
            return ("constant", net)
        if net in self.inputs:
            return ("port", net)
        if net in self.drivers:
            return ("cell",) + self.drivers[net]
        return ("none", net)


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def clock_domain(netlist, net, memo):
    if net in memo:
        return memo[net]
    memo[net] = "?"
    kind, *where = netlist.driver(net)
    domain = "?"
    if kind == "port":
        domain = where[0]
    elif kind == "cell":
        inst, _ = where
        master = netlist.masters[inst]
        pins = netlist.pins[inst]
        if CLOCK_GATE.match(master):
            domain = clock_domain(netlist, pins.get("CLK"), memo)
        elif BUFFER.match(master) or INVERTER.match(master):
            domain = clock_domain(netlist, pins.get("A"), memo)
    memo[net] = domain
    return domain


def trace_chain(netlist, index):
    """Flops from scan_in to scan_out, inverters between them, and faults."""
    flops = []
    inverters = 0
    net = f"scan_out[{index}]"
    visited = set()
    while True:
        kind, *where = netlist.driver(net)
        if kind == "port":
            if where[0] != f"scan_in[{index}]":
                return flops[::-1], inverters, f"reaches port {where[0]}"
            return flops[::-1], inverters, None
        if kind != "cell":
            return flops[::-1], inverters, f"net {net} is driven by {kind} {where[0]}"
        inst, pin = where
        if inst in visited:
            return flops[::-1], inverters, f"loops at {plain(inst)}"
        visited.add(inst)
        master = netlist.masters[inst]
        pins = netlist.pins[inst]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(inst)
            net = pins.get("SI")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            inverters += 1
            net = pins.get("A")
        else:
            return flops[::-1], inverters, f"passes {master} {plain(inst)} at pin {pin}"


def read_stitch_report(path):
    chains = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) != 5:
            raise RuntimeError(f"unparsed line in {path}: {line!r}")
        chains[int(fields[0])] = {
            "domain": fields[1], "length": int(fields[2]),
            "first": plain(fields[3]), "last": plain(fields[4]),
        }
    return chains


def check_chains(netlist, stitched, spares=None):
    clocks = {}
    chains = []
    faults = []
    in_chains = set()
    for index in range(CHAINS):
        flops, inverters, fault = trace_chain(netlist, index)
        domains = sorted({clock_domain(netlist, netlist.pins[flop].get("CLK"), clocks) for flop in flops})
        chain_faults = [fault] if fault else []
        if len(domains) > 1:
            chain_faults.append(f"flops on {', '.join(domains)}")
        report = stitched.get(index)
        if report is None:
            chain_faults.append("not in the stitch report")
        else:
            if report["length"] != len(flops):
                chain_faults.append(f"{len(flops)} flops traced, {report['length']} stitched")
            if flops and report["first"] != plain(flops[0]):
                chain_faults.append(f"first flop {plain(flops[0])}, stitched {report['first']}")
            if flops and report["last"] != plain(flops[-1]):
                chain_faults.append(f"last flop {plain(flops[-1])}, stitched {report['last']}")
            if domains and domains != [report["domain"]]:
                chain_faults.append(f"domain {domains[0]}, stitched {report['domain']}")
        in_chains.update(flops)

        # The stitched length is the one the shift must show, so that a
        # chain cut short fails in simulation as well as here
        length = report["length"] if report else len(flops)
        chains.append({
            "length": length,
            "domain": report["domain"] if report else (domains[0] if domains else "?"),
            "inverts": (len(flops) + inverters) % 2,
            "inverters": inverters,
            "traced": len(flops),
            "faults": chain_faults,
        })
        faults.extend(f"chain {index}: {fault}" for fault in chain_faults)

    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    # Spare flip-flops stay out of the chains while their output is open
    if spares:
        scan_flops = {name for name in scan_flops
                      if not (spares.match(plain(name)) and not netlist.pins[name].get("QN"))}
    outside = sorted(scan_flops - in_chains)
    if outside:
        faults.append(f"{len(outside)} scan flops in no chain, first {plain(outside[0])}")
    return chains, faults


# ----------------------------------------------------------------------------
# Bench inputs
# ----------------------------------------------------------------------------

def write_chain_package(path, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(f"1'b{chain['inverts']}" for chain in chains)
    path.write_text(
        "// Generated by scripts/scan_shift.py from the netlist and the stitch report\n"
        "package aoa_scan_chains_pkg;\n"
        f"  localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n"
        f"  localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{inverts}}};\n"
        "endpackage\n")


def run_simulation(command, log, limit):
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    return status, time.monotonic() - start


def bench_results(log):
    results = {}
    done = False
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"^SCAN CHAIN (\d+) (PASS|FAIL)\s*(.*)$", line)
        if match:
            results[int(match.group(1))] = (match.group(2), match.group(3))
        elif line.startswith("SCAN DONE"):
            done = True
    return results, done


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--cell-models", type=pathlib.Path, required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--simulate", required=True,
                        help="command with {files}, {top} and {cache} in place")
    parser.add_argument("--limit", type=int, default=600)
    parser.add_argument("--spares", type=re.compile,
                        help="names of spare flip-flops, which may stay out of the chains while their QN is open")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    for path in (args.netlist, args.chains):
        if not path.is_file():
            print(f"SCAN CHECK FAIL: no file {path}")
            return 1

    model_files, cell_outputs = write_models(args.cell_models, args.out)
    for path in args.macro_models:
        cell_outputs.update(port_directions(pathlib.Path(path).read_text()))

    netlist = Netlist(args.netlist)
    missing = netlist.index_drivers(cell_outputs)
    if missing:
        print(f"SCAN CHECK FAIL: no model for {', '.join(missing)}")
        return 1
    chains, faults = check_chains(netlist, read_stitch_report(args.chains), args.spares)
    scan_flops = sum(1 for master in netlist.masters.values() if SCAN_FLOP.match(master))
    print(f"netlist {args.netlist}: {len(netlist.masters)} instances, {scan_flops} scan flops, "
          f"{sum(chain['traced'] for chain in chains)} traced in {CHAINS} chains "
          f"({time.monotonic() - start:.1f} s)")
    for fault in faults:
        print(f"trace: {fault}")

    package = args.out / "aoa_scan_chains_pkg.sv"
    write_chain_package(package, chains)
    file_list = args.out / "files.f"
    sources = [*model_files, *args.macro_models, args.netlist, package, BENCH]
    file_list.write_text("\n".join(str(pathlib.Path(path).resolve()) for path in sources) + "\n")

    log = args.out / "sim.log"
    command = args.simulate.format(files=file_list, top=BENCH_TOP, cache=args.out / "cache")
    status, seconds = run_simulation(command, log, args.limit)
    results, done = bench_results(log)

    print(f"{'chain':<6} {'domain':<11} {'flops':>6} {'inverters':>10}  {'inverts':<8} shift")
    failed = 0
    for index, chain in enumerate(chains):
        verdict, detail = results.get(index, ("FAIL", "no result from the bench"))
        if chain["faults"]:
            verdict = "FAIL"
            detail = "; ".join(filter(None, [detail, "trace fault"]))
        failed += verdict != "PASS"
        inverts = "yes" if chain["inverts"] else "no"
        print(f"{index:<6} {chain['domain']:<11} {chain['length']:>6} {chain['inverters']:>10}  "
              f"{inverts:<8} {verdict}  {detail}".rstrip())

    problems = []
    if status != 0:
        problems.append(f"simulator ended with {status}, log in {log}")
    if not done:
        problems.append("bench did not finish")
    if faults:
        problems.append(f"{len(faults)} trace faults")
    if failed:
        problems.append(f"{failed} of {CHAINS} chains failed")
    summary = f"simulation {seconds:.1f} s, total {time.monotonic() - start:.1f} s"
    if problems:
        print(f"SCAN CHECK FAIL: {'; '.join(problems)} ({summary})")
        return 1
    print(f"SCAN CHECK PASS: {CHAINS} chains ({summary})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError) as error:
        print(f"SCAN CHECK FAIL: {error}")
        sys.exit(1)
