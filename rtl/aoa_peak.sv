// ============================================================================
// aoa_peak.sv   Map scan, first path, interpolation, record
// ============================================================================

module aoa_peak (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Jobs from the sequencer
  input  logic         job_valid,
  input  logic         job_abort,
  input  logic [15:0]  job_ue_id,
  input  logic [2:0]   job_symbols,
  input  logic [3:0]   job_exponent,
  input  logic         job_saturated,
  input  logic [7:0]   job_thresh,
  output logic         job_ready,
  output logic         map_done,
  output logic         busy,

  // Map reads, edge-0 registers
  output logic         peak_rd_enable,
  output logic [2:0]   peak_rd_bank,
  output logic [5:0]   peak_rd_address,
  input  logic [255:0] peak_rd_data,

  // Finished record
  output logic         record_valid,
  output logic [127:0] record_data,
  input  logic         record_ready
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    SETTLE,
    WALK,
    NEIGHBOUR,
    FLUSH,
    DIVIDE,
    FINISH
  } state_t;

  localparam logic [2:0] TAG_WALK = 3'd7;

  state_t        state;
  logic          start_search;
  logic          start_abort;

  // UE of the job
  logic [15:0]   ue_id;
  logic [2:0]    ue_symbols;
  logic [3:0]    ue_exponent;
  logic          ue_saturated;
  logic [7:0]    ue_thresh;

  // Read issue, edge 0
  logic          read_valid;
  logic          read_scan;
  logic [3:0]    read_slice;
  logic [2:0]    read_tag;
  logic [8:0]    scan_line;
  logic [5:0]    walk_delay;
  logic [2:0]    neighbour;
  logic [6:0]    neighbour_beam;
  logic [5:0]    neighbour_delay;

  // Edge 1, the RAM takes the address
  logic          ram_valid;
  logic          ram_scan;
  logic [2:0]    ram_bank;
  logic [5:0]    ram_address;
  logic [3:0]    ram_slice;
  logic [2:0]    ram_tag;

  // Edge 2, map word registered
  logic          word_valid;
  logic          word_scan;
  logic [2:0]    word_bank;
  logic [5:0]    word_address;
  logic [3:0]    word_slice;
  logic [2:0]    word_tag;
  logic [255:0]  word;
  logic          word_enable;
  logic          word_clk;
  logic [15:0]   cell_in   [16];

  // Edge 3, group maxima and sums, or one selected cell
  logic          compare_valid;
  logic          compare_scan;
  logic [2:0]    compare_bank;
  logic [5:0]    compare_address;
  logic [2:0]    compare_tag;
  logic [15:0]   group_value      [4];
  logic [1:0]    group_index      [4];
  logic [17:0]   group_sum        [4];
  logic [15:0]   group_value_next [4];
  logic [1:0]    group_index_next [4];
  logic [17:0]   group_sum_next   [4];
  logic [15:0]   cell_value;
  logic          compare_enable;
  logic          compare_clk;

  // Edge 4, line maximum and sum
  logic          line_valid;
  logic [15:0]   line_value;
  logic [6:0]    line_beam;
  logic [5:0]    line_delay;
  logic [19:0]   line_sum;
  logic [15:0]   line_value_next;
  logic [3:0]    line_slice_next;
  logic [19:0]   line_sum_next;
  logic          line_enable;
  logic          line_clk;

  // Edge 5, running peak and noise sum
  logic [15:0]   peak_value;
  logic [6:0]    peak_beam;
  logic [5:0]    peak_delay;
  logic [28:0]   total;
  logic          replace;

  // Threshold
  logic [15:0]   noise;
  logic [15:0]   product_low;
  logic [19:0]   product_high;
  logic [19:0]   product;
  logic [15:0]   threshold;

  // First path and neighbours
  logic          first_found;
  logic [5:0]    first_delay;
  logic [15:0]   first_power;
  logic [15:0]   neighbour_cell [6];

  // Interpolation
  logic [1:0]    direction;
  logic [2:0]    step;
  logic [15:0]   left;
  logic [15:0]   right;
  logic          edge_bin;
  logic [17:0]   denominator;
  logic [15:0]   magnitude;
  logic          negative;
  logic [20:0]   remainder;
  logic [22:0]   divisor;
  logic          fits;
  logic [5:0]    quotient;
  logic          zero_offset;
  logic [7:0]    offset     [3];
  logic [7:0]    offset_next;

  logic          pipeline_empty;
  logic          work_enable;
  logic          work_clk;

  // Holding register
  logic          hold_valid;
  logic [127:0]  hold_data;
  logic [127:0]  hold_next;
  logic          hold_load;
  logic          hold_enable;
  logic          hold_clk;
  logic [5:0]    result_first_delay;
  logic [15:0]   result_first_power;

  // ==========================================================================
  // Jobs
  // ==========================================================================

  assign job_ready    = (state == IDLE) && !hold_valid;
  assign busy         = state != IDLE;
  assign start_search = job_valid && !job_abort && (state == IDLE);
  assign start_abort  = job_valid && job_abort && (state == IDLE);

  assign work_enable = (state != IDLE) || job_valid || rst;

  aoa_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (rst) begin
      ue_id        <= '0;
      ue_symbols   <= '0;
      ue_exponent  <= '0;
      ue_saturated <= 1'b0;
      ue_thresh    <= '0;
    end else if (start_search) begin
      ue_id        <= job_ue_id;
      ue_symbols   <= job_symbols;
      ue_exponent  <= job_exponent;
      ue_saturated <= job_saturated;
      ue_thresh    <= job_thresh;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  assign pipeline_empty = !read_valid && !ram_valid && !word_valid && !compare_valid && !line_valid;

  always_ff @(posedge work_clk) begin
    if (rst) begin
      state      <= IDLE;
      scan_line  <= '0;
      walk_delay <= '0;
      neighbour  <= '0;
      direction  <= '0;
      step       <= '0;
      map_done   <= 1'b0;
    end else begin
      map_done <= 1'b0;
      case (state)
        IDLE: begin
          if (start_search) begin
            state     <= SCAN;
            scan_line <= '0;
          end
        end

        SCAN: begin
          scan_line <= scan_line + 9'd1;
          if (scan_line == 9'd511) begin
            state <= SETTLE;
          end
        end

        // Last line into the running peak
        SETTLE: begin
          if (pipeline_empty) begin
            walk_delay <= peak_delay - 6'd1;
            neighbour  <= '0;
            state      <= (peak_delay == 6'd0) ? NEIGHBOUR : WALK;
          end
        end

        WALK: begin
          walk_delay <= walk_delay - 6'd1;
          if (walk_delay == 6'd0) begin
            state <= NEIGHBOUR;
          end
        end

        NEIGHBOUR: begin
          neighbour <= neighbour + 3'd1;
          if (neighbour == 3'd5) begin
            state <= FLUSH;
          end
        end

        FLUSH: begin
          if (pipeline_empty) begin
            map_done  <= 1'b1;
            direction <= '0;
            step      <= '0;
            state     <= DIVIDE;
          end
        end

        DIVIDE: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            direction <= direction + 2'd1;
            if (direction == 2'd2) begin
              state <= FINISH;
            end
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // Neighbours: delay below and above, azimuth left and right, elevation
  // below and above. Edge bins read a wrapped cell that is never used.
  always_comb begin
    neighbour_beam  = peak_beam;
    neighbour_delay = peak_delay;
    case (neighbour)
      3'd0:    neighbour_delay = peak_delay - 6'd1;
      3'd1:    neighbour_delay = peak_delay + 6'd1;
      3'd2:    neighbour_beam  = peak_beam - 7'd1;
      3'd3:    neighbour_beam  = peak_beam + 7'd1;
      3'd4:    neighbour_beam  = peak_beam - 7'd32;
      default: neighbour_beam  = peak_beam + 7'd32;
    endcase
  end

  always_ff @(posedge work_clk) begin
    if (rst) begin
      read_valid      <= 1'b0;
      read_scan       <= 1'b0;
      peak_rd_bank    <= '0;
      peak_rd_address <= '0;
      read_slice      <= '0;
      read_tag        <= '0;
    end else begin
      read_valid <= 1'b0;
      read_scan  <= 1'b0;
      case (state)
        SCAN: begin
          read_valid      <= 1'b1;
          read_scan       <= 1'b1;
          peak_rd_bank    <= scan_line[8:6];
          peak_rd_address <= scan_line[5:0];
        end
        WALK: begin
          read_valid      <= 1'b1;
          peak_rd_bank    <= peak_beam[6:4];
          peak_rd_address <= walk_delay;
          read_slice      <= peak_beam[3:0];
          read_tag        <= TAG_WALK;
        end
        NEIGHBOUR: begin
          read_valid      <= 1'b1;
          peak_rd_bank    <= neighbour_beam[6:4];
          peak_rd_address <= neighbour_delay;
          read_slice      <= neighbour_beam[3:0];
          read_tag        <= neighbour;
        end
        default: begin
        end
      endcase
    end
  end

  assign peak_rd_enable = read_valid && !rst;

  // ==========================================================================
  // Edges 1 and 2, map word
  // ==========================================================================

  always_ff @(posedge work_clk) begin
    if (rst) begin
      ram_valid   <= 1'b0;
      ram_scan    <= 1'b0;
      ram_bank    <= '0;
      ram_address <= '0;
      ram_slice   <= '0;
      ram_tag     <= '0;
      word_valid   <= 1'b0;
      word_scan    <= 1'b0;
      word_bank    <= '0;
      word_address <= '0;
      word_slice   <= '0;
      word_tag     <= '0;
    end else begin
      ram_valid   <= read_valid;
      ram_scan    <= read_scan;
      ram_bank    <= peak_rd_bank;
      ram_address <= peak_rd_address;
      ram_slice   <= read_slice;
      ram_tag     <= read_tag;
      word_valid   <= ram_valid;
      word_scan    <= ram_scan;
      word_bank    <= ram_bank;
      word_address <= ram_address;
      word_slice   <= ram_slice;
      word_tag     <= ram_tag;
    end
  end

  // The RAM output is registered with no logic in front, because the read
  // path has only the RAM's clock to output and the wire in its budget.
  assign word_enable = ram_valid || rst;

  aoa_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= peak_rd_data;
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      cell_in[s] = word[16 * s +: 16];
    end
  end

  // ==========================================================================
  // Edge 3, first compare stage
  // ==========================================================================

  // Ties go to the lower slice: a cell wins against every lower slice by
  // being greater and against every higher slice by being greater or equal.
  always_comb begin
    logic [15:0] value [4];
    logic [3:0]  wins;
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 4; i++) begin
        value[i] = cell_in[4 * g + i];
      end
      for (int i = 0; i < 4; i++) begin
        wins[i] = 1'b1;
        for (int k = 0; k < 4; k++) begin
          if (k < i) begin
            wins[i] = wins[i] && (value[i] > value[k]);
          end else if (k > i) begin
            wins[i] = wins[i] && (value[i] >= value[k]);
          end
        end
      end
      group_value_next[g] = '0;
      group_index_next[g] = '0;
      for (int i = 0; i < 4; i++) begin
        if (wins[i]) begin
          group_value_next[g] = value[i];
          group_index_next[g] = 2'(i);
        end
      end
      group_sum_next[g] = 18'(value[0]) + 18'(value[1]) + 18'(value[2]) + 18'(value[3]);
    end
  end

  assign compare_enable = word_valid || rst;

  aoa_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (compare_enable),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    for (int g = 0; g < 4; g++) begin
      group_value[g] <= group_value_next[g];
      group_index[g] <= group_index_next[g];
      group_sum[g]   <= group_sum_next[g];
    end
    cell_value       <= cell_in[word_slice];
    compare_bank    <= word_bank;
    compare_address <= word_address;
    compare_tag     <= word_tag;
  end

  always_ff @(posedge work_clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_scan  <= 1'b0;
    end else begin
      compare_valid <= word_valid;
      compare_scan  <= word_scan;
    end
  end

  // ==========================================================================
  // Edge 4, second compare stage, walk and neighbours
  // ==========================================================================

  always_comb begin
    logic [3:0] wins;
    for (int i = 0; i < 4; i++) begin
      wins[i] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (k < i) begin
          wins[i] = wins[i] && (group_value[i] > group_value[k]);
        end else if (k > i) begin
          wins[i] = wins[i] && (group_value[i] >= group_value[k]);
        end
      end
    end
    line_value_next = '0;
    line_slice_next = '0;
    for (int i = 0; i < 4; i++) begin
      if (wins[i]) begin
        line_value_next = group_value[i];
        line_slice_next = {2'(i), group_index[i]};
      end
    end
    line_sum_next = 20'(group_sum[0]) + 20'(group_sum[1]) + 20'(group_sum[2]) + 20'(group_sum[3]);
  end

  assign line_enable = (compare_valid && compare_scan) || rst;

  aoa_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_value <= line_value_next;
    line_beam  <= {compare_bank, line_slice_next};
    line_delay <= compare_address;
    line_sum   <= line_sum_next;
  end

  // The walk runs from the peak delay downwards, so the last bin above the
  // threshold that it meets is the lowest one.
  always_ff @(posedge work_clk) begin
    if (rst) begin
      line_valid    <= 1'b0;
      first_found <= 1'b0;
      first_delay <= '0;
      first_power <= '0;
      for (int n = 0; n < 6; n++) begin
        neighbour_cell[n] <= '0;
      end
    end else begin
      line_valid <= compare_valid && compare_scan;
      if (start_search) begin
        first_found <= 1'b0;
      end else if (compare_valid && !compare_scan) begin
        if (compare_tag == TAG_WALK) begin
          if (cell_value > threshold) begin
            first_found <= 1'b1;
            first_delay <= compare_address;
            first_power <= cell_value;
          end
        end else begin
          neighbour_cell[compare_tag] <= cell_value;
        end
      end
    end
  end

  // ==========================================================================
  // Edge 5, running peak and noise sum
  // ==========================================================================

  // The scan goes bank by bank and delay by delay, so a lower beam can follow
  // a higher one and the whole tie rule is needed here.
  assign replace = (line_value > peak_value) ||
                   ((line_value == peak_value) &&
                    ((line_beam < peak_beam) ||
                     ((line_beam == peak_beam) && (line_delay < peak_delay))));

  always_ff @(posedge work_clk) begin
    if (rst) begin
      peak_value <= '0;
      peak_beam  <= '0;
      peak_delay <= '0;
      total      <= '0;
    end else if (start_search) begin
      peak_value <= '0;
      peak_beam  <= '0;
      peak_delay <= '0;
      total      <= '0;
    end else if (line_valid) begin
      if (replace) begin
        peak_value <= line_value;
        peak_beam  <= line_beam;
        peak_delay <= line_delay;
      end
      total <= total + 29'(line_sum);
    end
  end

  // ==========================================================================
  // Threshold
  // ==========================================================================

  // Two stages: the halves of N x THRESH, then their sum and the clamp, with
  // (N x THRESH) >> 4 = N x THRESH[7:4] + ((N x THRESH[3:0]) >> 4). The walk
  // compares its first cell four edges after it starts, when both have settled.
  assign noise = total[28:13];

  always_ff @(posedge work_clk) begin
    if (rst) begin
      product_low  <= '0;
      product_high <= '0;
      threshold    <= '0;
    end else begin
      product_low  <= 16'((noise * 20'(ue_thresh[3:0])) >> 4);
      product_high <= noise * 20'(ue_thresh[7:4]);
      threshold    <= (product[19:16] != 4'd0) ? 16'hFFFF : product[15:0];
    end
  end

  assign product = product_high + 20'(product_low);

  // ==========================================================================
  // Interpolation
  // ==========================================================================

  always_comb begin
    case (direction)
      2'd0: begin
        left     = neighbour_cell[0];
        right    = neighbour_cell[1];
        edge_bin = (peak_delay == 6'd0) || (peak_delay == 6'd63);
      end
      2'd1: begin
        left     = neighbour_cell[2];
        right    = neighbour_cell[3];
        edge_bin = (peak_beam[4:0] == 5'd0) || (peak_beam[4:0] == 5'd31);
      end
      default: begin
        left     = neighbour_cell[4];
        right    = neighbour_cell[5];
        edge_bin = (peak_beam[6:5] == 2'd0) || (peak_beam[6:5] == 2'd3);
      end
    endcase
  end

  // D = 2P - L - R is never negative, because P is the largest cell, and it
  // is zero exactly when both neighbours equal P.
  assign denominator = {1'b0, peak_value, 1'b0} - 18'(left) - 18'(right);
  assign negative    = right < left;
  assign magnitude   = negative ? left - right : right - left;

  assign fits = {2'b00, remainder} >= divisor;

  // Restoring division of 32 |R - L| by D, one quotient bit a cycle from
  // D << 5 down to D << 0; the quotient is at most 32.
  always_ff @(posedge work_clk) begin
    if (rst) begin
      remainder   <= '0;
      divisor     <= '0;
      quotient    <= '0;
      zero_offset <= 1'b0;
      for (int d = 0; d < 3; d++) begin
        offset[d] <= '0;
      end
    end else if (state == DIVIDE) begin
      if (step == 3'd0) begin
        remainder   <= {magnitude, 5'b00000};
        divisor     <= {denominator, 5'b00000};
        quotient    <= '0;
        zero_offset <= edge_bin ||
                       (peak_value == 16'hFFFF) ||
                       ((left == peak_value) && (right == peak_value));
      end else if (step != 3'd7) begin
        if (fits) begin
          remainder <= remainder - divisor[20:0];
          quotient  <= {quotient[4:0], 1'b1};
        end else begin
          quotient  <= {quotient[4:0], 1'b0};
        end
        divisor <= divisor >> 1;
      end else begin
        offset[direction] <= offset_next;
      end
    end
  end

  always_comb begin
    if (zero_offset) begin
      offset_next = '0;
    end else if (negative) begin
      offset_next = -{2'b00, quotient};
    end else begin
      offset_next = {2'b00, quotient};
    end
  end

  // ==========================================================================
  // Holding register
  // ==========================================================================

  assign result_first_delay = first_found ? first_delay : peak_delay;
  assign result_first_power = first_found ? first_power : peak_value;

  always_comb begin
    hold_next = '0;
    if (start_abort) begin
      hold_next[15:0]  = job_ue_id;
      hold_next[16]    = 1'b1;
      hold_next[22:20] = job_symbols;
      hold_next[27:24] = job_exponent;
    end else begin
      hold_next[15:0]    = ue_id;
      hold_next[17]      = ue_saturated;
      hold_next[18]      = !first_found;
      hold_next[22:20]   = ue_symbols;
      hold_next[27:24]   = ue_exponent;
      hold_next[38:32]   = peak_beam;
      hold_next[45:40]   = peak_delay;
      hold_next[53:48]   = result_first_delay;
      hold_next[63:56]   = offset[0];
      hold_next[71:64]   = offset[1];
      hold_next[79:72]   = offset[2];
      hold_next[95:80]   = peak_value;
      hold_next[111:96]  = noise;
      hold_next[127:112] = result_first_power;
    end
  end

  assign hold_load   = start_abort || (state == FINISH);
  assign hold_enable = hold_load || rst;

  aoa_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      hold_data <= '0;
    end else begin
      hold_data <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (record_ready) begin
      hold_valid <= 1'b0;
    end
  end

  assign record_valid = hold_valid;
  assign record_data  = hold_data;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  work_gate_open_in_reset:   assert property (@(posedge clk) rst |-> work_enable);
  word_gate_open_in_reset:   assert property (@(posedge clk) rst |-> word_enable);
  compare_gate_open_in_reset: assert property (@(posedge clk) rst |-> compare_enable);
  line_gate_open_in_reset: assert property (@(posedge clk) rst |-> line_enable);
  hold_gate_open_in_reset:   assert property (@(posedge clk) rst |-> hold_enable);

  // Holding register free on load
  hold_free_on_load: assert property (@(posedge clk) disable iff (rst !== 1'b0) hold_load |-> !hold_valid);

endmodule
