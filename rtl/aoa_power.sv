// ============================================================================
// aoa_power.sv   Beam power scaling and map accumulation
// ============================================================================

module aoa_power #(
  parameter int LANES = 20
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [46:0]  chain_in,
  input  logic         batch_valid,
  input  logic [3:0]   batch_group,
  input  logic [5:0]   batch_delay,
  input  logic         sym_start,
  input  logic         sym_init,
  input  logic [7:0]   sym_shift,
  output logic         sym_done,
  output logic         sym_saturated,
  input  logic         peak_rd_enable,
  input  logic [2:0]   peak_rd_bank,
  input  logic [5:0]   peak_rd_address,
  output logic [255:0] peak_rd_data,
  output logic         busy
);

  localparam int GROUPS      = (128 + LANES - 1) / LANES;
  localparam int LAST_GROUP  = GROUPS - 1;
  localparam int LAST_LENGTH = 128 - LANES * LAST_GROUP;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic result_valid;
  logic square_valid;
  logic power_valid;
  logic scaled_valid;
  logic line_open;
  logic load_line;

  logic control_enable;
  logic square_enable;
  logic line_enable;
  logic control_clk;
  logic square_clk;
  logic line_clk;

  assign control_enable = rst | sym_start | batch_valid | chain_in[46] | line_open | sym_done
                        | sym_saturated | peak_rd_enable;
  assign square_enable  = rst | chain_in[46] | result_valid | square_valid | power_valid
                        | scaled_valid;
  assign line_enable    = rst | load_line | scaled_valid;

  aoa_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  aoa_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_enable),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  aoa_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  gates_open_in_reset: assert property (
    @(posedge clk) rst |-> (control_enable && square_enable && line_enable)
  );

  // --------------------------------------------------------------------------
  // Symbol parameters
  // --------------------------------------------------------------------------

  // The shift s is applied as a right shift of {p, 17'b0} by 16 - s, which
  // gives q = p * 2^(s+1) and then v = (q + 1) >> 1 for either sign of s. A
  // negative distance saturates any nonzero p, and 63 or more leaves nothing.
  logic [9:0] distance;
  logic       shift_overflow;
  logic [5:0] shift_amount;

  assign distance       = 10'd16 - {{2{sym_shift[7]}}, sym_shift};
  assign shift_overflow = distance[9];
  assign shift_amount   = (distance[8:6] != 3'd0) ? 6'd63 : distance[5:0];

  logic       pending_init;
  logic       pending_overflow;
  logic [5:0] pending_amount;
  logic       active_init;
  logic       active_overflow;
  logic [5:0] active_amount;

  // --------------------------------------------------------------------------
  // Batch tag and geometry
  // --------------------------------------------------------------------------

  // A batch is one group at one delay bin. Its tag arrives from the
  // sequencer with the last antenna, about seven cycles before the first
  // result and 64 cycles before the next tag, so one register holds it.
  logic [3:0] tag_group;
  logic [5:0] tag_delay;

  // Beam b of the batch goes to slice b mod 16 of bank b / 16. The two banks
  // of a group are one even and one odd, so the double line keeps the even
  // bank in cells 0 to 15 and the odd bank in cells 16 to 31, and beam b
  // lands in cell b mod 32.
  logic [8:0]  first_beam;
  logic [4:0]  batch_bank_low;
  logic [4:0]  batch_bank_high;
  logic [7:0]  batch_banks;
  logic [31:0] batch_cell;
  logic        batch_partial;

  assign batch_partial   = (tag_group == 4'(LAST_GROUP));
  assign first_beam      = 9'(LANES) * {5'd0, tag_group};
  assign batch_bank_low  = first_beam[8:4];
  assign batch_bank_high = batch_partial ? 5'd7 : 5'((first_beam + 9'(LANES - 1)) >> 4);
  assign batch_cell      = 32'(1) << first_beam[4:0];

  always_comb begin
    batch_banks = '0;
    for (int bank = 0; bank < 8; bank++) begin
      batch_banks[bank] = (batch_bank_low == 5'(bank)) | (batch_bank_high == 5'(bank));
    end
  end

  logic [4:0] slot;
  logic [4:0] slot_last;
  logic       batch_start;
  logic       batch_end;
  logic       batch_first;
  logic       batch_last;

  assign slot_last   = batch_partial ? 5'(LAST_LENGTH - 1) : 5'(LANES - 1);
  assign batch_start = chain_in[46] & (slot == '0);
  assign batch_end   = chain_in[46] & (slot == slot_last);
  assign batch_first = (tag_group == 4'd0) & (tag_delay == 6'd0);
  assign batch_last  = batch_partial & (tag_delay == 6'd63);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic        read_request;
  logic        write_request;
  logic        line_saturated;
  logic        line_final;
  logic [7:0]  line_banks;
  logic [5:0]  line_address;
  logic [7:0]  read_select;
  logic [31:0] fetch_select;
  logic        scaled_last;
  logic        cell_saturated;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      tag_group         <= '0;
      tag_delay         <= '0;
      slot              <= '0;
      pending_init      <= 1'b1;
      pending_overflow  <= 1'b0;
      pending_amount    <= 6'd16;
      active_init       <= 1'b1;
      active_overflow   <= 1'b0;
      active_amount     <= 6'd16;
      line_open         <= 1'b0;
      read_request      <= 1'b0;
      load_line         <= 1'b0;
      write_request     <= 1'b0;
      line_saturated    <= 1'b0;
      read_select       <= '0;
      sym_done          <= 1'b0;
      sym_saturated     <= 1'b0;
    end else begin
      // Tag
      if (batch_valid) begin
        tag_group <= batch_group;
        tag_delay <= batch_delay;
      end

      // Position
      if (batch_end) begin
        slot <= '0;
      end else if (chain_in[46]) begin
        slot <= slot + 5'd1;
      end

      // Parameters
      if (sym_start) begin
        pending_init      <= sym_init;
        pending_overflow  <= shift_overflow;
        pending_amount    <= shift_amount;
      end
      if (batch_start && batch_first) begin
        active_init     <= pending_init;
        active_overflow <= pending_overflow;
        active_amount   <= pending_amount;
      end

      // Both lines are read even at symbol 0, because the slices of the
      // neighbouring group in a shared bank must be written back unchanged
      read_request  <= batch_start;
      load_line     <= read_request;
      write_request <= scaled_valid & scaled_last;
      if (batch_start) begin
        line_open <= 1'b1;
      end else if (write_request) begin
        line_open <= 1'b0;
      end
      if (batch_start) begin
        line_saturated <= 1'b0;
      end else if (scaled_valid && cell_saturated) begin
        line_saturated <= 1'b1;
      end

      // Output mux follows the last read of either user
      if (peak_rd_enable) begin
        read_select <= 8'(1) << peak_rd_bank;
      end else if (read_request) begin
        read_select <= line_banks;
      end

      sym_done      <= write_request & line_final;
      sym_saturated <= write_request & line_saturated;
    end
  end

  // The fetch pointer names the cell of the result in the power stage
  always_ff @(posedge control_clk) begin
    if (batch_start) begin
      line_banks   <= batch_banks;
      line_address <= tag_delay;
      line_final   <= batch_last;
      fetch_select <= batch_cell;
    end else if (power_valid) begin
      fetch_select <= {fetch_select[30:0], fetch_select[31]};
    end
  end

  assign busy = line_open;

  // Checks from here on run only while rst is known low, not from an unknown
  // start
  no_batch_overlap: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) batch_start |-> !line_open
  );

  // A symbol's parameters arrive with its first address, long before its
  // first result
  no_late_parameters: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(sym_start && batch_start && batch_first)
  );

  // The map lines of a batch lie in at most two adjacent banks, and no index
  // past bank 7 is formed
  map_bank_in_range: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
      batch_start |-> (batch_bank_low <= 5'd7) && (batch_bank_high <= 5'd7)
                      && (batch_bank_high - batch_bank_low <= 5'd1)
  );

  // The batch length follows the held tag, so no tag may arrive while a
  // batch is still coming in
  no_tag_overrun: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(batch_valid && (slot != '0))
  );

  // --------------------------------------------------------------------------
  // Squares
  // --------------------------------------------------------------------------

  // Each of I and Q is split as h * 2^16 + m * 2^8 + l, with h signed and m, l
  // unsigned, so that the six partial squares are 8-bit products. Bit 1 of a
  // square is always 0 and is not registered.
  logic               result_last;
  logic        [22:0] result_value [2];

  logic               square_last;
  logic        [11:0] square_high_high     [2];
  logic signed [14:0] square_high_middle   [2];
  logic signed [14:0] square_high_low      [2];
  logic        [14:0] square_middle_middle [2];
  logic        [15:0] square_middle_low    [2];
  logic        [14:0] square_low_low       [2];

  logic signed [6:0]  high          [2];
  logic signed [8:0]  middle_signed [2];
  logic signed [8:0]  low_signed    [2];
  logic signed [13:0] high_high     [2];
  logic signed [15:0] high_middle   [2];
  logic signed [15:0] high_low      [2];
  logic        [15:0] middle_middle [2];
  logic        [15:0] middle_low    [2];
  logic        [15:0] low_low       [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      high[part]          = result_value[part][22:16];
      middle_signed[part] = {1'b0, result_value[part][15:8]};
      low_signed[part]    = {1'b0, result_value[part][7:0]};
      high_high[part]     = high[part] * high[part];
      high_middle[part]   = high[part] * middle_signed[part];
      high_low[part]      = high[part] * low_signed[part];
      middle_middle[part] = result_value[part][15:8] * result_value[part][15:8];
      middle_low[part]    = result_value[part][15:8] * result_value[part][7:0];
      low_low[part]       = result_value[part][7:0] * result_value[part][7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Power, shift and rounding pipeline
  // --------------------------------------------------------------------------

  logic        power_last;
  logic [45:0] power_value;
  logic [45:0] power_sum;
  logic [62:0] shifted;
  logic [16:0] scaled_low;
  logic        scaled_upper;

  always_comb begin
    power_sum = '0;
    for (int part = 0; part < 2; part++) begin
      power_sum = power_sum
                + {1'b0, square_high_high[part][11:1], 1'b0, square_high_high[part][0], 32'd0}
                + {{6{square_high_middle[part][14]}}, square_high_middle[part], 25'd0}
                + {{14{square_high_low[part][14]}}, square_high_low[part], 17'd0}
                + {14'd0, square_middle_middle[part][14:1], 1'b0, square_middle_middle[part][0], 16'd0}
                + {21'd0, square_middle_low[part], 9'd0}
                + {30'd0, square_low_low[part][14:1], 1'b0, square_low_low[part][0]};
    end
  end

  assign shifted = {power_value, 17'd0} >> active_amount;

  always_ff @(posedge square_clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      square_valid <= 1'b0;
      power_valid  <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      result_valid <= chain_in[46];
      square_valid <= result_valid;
      power_valid  <= square_valid;
      scaled_valid <= power_valid;
    end
  end

  always_ff @(posedge square_clk) begin
    // Result taken off the chain
    result_last     <= batch_end;
    result_value[0] <= chain_in[45:23];
    result_value[1] <= chain_in[22:0];

    // Partial squares
    square_last <= result_last;
    for (int part = 0; part < 2; part++) begin
      square_high_high[part]     <= {high_high[part][12:2], high_high[part][0]};
      square_high_middle[part]   <= high_middle[part][14:0];
      square_high_low[part]      <= high_low[part][14:0];
      square_middle_middle[part] <= {middle_middle[part][15:2], middle_middle[part][0]};
      square_middle_low[part]    <= middle_low[part];
      square_low_low[part]       <= {low_low[part][15:2], low_low[part][0]};
    end

    // I^2 + Q^2
    power_last  <= square_last;
    power_value <= power_sum;

    // Shift
    scaled_last <= power_last;
    if (active_overflow) begin
      scaled_low   <= '0;
      scaled_upper <= (power_value != 46'd0);
    end else begin
      scaled_low   <= shifted[16:0];
      scaled_upper <= (shifted[62:17] != 46'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Map line accumulation
  // --------------------------------------------------------------------------

  // Every result of a batch has its own cell, so the old cell is fetched one
  // stage ahead, while the line still holds it, to keep the 32-way select
  // out of the adder path
  logic [511:0] line;
  logic [255:0] read_even;
  logic [255:0] read_odd;
  logic [31:0]  write_select;
  logic [15:0]  fetched_cell;
  logic [15:0]  old_cell;
  logic         scale_saturated;
  logic [15:0]  rounded;
  logic [16:0]  total;
  logic [15:0]  cell_next;

  assign write_select = {fetch_select[0], fetch_select[31:1]};

  always_comb begin
    fetched_cell = '0;
    for (int position = 0; position < 32; position++) begin
      fetched_cell = fetched_cell | (line[16*position +: 16] & {16{fetch_select[position]}});
    end
  end

  always_ff @(posedge square_clk) begin
    old_cell <= fetched_cell;
  end

  assign scale_saturated = scaled_upper | (&scaled_low);
  assign rounded         = scaled_low[16:1] + {15'd0, scaled_low[0]};
  assign total           = {1'b0, old_cell} + {1'b0, scaled_low[16:1]} + {16'd0, scaled_low[0]};

  always_comb begin
    if (active_init) begin
      cell_next      = scale_saturated ? 16'hFFFF : rounded;
      cell_saturated = scale_saturated;
    end else begin
      cell_next      = (scale_saturated | total[16]) ? 16'hFFFF : total[15:0];
      cell_saturated = scale_saturated | total[16];
    end
  end

  always_ff @(posedge line_clk) begin
    if (load_line) begin
      line <= {read_odd, read_even};
    end else if (scaled_valid) begin
      for (int position = 0; position < 32; position++) begin
        if (write_select[position]) begin
          line[16*position +: 16] <= cell_next;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Map RAMs
  // --------------------------------------------------------------------------

  logic [255:0] map_read_data [8];
  logic [5:0]   map_address;

  assign map_address = peak_rd_enable ? peak_rd_address : line_address;

  for (genvar bank = 0; bank < 8; bank++) begin : u_map_ram
    logic peak_here;
    logic line_here;
    logic enable;
    logic write;

    assign peak_here = peak_rd_enable & (peak_rd_bank == 3'(bank));
    assign line_here = (read_request | write_request) & line_banks[bank];
    assign enable    = !rst & (peak_here | line_here);
    assign write     = write_request & line_banks[bank];

    aoa_ram_64x256 u_map_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (map_address),
      .write_data (line[256*(bank % 2) +: 256]),
      .read_data  (map_read_data[bank])
    );
  end

  always_comb begin
    read_even = '0;
    read_odd  = '0;
    for (int bank = 0; bank < 8; bank += 2) begin
      read_even = read_even | (map_read_data[bank] & {256{read_select[bank]}});
      read_odd  = read_odd | (map_read_data[bank + 1] & {256{read_select[bank + 1]}});
    end
  end

  assign peak_rd_data = read_even | read_odd;

  // Map writes end before the peak search starts reading
  no_peak_clash: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(peak_rd_enable && (read_request || write_request))
  );

endmodule
