// ============================================================================
// aoa_reset_sync.sv   Reset capture and synchronizer
// ============================================================================

module aoa_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out,
  output logic rst_early
);

  logic capture1;
  logic capture2;
  logic settle1;
  logic settle2;

  // Asynchronous capture, so that a pulse shorter than a clock period is seen
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      capture1 <= 1'b0;
      capture2 <= 1'b0;
    end else begin
      capture1 <= 1'b1;
      capture2 <= capture1;
    end
  end

  // Two ordinary stages, so that assertion also reaches the logic on a clock
  // edge and never inside a clock gate's or RAM's setup window
  always_ff @(posedge clk) begin
    settle1 <= capture2;
    settle2 <= settle1;
  end

  // In scan mode the port reset is added to the synchronized one. A mux here
  // was built with a redundant term that joined rst_in_n to the logic even
  // with scan_mode low, and this form has none.
  assign rst_out = !settle2 | (scan_mode & !rst_in_n);

  // One edge ahead of rst_out, for port handshake registers that must be low
  // exactly while the logic behind them is in reset
  assign rst_early = !settle1 | (scan_mode & !rst_in_n);

endmodule
