// ============================================================================
// aoa_coef_path.sv   Coefficient bank select and delivery to the lanes
// ============================================================================

module aoa_coef_path #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [2047:0]         bank_data,
  input  logic [3:0]            rd_group,
  input  logic                  mac_valid,
  input  logic                  mac_first,
  input  logic                  mac_last,
  output logic [LANES*16-1:0]   lane_coef,
  output logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0]      lane_first,
  output logic [LANES-1:0]      lane_last
);

  // Beam groups per symbol
  localparam int GROUPS = 128 / LANES;

  // --------------------------------------------------------------------------
  // Lane count check
  // --------------------------------------------------------------------------

  // Elaboration stops on the missing module for any other lane count
  if (LANES != 8 && LANES != 16) begin : u_lanes_check
    aoa_lanes_must_be_8_or_16 u_lanes_must_be_8_or_16 ();
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gate_enable;
  logic gated_clk;

  assign gate_enable = rst | mac_valid | lane_valid[0];

  aoa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  gate_open_in_reset: assert property (@(posedge clk) rst |-> gate_enable);

  // --------------------------------------------------------------------------
  // Edge 1 registers, one copy per lane
  // --------------------------------------------------------------------------

  // Each lane owns its group select, one-hot, so that a select bit drives only
  // the 16 bits of its own lane across the array
  logic [GROUPS-1:0] lane_select [LANES];
  logic [GROUPS-1:0] group_decoded;

  always_comb begin
    group_decoded = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_decoded[group] = (rd_group == 4'(group));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {LANES{mac_valid}};
    end
  end

  always_ff @(posedge gated_clk) begin
    lane_first <= {LANES{mac_first}};
    lane_last  <= {LANES{mac_last}};
    for (int lane = 0; lane < LANES; lane++) begin
      lane_select[lane] <= group_decoded;
    end
  end

  // --------------------------------------------------------------------------
  // Bank and slice select
  // --------------------------------------------------------------------------

  // Beam b = g * LANES + l sits at bank_data[16 b +: 16], bank b / 16, slice
  // b mod 16
  always_comb begin
    lane_coef = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        lane_coef[16*lane +: 16] = lane_coef[16*lane +: 16]
                                 | (bank_data[16*(group*LANES + lane) +: 16] & {16{lane_select[lane][group]}});
      end
    end
  end

endmodule
