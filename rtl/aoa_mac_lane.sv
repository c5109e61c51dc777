// ============================================================================
// aoa_mac_lane.sv   Complex multiply-accumulate lane with result shift stage
// ============================================================================

module aoa_mac_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [15:0] in_coef,
  input  logic [15:0] in_tap,
  input  logic [46:0] chain_in,
  output logic [46:0] chain_out
);

  // --------------------------------------------------------------------------
  // Carry-save arithmetic
  // --------------------------------------------------------------------------

  // 3:2 compressor on whole words, carry word returned in the upper half
  function automatic logic [31:0] compress(
    input logic [15:0] first,
    input logic [15:0] second,
    input logic [15:0] third
  );
    logic [15:0] sum;
    logic [15:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Signed 8 x 8 product less 2^15, modulo 2^16, as carry bits 15 to 5 and
  // sum bits 14 to 0. The Baugh-Wooley rows invert the terms of negative
  // weight and take 2^15 + 2^8 instead of sign extension, so every row stays
  // eight bits wide. The 2^15 is added after the tree, which leaves sum bit 15
  // and carry bits 4 to 0 at zero for every input.
  function automatic logic [25:0] product_carry_save(
    input logic [7:0] multiplicand,
    input logic [7:0] multiplier
  );
    logic [15:0] rows [8];
    logic [31:0] level1a;
    logic [31:0] level1b;
    logic [31:0] level2a;
    logic [31:0] level2b;
    logic [31:0] level3;
    // Only the bits that can be nonzero are returned
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] level4;
    /* verilator lint_on UNUSEDSIGNAL */

    for (int j = 0; j < 8; j++) begin
      rows[j] = '0;
      for (int i = 0; i < 8; i++) begin
        rows[j][i + j] = (multiplicand[i] & multiplier[j]) ^ ((i == 7) ^ (j == 7));
      end
    end
    rows[0][8] = 1'b1;

    // Eight rows to two in four levels
    level1a = compress(rows[0], rows[1], rows[2]);
    level1b = compress(rows[3], rows[4], rows[5]);
    level2a = compress(level1a[15:0], level1a[31:16], level1b[15:0]);
    level2b = compress(level1b[31:16], rows[6], rows[7]);
    level3  = compress(level2a[15:0], level2a[31:16], level2b[15:0]);
    level4  = compress(level3[15:0], level3[31:16], level2b[31:16]);
    return {level4[31:21], level4[14:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic operand_valid;
  logic partial_valid;
  logic product_valid;
  logic accumulate;
  logic result_ready;
  logic shift_valid;

  logic pipeline_enable;
  logic accumulator_enable;
  logic shift_enable;
  logic pipeline_clk;
  logic accumulator_clk;
  logic shift_clk;

  assign pipeline_enable    = rst | in_valid | operand_valid | partial_valid | product_valid
                            | accumulate | result_ready;
  assign accumulator_enable = rst | accumulate;
  assign shift_enable       = rst | result_ready | shift_valid | chain_in[46];

  aoa_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  aoa_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  aoa_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  gates_open_in_reset: assert property (
    @(posedge clk) rst |-> (pipeline_enable && accumulator_enable && shift_enable)
  );

  // --------------------------------------------------------------------------
  // Multiply pipeline (edges 2 to 5)
  // --------------------------------------------------------------------------

  logic               operand_first;
  logic               operand_last;
  logic        [7:0]  operand_coef_re;
  logic        [7:0]  operand_coef_im;
  logic        [7:0]  operand_tap_re;
  logic        [7:0]  operand_tap_im;

  logic               partial_first;
  logic               partial_last;
  logic        [25:0] carry_save_re_re;
  logic        [25:0] carry_save_im_im;
  logic        [25:0] carry_save_re_im;
  logic        [25:0] carry_save_im_re;
  logic        [14:0] partial_sum_re_re;
  logic        [14:0] partial_sum_im_im;
  logic        [14:0] partial_sum_re_im;
  logic        [14:0] partial_sum_im_re;
  logic        [10:0] partial_carry_re_re;
  logic        [10:0] partial_carry_im_im;
  logic        [10:0] partial_carry_re_im;
  logic        [10:0] partial_carry_im_re;

  logic               product_first;
  logic               product_last;
  logic        [15:0] product_re_re;
  logic        [15:0] product_im_im;
  logic        [15:0] product_re_im;
  logic        [15:0] product_im_re;

  logic               complex_first;
  logic               complex_last;
  logic signed [16:0] complex_i;
  logic signed [16:0] complex_q;

  // Valid chain
  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      accumulate    <= 1'b0;
      result_ready  <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      accumulate    <= product_valid;
      result_ready  <= accumulate & complex_last;
    end
  end

  assign carry_save_re_re = product_carry_save(operand_coef_re, operand_tap_re);
  assign carry_save_im_im = product_carry_save(operand_coef_im, operand_tap_im);
  assign carry_save_re_im = product_carry_save(operand_coef_re, operand_tap_im);
  assign carry_save_im_re = product_carry_save(operand_coef_im, operand_tap_re);

  always_ff @(posedge pipeline_clk) begin
    // Operand registers
    operand_first   <= in_first;
    operand_last    <= in_last;
    operand_coef_re <= in_coef[7:0];
    operand_coef_im <= in_coef[15:8];
    operand_tap_re  <= in_tap[7:0];
    operand_tap_im  <= in_tap[15:8];

    // Partial products compressed
    partial_first       <= operand_first;
    partial_last        <= operand_last;
    partial_sum_re_re   <= carry_save_re_re[14:0];
    partial_sum_im_im   <= carry_save_im_im[14:0];
    partial_sum_re_im   <= carry_save_re_im[14:0];
    partial_sum_im_re   <= carry_save_im_re[14:0];
    partial_carry_re_re <= carry_save_re_re[25:15];
    partial_carry_im_im <= carry_save_im_im[25:15];
    partial_carry_re_im <= carry_save_re_im[25:15];
    partial_carry_im_re <= carry_save_im_re[25:15];

    // Four 16-bit products
    product_first <= partial_first;
    product_last  <= partial_last;
    product_re_re <= {1'b0, partial_sum_re_re} + {partial_carry_re_re, 5'd0} + 16'h8000;
    product_im_im <= {1'b0, partial_sum_im_im} + {partial_carry_im_im, 5'd0} + 16'h8000;
    product_re_im <= {1'b0, partial_sum_re_im} + {partial_carry_re_im, 5'd0} + 16'h8000;
    product_im_re <= {1'b0, partial_sum_im_re} + {partial_carry_im_re, 5'd0} + 16'h8000;

    // Complex product
    complex_first <= product_first;
    complex_last  <= product_last;
    complex_i     <= {product_re_re[15], product_re_re} - {product_im_im[15], product_im_im};
    complex_q     <= {product_re_im[15], product_re_im} + {product_im_re[15], product_im_re};
  end

  // --------------------------------------------------------------------------
  // Accumulators (edge 6)
  // --------------------------------------------------------------------------

  logic signed [22:0] accumulator_i;
  logic signed [22:0] accumulator_q;

  always_ff @(posedge accumulator_clk) begin
    if (complex_first) begin
      accumulator_i <= {{6{complex_i[16]}}, complex_i};
      accumulator_q <= {{6{complex_q[16]}}, complex_q};
    end else begin
      accumulator_i <= accumulator_i + {{6{complex_i[16]}}, complex_i};
      accumulator_q <= accumulator_q + {{6{complex_q[16]}}, complex_q};
    end
  end

  // --------------------------------------------------------------------------
  // Result shift stage
  // --------------------------------------------------------------------------

  logic [45:0] shift_data;

  // The accumulators are read one edge after the last antenna, while they may
  // already take antenna 0 of the next delay bin at that same edge
  always_ff @(posedge shift_clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= result_ready | chain_in[46];
    end
  end

  always_ff @(posedge shift_clk) begin
    if (result_ready) begin
      shift_data <= {accumulator_i, accumulator_q};
    end else begin
      shift_data <= chain_in[45:0];
    end
  end

  assign chain_out = {shift_valid, shift_data};

  // Checked only while rst is known low, not from an unknown start
  no_chain_overrun: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(result_ready && chain_in[46])
  );

endmodule
