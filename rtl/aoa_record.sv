// ============================================================================
// aoa_record.sv   Record stream output register slice
// ============================================================================

module aoa_record (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  // Finished record from the peak unit
  input  logic         record_valid,
  input  logic [127:0] record_data,
  output logic         record_ready,

  // Record stream
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,

  // Events
  output logic         ev_record,
  output logic         ev_abort,
  output logic         ev_saturated
);

  logic slice_valid;
  logic taken;
  logic load;
  logic load_enable;
  logic load_clk;

  // The slice loads only when empty, so rec_ready reaches the valid flag
  // alone and never the 128 data enables.
  assign record_ready = !slice_valid;
  assign load         = record_valid && !slice_valid;

  // The valid flag is reset one edge ahead of the logic, so it is low
  // exactly while the unit is in reset and never reaches the port through
  // the reset tree.
  assign rec_valid = slice_valid;
  assign taken     = rec_valid && rec_ready;

  always_ff @(posedge clk) begin
    if (rst_early) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= load || (slice_valid && !rec_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_record    <= 1'b0;
      ev_abort     <= 1'b0;
      ev_saturated <= 1'b0;
    end else begin
      ev_record    <= taken;
      ev_abort     <= taken && rec_data[16];
      ev_saturated <= taken && rec_data[17];
    end
  end

  assign load_enable = load || rst;

  aoa_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (rst) begin
      rec_data <= '0;
    end else begin
      rec_data <= record_data;
    end
  end

  load_gate_open_in_reset: assert property (@(posedge clk) rst |-> load_enable);

endmodule
