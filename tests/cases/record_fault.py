#!/usr/bin/env python3
# ============================================================================
# record_fault.py   Record peak shift faults for the bench and model checks
# ============================================================================

import pathlib
import sys

# Each fault replaces pieces of text in one file of the record copy. A text
# that is missing, or found more than once, is an error, so that a changed
# source never leaves a fault unplanted.
DESIGN_FAULTS = {
    "id_old": (
        "ID reads the release 1.2 value",
        "aoa_ahb_regs.sv",
        "32'h414F_4103",
        "32'h414F_4102",
    ),
    "record_shift_lost": (
        "the record's peak shift field stays 0",
        "aoa_peak.sv",
        "hold_next[31:28]   = ue_thresh[11:8];",
        "hold_next[31:28]   = 4'd0;",
    ),
    "record_shift_bit0_lost": (
        "the record's peak shift loses its bit 0",
        "aoa_peak.sv",
        "hold_next[31:28]   = ue_thresh[11:8];",
        "hold_next[31:28]   = {ue_thresh[11:9], 1'b0};",
    ),
    "record_shift_in_abort": (
        "an aborted record carries the peak shift of the search before",
        "aoa_peak.sv",
        "      hold_next[27:24] = job_exponent;\n",
        "      hold_next[27:24] = job_exponent;\n      hold_next[31:28] = ue_thresh[11:8];\n",
    ),
    "record_shift_applied": (
        "the record presents the peak shift that the core has applied",
        "aoa_top.sv",
        [("    .rec_data     (rec_data),", "    .rec_data     (rec_slice_data),"),
         ("  logic [11:0]          cfg_thresh;\n",
          "  logic [11:0]          cfg_thresh;\n  logic [127:0]         rec_slice_data;\n"
          "  assign rec_data = {rec_slice_data[127:32], cfg_thresh[11:8], rec_slice_data[27:0]};\n")],
    ),
    "record_shift_in_slice": (
        "a core reset leaves the record slice's peak shift bits as they were",
        "aoa_record.sv",
        "      rec_data <= '0;",
        "      rec_data <= {rec_data[127:32] & 96'd0, rec_data[31:28], 28'd0};",
    ),
}

MODEL_FAULTS = {
    "model_record_no_shift": (
        "the model's record leaves the peak shift at 0",
        "      r.peak_shift  = shift[3:0];",
        "      r.peak_shift  = 0;",
    ),
    "model_record_abort_shift": (
        "the model's aborted records carry the peak shift in force",
        "      r.exponent = exponent[3:0];\n      records.push_back(r);",
        "      r.exponent = exponent[3:0];\n      r.peak_shift = thresh >> 8;\n      records.push_back(r);",
    ),
    "model_record_shift_now": (
        "the model's record takes the peak shift in force at the UE's last symbol",
        "        r            = search(ue_thresh);\n",
        "        r            = search(ue_thresh);\n        r.peak_shift = thresh >> 8;\n",
    ),
    "model_record_factor_bits": (
        "the model's record takes THRESH[7:4] as the peak shift",
        "      r.peak_shift  = shift[3:0];",
        "      r.peak_shift  = (thresh_value >> 4) & 'hF;",
    ),
    "model_record_shift_low": (
        "the model's record keeps three bits of the peak shift",
        "      r.peak_shift  = shift[3:0];",
        "      r.peak_shift  = shift[2:0];",
    ),
}


def plant(name, out_dir, files, file_name, changes):
    copies = []
    planted = 0
    for path in files:
        source = pathlib.Path(path)
        text = source.read_text()
        if source.name == file_name:
            for old, new in changes:
                if text.count(old) != 1:
                    sys.exit(f"{name}: {file_name} does not hold the text to replace exactly once")
                text = text.replace(old, new)
            planted += 1
        copy = out_dir / source.name
        copy.write_text(text)
        copies.append(copy)
    if planted != 1:
        sys.exit(f"{name}: {file_name} is not among the files")
    return copies


def main():
    faults = {**DESIGN_FAULTS, **MODEL_FAULTS}
    if len(sys.argv) < 4 or sys.argv[1] not in faults:
        sys.exit(f"usage: record_fault.py FAULT OUT_DIR FILE...; faults: {', '.join(faults)}")
    name, out_dir, files = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3:]
    out_dir.mkdir(parents=True, exist_ok=True)
    if name in DESIGN_FAULTS:
        description, file_name, *change = DESIGN_FAULTS[name]
    else:
        description, *change = MODEL_FAULTS[name]
        file_name = "aoa_model_pkg.sv"
    changes = change[0] if len(change) == 1 else [tuple(change)]
    for copy in plant(name, out_dir, files, file_name, changes):
        print(copy)
    print(f"{name}: {description}", file=sys.stderr)


if __name__ == "__main__":
    main()
