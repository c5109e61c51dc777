#!/usr/bin/env python3
# ============================================================================
# scan_cut_chain.py   Scan check on a netlist with one chain cut
# ============================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "scripts"))

import scan_shift  # noqa: E402


def verilog_net(net):
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=REPOSITORY / "build")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--cut", choices=["skip", "tie"], default="skip",
                        help="skip: SI from the flop two places back; tie: SI at 0")
    args = parser.parse_args()

    build = args.build.resolve()
    netlist_path = build / "layout" / "6_detail_place.v"
    out = build / "cases" / f"scan_cut_{args.cut}"
    out.mkdir(parents=True, exist_ok=True)

    _, outputs = scan_shift.write_models(
        pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell", out)
    netlist = scan_shift.Netlist(netlist_path)
    netlist.index_drivers(outputs)
    flops, _, fault = scan_shift.trace_chain(netlist, args.chain)
    if fault:
        print(f"CASE FAIL: chain {args.chain} of the input netlist is already broken: {fault}")
        return 1

    # The flop in the middle of the chain takes its SI from elsewhere
    middle = len(flops) // 2
    victim = flops[middle]
    old = netlist.pins[victim]["SI"]
    new = netlist.pins[flops[middle - 2]]["QN"] if args.cut == "skip" else "1'b0"

    text = netlist_path.read_text()
    start = text.index(verilog_net(victim) + " (")
    end = text.index(";", start)
    statement = text[start:end]
    cut = statement.replace(f".SI({verilog_net(old)})", f".SI({verilog_net(new)})")
    if cut == statement:
        print(f"CASE FAIL: no SI connection {old} found on {victim}")
        return 1
    cut_netlist = out / "aoa_top.v"
    cut_netlist.write_text(text[:start] + cut + text[end:])
    print(f"cut: chain {args.chain}, flop {middle} of {len(flops)} ({scan_shift.plain(victim)}), "
          f"SI from {old} to {new}")

    result = subprocess.run(
        ["make", "--no-print-directory", "scan_check", f"BUILD={build}",
         f"SCAN_NETLIST={cut_netlist}", f"SCAN_DIR={out}"],
        cwd=REPOSITORY, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = [line for line in result.stdout.splitlines() if not line.startswith(("python3", "\t"))]
    print("\n".join(lines))

    if result.returncode != 0 and any(re.match(r"^SCAN CHECK FAIL", line) for line in lines):
        print("CASE PASS: the scan check failed on the cut chain")
        return 0
    print("CASE FAIL: the scan check did not fail on the cut chain")
    return 1


if __name__ == "__main__":
    sys.exit(main())
