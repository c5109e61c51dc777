// ============================================================================
// aoa_coef_path.sv   Coefficient bank select and delivery to the lanes
// ============================================================================

module aoa_coef_path #(
  parameter int LANES = 20
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [2047:0]         bank_data,
  input  logic [3:0]            rd_group,
  input  logic                  mac_valid,
  input  logic                  mac_first,
  input  logic                  mac_last,
  input  logic                  mac_second,
  input  logic                  mac_emit,
  output logic [LANES*16-1:0]   lane_coef,
  output logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0]      lane_second,
  output logic [LANES-1:0]      lane_first,
  output logic [LANES-1:0]      lane_last,
  output logic [LANES-1:0]      lane_odd,
  output logic [LANES-1:0]      lane_emit
);

  // Beam groups per symbol, the last one partial unless LANES divides 128
  localparam int GROUPS = (128 + LANES - 1) / LANES;

  // --------------------------------------------------------------------------
  // Lane count check
  // --------------------------------------------------------------------------

  // Elaboration stops on the missing module for any other lane count. These
  // four values meet the symbol cycle goal with every group in at most two
  // steering banks.
  if (LANES != 16 && LANES != 17 && LANES != 18 && LANES != 20) begin : u_lanes_check
    aoa_lanes_must_be_16_17_18_or_20 u_lanes_must_be_16_17_18_or_20 ();
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic [2:0] valid_delay;
  logic       gate_enable;
  logic       gated_clk;

  assign gate_enable = rst | mac_valid | (|valid_delay) | mac_emit | lane_emit[0];

  aoa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  gate_open_in_reset: assert property (@(posedge clk) rst |-> gate_enable);

  // --------------------------------------------------------------------------
  // Edge 1 registers
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0] group_decoded;
  logic [LANES-1:0]  lane_has_beam;

  always_comb begin
    group_decoded = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_decoded[group] = (rd_group == 4'(group));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lane_valid <= '0;
      lane_emit  <= '0;
    end else begin
      lane_valid <= {LANES{mac_valid}} & lane_has_beam;
      lane_emit  <= {LANES{mac_emit}};
    end
  end

  always_ff @(posedge gated_clk) begin
    lane_second <= {LANES{mac_second}};
  end

  // --------------------------------------------------------------------------
  // Antenna and bin marks (edges 1 to 4)
  // --------------------------------------------------------------------------

  // The accumulators need the first and last antenna and the bin of each
  // product. One shared delay line brings them to the products' edge, so the
  // lanes register them only once.
  logic [2:0] first_delay;
  logic [2:0] last_delay;
  logic [2:0] odd_delay;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], mac_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    first_delay <= {first_delay[1:0], mac_first};
    last_delay  <= {last_delay[1:0], mac_last};
    odd_delay   <= {odd_delay[1:0], mac_second};
    lane_first  <= {LANES{first_delay[2]}};
    lane_last   <= {LANES{last_delay[2]}};
    lane_odd    <= {LANES{odd_delay[2]}};
  end

  // --------------------------------------------------------------------------
  // Bank and slice select, one copy per lane
  // --------------------------------------------------------------------------

  // Lane l serves beam b = g * LANES + l in every group g with b below 128.
  // The beam sits at bank_data[16 b +: 16], slice b mod 16 of bank b / 16.
  // Each lane owns its one-hot select, so that a select bit drives only the
  // 16 bits of its own lane across the array.
  for (genvar lane = 0; lane < LANES; lane++) begin : u_select
    localparam int TERMS = (128 - lane + LANES - 1) / LANES;

    logic [TERMS-1:0] select;
    logic [15:0]      coef;

    always_ff @(posedge gated_clk) begin
      select <= group_decoded[TERMS-1:0];
    end

    always_comb begin
      coef = '0;
      for (int group = 0; group < TERMS; group++) begin
        coef = coef | (bank_data[16*(group*LANES + lane) +: 16] & {16{select[group]}});
      end
    end

    assign lane_coef[16*lane +: 16] = coef;
    assign lane_has_beam[lane]      = |group_decoded[TERMS-1:0];
  end

endmodule
