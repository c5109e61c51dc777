#!/usr/bin/env python3
# ============================================================================
# threshold_fault.py   Peak shift faults for the bench and model checks
# ============================================================================

import pathlib
import re
import shutil
import sys

# Port faults wrap the design in a new aoa_top that changes what passes on
# the bus, so that they need nothing of the design inside. The wrapper
# follows each AHB data phase and keeps its own copy of THRESH[11:8], which
# it returns on reads where the core was sent another peak shift.
PORT_FAULTS = {
    "id_old": (
        "ID reads the release 1.1 value",
        "assign ahb_hrdata = id_read ? 32'h414F_4101 : core_hrdata;",
    ),
    "thresh_narrow": (
        "THRESH keeps only its 8-bit threshold factor",
        "assign core_hwdata = thresh_write ? ahb_hwdata & ~32'h0F00 : ahb_hwdata;",
    ),
    "shift_lost": (
        "the core is sent a peak shift of 0, while THRESH reads as written",
        "assign core_hwdata = thresh_write ? ahb_hwdata & ~32'h0F00 : ahb_hwdata;\n"
        "assign ahb_hrdata  = thresh_read ? {core_hrdata[31:12], written_shift, core_hrdata[7:0]} : core_hrdata;",
    ),
    "shift_bit3_lost": (
        "the core is sent the peak shift without its bit 3",
        "assign core_hwdata = thresh_write ? ahb_hwdata & ~32'h0800 : ahb_hwdata;\n"
        "assign ahb_hrdata  = thresh_read ? {core_hrdata[31:12], written_shift, core_hrdata[7:0]} : core_hrdata;",
    ),
    "shift_one_less": (
        "the core is sent the peak shift less one, 0 staying 0",
        "assign core_hwdata = !thresh_write || ahb_hwdata[11:8] == 4'd0 ? ahb_hwdata :\n"
        "                     {ahb_hwdata[31:12], ahb_hwdata[11:8] - 4'd1, ahb_hwdata[7:0]};\n"
        "assign ahb_hrdata  = thresh_read ? {core_hrdata[31:12], written_shift, core_hrdata[7:0]} : core_hrdata;",
    ),
    "shift_zero_as_one": (
        "the core is sent a peak shift of 1 where THRESH holds 0",
        "assign core_hwdata = !thresh_write || ahb_hwdata[11:8] != 4'd0 ? ahb_hwdata :\n"
        "                     {ahb_hwdata[31:12], 4'd1, ahb_hwdata[7:0]};\n"
        "assign ahb_hrdata  = thresh_read ? {core_hrdata[31:12], written_shift, core_hrdata[7:0]} : core_hrdata;",
    ),
    "bus_release_write_lost": (
        "a THRESH write in the first cycle after the bus reset is lost",
        "assign core_hsel = ahb_hsel && !(bus_released && thresh_address);",
    ),
    "core_release_write_lost": (
        "a THRESH write in the 16 bus cycles after rst_core_n rises is lost, the first release aside",
        "assign core_hsel = ahb_hsel && !(core_window != 5'd0 && thresh_address);",
    ),
    "busy_late": (
        "STATUS reads config_busy 0 in the two accesses after a write to CTRL, GAIN or THRESH",
        "assign ahb_hrdata = status_read && accesses_after != 2'd3 ? core_hrdata & ~32'h8 : core_hrdata;",
    ),
    "queued_write_lost": (
        "a THRESH write while both tap buffer halves are full never reaches the core",
        "assign core_hsel = ahb_hsel && !(thresh_address && !tap_ready);",
    ),
    "reset_records_counted": (
        "RECORDS counts the records taken while the bus is in reset",
        "assign ahb_hrdata = records_read ? core_hrdata + {16'd0, reset_records} : core_hrdata;",
    ),
}

WRAPPER = """\
// Fault {name}: {description}
module aoa_top #(
  parameter int LANES = 20
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         tap_valid,
  output logic         tap_ready,
  input  logic [63:0]  tap_data,
  input  logic         tap_last,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic        core_hsel;
  logic [31:0] core_hwdata;
  logic [31:0] core_hrdata;
  logic        phase_valid;
  logic        phase_write;
  logic [15:0] phase_address;
  logic [3:0]  written_shift;
  logic        bus_reset_before;
  logic [1:0]  core_reset_sync;
  logic        core_was_up;
  logic [4:0]  core_window;
  logic        thresh_write;
  logic        thresh_read;
  logic        id_read;
  logic        thresh_address;
  logic        bus_released;
  logic        config_write;
  logic        status_read;
  logic        records_read;
  logic [1:0]  accesses_after;
  logic [15:0] reset_records = '0;

  aoa_top_core #(.LANES(LANES)) u_core (
    .*,
    .ahb_hsel   (core_hsel),
    .ahb_hwdata (core_hwdata),
    .ahb_hrdata (core_hrdata)
  );

  // data phase of the bus
  assign thresh_write   = phase_valid && phase_write && phase_address == 16'h000C;
  assign thresh_read    = phase_valid && !phase_write && phase_address == 16'h000C;
  assign id_read        = phase_valid && !phase_write && phase_address == 16'h0000;
  assign thresh_address = ahb_htrans[1] && ahb_hwrite && ahb_haddr == 16'h000C;
  assign config_write   = phase_valid && phase_write && phase_address inside {{16'h0004, 16'h0008, 16'h000C}};
  assign status_read    = phase_valid && !phase_write && phase_address == 16'h0010;
  assign records_read   = phase_valid && !phase_write && phase_address == 16'h001C;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      phase_valid   <= 1'b0;
      written_shift <= 4'd0;
    end else if (ahb_hready) begin
      if (thresh_write) begin
        written_shift <= ahb_hwdata[11:8];
      end
      phase_valid   <= ahb_hsel && ahb_htrans[1];
      phase_write   <= ahb_hwrite;
      phase_address <= ahb_haddr;
    end
  end

  // first cycle after the bus reset, and 16 cycles after a core reset that
  // follows the first release
  always_ff @(posedge clk_fabric) begin
    bus_reset_before <= !rst_fabric_n;
    core_reset_sync  <= {{core_reset_sync[0], rst_core_n}};
    core_was_up      <= rst_fabric_n && (core_was_up || core_reset_sync[1]);
    if (!core_reset_sync[1]) begin
      core_window <= core_was_up ? 5'd16 : 5'd0;
    end else if (core_window != 5'd0) begin
      core_window <= core_window - 5'd1;
    end
  end

  assign bus_released = rst_fabric_n && bus_reset_before;

  // data phases completed since the last configuration write, up to three
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      accesses_after <= 2'd3;
    end else if (ahb_hready && phase_valid) begin
      if (config_write) begin
        accesses_after <= 2'd1;
      end else if (accesses_after != 2'd3) begin
        accesses_after <= accesses_after + 2'd1;
      end
    end
  end

  // records taken while the bus is in reset, from zero at the start
  always @(posedge clk_core) begin
    if (!rst_fabric_n && rec_valid && rec_ready) begin
      reset_records <= reset_records + 16'd1;
    end
  end

{assigns}

endmodule
"""

DEFAULTS = {
    "core_hsel": "assign core_hsel = ahb_hsel;",
    "core_hwdata": "assign core_hwdata = ahb_hwdata;",
    "ahb_hrdata": "assign ahb_hrdata = core_hrdata;",
}

# Model faults replace one piece of text in the patched model package; a
# missing text is an error, so that a changed model does not leave a fault
# unplanted. In the bench a model fault stands for the same fault in the
# design, because the bench compares the two.
MODEL_FAULTS = {
    "model_shift_ignored": (
        "the peak shift has no effect",
        "if (shift != 0 && (peak >> shift) > threshold) begin",
        "if (1'b0 && (peak >> shift) > threshold) begin",
    ),
    "model_shift_replaces": (
        "T' is P >> K even where T is higher",
        "if (shift != 0 && (peak >> shift) > threshold) begin",
        "if (shift != 0) begin",
    ),
    "model_shift_one_more": (
        "T' is P >> (K + 1) where P >> K is above T",
        "threshold = peak >> shift;",
        "threshold = peak >> (shift + 1);",
    ),
    "model_zero_is_peak": (
        "K = 0 gives T' = max(T, P)",
        "if (shift != 0 && (peak >> shift) > threshold) begin",
        "if ((peak >> shift) > threshold) begin",
    ),
    "model_thresh_eight_bits": (
        "the configuration keeps 8 bits of THRESH",
        "thresh = thresh_value & 'hFFF;",
        "thresh = thresh_value & 'hFF;",
    ),
    "model_shift_at_search": (
        "the search takes THRESH as it is at the end of the UE",
        "r            = search(ue_thresh);",
        "r            = search(thresh);",
    ),
    "model_factor_with_shift": (
        "the threshold factor takes the peak shift's bits too",
        "threshold = (noise * (thresh_value & 'hFF)) >> 4;",
        "threshold = (noise * (thresh_value & 'hFFF)) >> 4;",
    ),
    "model_core_reset_shift": (
        "a core reset leaves the peak shift at 0 until THRESH is written",
        "    function void core_reset();\n      ue_open = 0;",
        "    function void core_reset();\n      ue_open = 0;\n      thresh  = thresh & 'hFF;",
    ),
}


# Bench faults replace one piece of text in a copy of the patched bench,
# which stands beside the patched model as tb/. They stand for a design fault
# of the same effect where the bench's model handling is what the check
# relies on.
BENCH_FAULTS = {
    "bench_bus_reset_at_assertion": (
        "the bench's model takes the reset configuration when the bus reset is asserted",
        "aoa_tb_runs.svh",
        "        @(posedge vif.clk_fabric);\n      end\n      fabric_resets++;",
        "        @(posedge vif.clk_fabric);\n      end\n      model.set_config(GAIN_RESET, THRESH_RESET);\n"
        "      fabric_resets++;",
    ),
}


def port_fault(name, out_dir, files):
    description, body = PORT_FAULTS[name]
    copies = []
    declared = 0
    for path in files:
        source = pathlib.Path(path)
        text = source.read_text()
        if source.name != "aoa_model_pkg.sv":
            text, count = re.subn(r"\bmodule\s+aoa_top\b", "module aoa_top_core", text)
            declared += count
        copy = out_dir / source.name
        copy.write_text(text)
        copies.append(copy)
    if declared != 1:
        sys.exit(f"{name}: module aoa_top declared {declared} times in the RTL, expected once")

    assigns = []
    for signal, default in DEFAULTS.items():
        if f"assign {signal} " not in body:
            assigns.append("  " + default)
    assigns += ["  " + line for line in body.splitlines()]
    wrapper = out_dir / "aoa_top_fault.sv"
    wrapper.write_text(WRAPPER.format(name=name, description=description, assigns="\n".join(assigns)))

    # the wrapper goes in before the model, which the bench files follow
    models = [copy for copy in copies if copy.name == "aoa_model_pkg.sv"]
    rtl = [copy for copy in copies if copy.name != "aoa_model_pkg.sv"]
    return rtl + [wrapper] + models


def model_fault(name, out_dir, files):
    description, old, new = MODEL_FAULTS[name]
    copies = []
    planted = 0
    for path in files:
        source = pathlib.Path(path)
        text = source.read_text()
        if source.name == "aoa_model_pkg.sv":
            if text.count(old) != 1:
                sys.exit(f"{name}: the model does not hold '{old}' exactly once")
            text = text.replace(old, new)
            planted += 1
        copy = out_dir / source.name
        copy.write_text(text)
        copies.append(copy)
    if planted != 1:
        sys.exit(f"{name}: no model package among the files")
    return copies


def bench_fault(name, out_dir, files):
    description, file_name, old, new = BENCH_FAULTS[name]
    packages = [pathlib.Path(path) for path in files if pathlib.Path(path).name == "aoa_model_pkg.sv"]
    if len(packages) != 1:
        sys.exit(f"{name}: expected one model package among the files")
    bench = out_dir / "tb"
    shutil.rmtree(bench, ignore_errors=True)
    shutil.copytree(packages[0].parent.parent / "tb", bench)
    target = bench / file_name
    text = target.read_text()
    if text.count(old) != 1:
        sys.exit(f"{name}: {file_name} does not hold the text to replace exactly once")
    target.write_text(text.replace(old, new))
    return [pathlib.Path(path) for path in files]


def main():
    faults = {**PORT_FAULTS, **MODEL_FAULTS, **BENCH_FAULTS}
    if len(sys.argv) < 4 or sys.argv[1] not in faults:
        sys.exit(f"usage: threshold_fault.py FAULT OUT_DIR FILE...; faults: {', '.join(faults)}")
    name, out_dir, files = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3:]
    out_dir.mkdir(parents=True, exist_ok=True)
    if name in PORT_FAULTS:
        copies = port_fault(name, out_dir, files)
    elif name in MODEL_FAULTS:
        copies = model_fault(name, out_dir, files)
    else:
        copies = bench_fault(name, out_dir, files)
    for copy in copies:
        print(copy)
    description = faults[name][0]
    print(f"{name}: {description}", file=sys.stderr)


if __name__ == "__main__":
    main()
