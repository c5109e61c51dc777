// ============================================================================
// clock_gate_cell.sv   Behavioural model of the kit's clock gate cell
// ============================================================================

`timescale 1ns/1ps

// Used only by the four-state runs. The enable is held by a latch that is
// open while the clock is low, as in the cell, so an unknown enable gives an
// unknown gated clock.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_held;

  always_latch begin
    if (!CLK) begin
      enable_held = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule
