#!/usr/bin/env python3
# ============================================================================
# probe_fault.py   RTL copies with one clock gate or map fault each
# ============================================================================

import pathlib
import sys

# Each fault replaces one piece of text in one RTL file; a missing text is an
# error, so that a changed design does not leave a fault unplanted
FAULTS = {
    "power_gate_open": (
        "the power unit's control clock gate held open",
        "rtl/aoa_power.sv",
        "assign control_enable = rst |",
        "assign control_enable = 1'b1 | rst |",
    ),
    "shift_gate_open": (
        "every lane's shift gate open whenever its stage is empty",
        "rtl/aoa_mac_lane.sv",
        "| shift_valid |",
        "| !shift_valid |",
    ),
    "shift_gate_busy": (
        "every lane's shift gate open while the lane accumulates",
        "rtl/aoa_mac_lane.sv",
        "shift_enable       = rst | result_ready | emit | shift_valid | chain_in[46];",
        "shift_enable       = rst | result_ready | emit | shift_valid | chain_in[46] | accumulate;",
    ),
    "steering_extra_bank": (
        "the last group reading steering bank 6 beside bank 7",
        "rtl/aoa_steer_store.sv",
        "(rd_group == 4'(LAST_GROUP)) ? 5'd7 :",
        "(rd_group == 4'(LAST_GROUP)) ? 5'd6 :",
    ),
    "map_cell": (
        "bit 0 of slice 0 inverted in every map line written at delay 5",
        "rtl/aoa_power.sv",
        ".write_data (line[256*(bank % 2) +: 256]),",
        ".write_data (line[256*(bank % 2) +: 256] ^ {255'd0, map_address == 6'd5}),",
    ),
}


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in FAULTS:
        raise SystemExit("usage: probe_fault.py {%s} OUT_DIR RTL_FILE..." % "|".join(FAULTS))
    name, out_dir, files = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3:]
    description, target, text, replacement = FAULTS[name]
    if target not in files:
        raise SystemExit(f"{name}: {target} is not among the RTL files")

    out_dir.mkdir(parents=True, exist_ok=True)
    for file in files:
        source = pathlib.Path(file).read_text()
        if file == target:
            if source.count(text) != 1:
                raise SystemExit(f"{name}: '{text}' found {source.count(text)} times in {target}, expected once")
            source = source.replace(text, replacement)
        copy = out_dir / pathlib.Path(file).name
        copy.write_text(source)
        print(copy)
    print(f"{name}: {description}", file=sys.stderr)


if __name__ == "__main__":
    main()
