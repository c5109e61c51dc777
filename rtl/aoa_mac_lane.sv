// ============================================================================
// aoa_mac_lane.sv   Complex multiply-accumulate lane with result shift stage
// ============================================================================

module aoa_mac_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_second,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_odd,
  input  logic        in_emit,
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
  logic complex_second;
  logic result_ready;
  logic pair_ready;
  logic held_valid;
  logic emit;
  logic shift_valid;

  logic pipeline_enable;
  logic coefficient_enable;
  logic even_enable;
  logic odd_enable;
  logic hold_enable;
  logic shift_enable;
  logic pipeline_clk;
  logic coefficient_clk;
  logic even_clk;
  logic odd_clk;
  logic hold_clk;
  logic shift_clk;

  assign emit               = in_emit & held_valid;
  assign pipeline_enable    = rst | in_valid | operand_valid | partial_valid | product_valid
                            | accumulate | result_ready;
  // The second product of a pair uses the coefficient already held
  assign coefficient_enable = rst | (in_valid & !in_second);
  assign even_enable        = rst | (accumulate & !complex_second);
  assign odd_enable         = rst | (accumulate & complex_second);
  assign hold_enable        = rst | pair_ready | emit;
  assign shift_enable       = rst | result_ready | emit | shift_valid | chain_in[46];

  aoa_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  aoa_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_enable),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  aoa_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_enable),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  aoa_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd_enable),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  aoa_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  aoa_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  gates_open_in_reset: assert property (
    @(posedge clk) rst |-> (pipeline_enable && coefficient_enable && even_enable && odd_enable
                            && hold_enable && shift_enable)
  );

  // --------------------------------------------------------------------------
  // Multiply pipeline (edges 2 to 5)
  // --------------------------------------------------------------------------

  logic        [7:0]  operand_coef_re;
  logic        [7:0]  operand_coef_im;
  logic        [7:0]  operand_tap_re;
  logic        [7:0]  operand_tap_im;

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
      pair_ready    <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      accumulate    <= product_valid;
      result_ready  <= accumulate & complex_last;
      pair_ready    <= accumulate & complex_last & complex_second;
    end
  end

  assign carry_save_re_re = product_carry_save(operand_coef_re, operand_tap_re);
  assign carry_save_im_im = product_carry_save(operand_coef_im, operand_tap_im);
  assign carry_save_re_im = product_carry_save(operand_coef_re, operand_tap_im);
  assign carry_save_im_re = product_carry_save(operand_coef_im, operand_tap_re);

  always_ff @(posedge coefficient_clk) begin
    operand_coef_re <= in_coef[7:0];
    operand_coef_im <= in_coef[15:8];
  end

  always_ff @(posedge pipeline_clk) begin
    // Operand registers
    operand_tap_re <= in_tap[7:0];
    operand_tap_im <= in_tap[15:8];

    // Partial products compressed
    partial_sum_re_re   <= carry_save_re_re[14:0];
    partial_sum_im_im   <= carry_save_im_im[14:0];
    partial_sum_re_im   <= carry_save_re_im[14:0];
    partial_sum_im_re   <= carry_save_im_re[14:0];
    partial_carry_re_re <= carry_save_re_re[25:15];
    partial_carry_im_im <= carry_save_im_im[25:15];
    partial_carry_re_im <= carry_save_re_im[25:15];
    partial_carry_im_re <= carry_save_im_re[25:15];

    // Four 16-bit products
    product_re_re <= {1'b0, partial_sum_re_re} + {partial_carry_re_re, 5'd0} + 16'h8000;
    product_im_im <= {1'b0, partial_sum_im_im} + {partial_carry_im_im, 5'd0} + 16'h8000;
    product_re_im <= {1'b0, partial_sum_re_im} + {partial_carry_re_im, 5'd0} + 16'h8000;
    product_im_re <= {1'b0, partial_sum_im_re} + {partial_carry_im_re, 5'd0} + 16'h8000;

    // Complex product, with the antenna and bin marks that the coefficient
    // path sends aligned with the products
    complex_first  <= in_first;
    complex_last   <= in_last;
    complex_second <= in_odd;
    complex_i      <= {product_re_re[15], product_re_re} - {product_im_im[15], product_im_im};
    complex_q      <= {product_re_im[15], product_re_im} + {product_im_re[15], product_im_re};
  end

  // --------------------------------------------------------------------------
  // Accumulators (edge 6)
  // --------------------------------------------------------------------------

  // The even delay bin of a pair takes the first product of each antenna and
  // the odd bin the second. Each bank closes its loop in one cycle.
  logic signed [22:0] even_i;
  logic signed [22:0] even_q;
  logic signed [22:0] odd_i;
  logic signed [22:0] odd_q;
  logic signed [22:0] base_i;
  logic signed [22:0] base_q;
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;

  always_comb begin
    if (complex_first) begin
      base_i = '0;
      base_q = '0;
    end else if (complex_second) begin
      base_i = odd_i;
      base_q = odd_q;
    end else begin
      base_i = even_i;
      base_q = even_q;
    end
  end

  assign sum_i = base_i + {{6{complex_i[16]}}, complex_i};
  assign sum_q = base_q + {{6{complex_q[16]}}, complex_q};

  always_ff @(posedge even_clk) begin
    even_i <= sum_i;
    even_q <= sum_q;
  end

  always_ff @(posedge odd_clk) begin
    odd_i <= sum_i;
    odd_q <= sum_q;
  end

  // --------------------------------------------------------------------------
  // Odd result hold
  // --------------------------------------------------------------------------

  // The odd bin's result of a pair waits here for the sequencer's emit pulse,
  // until the even batch has left the power unit's line
  logic [45:0] held_data;

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= pair_ready;
    end
  end

  always_ff @(posedge hold_clk) begin
    if (pair_ready) begin
      held_data <= {odd_i, odd_q};
    end
  end

  // --------------------------------------------------------------------------
  // Result shift stage
  // --------------------------------------------------------------------------

  logic [45:0] shift_data;

  // The banks are read one edge after the last antenna, while the even bank
  // may already take antenna 0 of the next pair at that same edge
  always_ff @(posedge shift_clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= result_ready | emit | chain_in[46];
    end
  end

  always_ff @(posedge shift_clk) begin
    if (result_ready) begin
      shift_data <= {even_i, even_q};
    end else if (emit) begin
      shift_data <= held_data;
    end else begin
      shift_data <= chain_in[45:0];
    end
  end

  assign chain_out = {shift_valid, shift_data};

  // Checked only while rst is known low, not from an unknown start
  no_chain_overrun: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !((result_ready || emit) && chain_in[46])
  );

  no_hold_overrun: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(pair_ready && held_valid)
  );

endmodule
