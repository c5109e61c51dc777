// ============================================================================
// aoa_steer_store.sv   Steering RAMs, engine reads and line access
// ============================================================================

module aoa_steer_store #(
  parameter int LANES = 20
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          rd_enable,
  input  logic [3:0]    rd_group,
  input  logic [5:0]    rd_address,
  output logic [2047:0] bank_data,
  input  logic          line_cmd_valid,
  input  logic          line_cmd_write,
  input  logic [8:0]    line_cmd_line,
  input  logic [255:0]  line_cmd_data,
  output logic          line_rsp_valid,
  output logic          line_rsp_accept,
  output logic [255:0]  line_rsp_data,
  input  logic          engine_quiet,
  output logic          line_busy
);

  // --------------------------------------------------------------------------
  // Steering RAMs
  // --------------------------------------------------------------------------

  localparam int GROUPS     = (128 + LANES - 1) / LANES;
  localparam int LAST_GROUP = GROUPS - 1;

  // Group g holds beams LANES g to LANES g + LANES - 1, cut at beam 127, and
  // reads the banks of its first and last beam at one address
  logic [8:0] first_beam;
  logic [4:0] read_bank_low;
  logic [4:0] read_bank_high;
  logic       line_access;

  assign first_beam     = 9'(LANES) * {5'd0, rd_group};
  assign read_bank_low  = first_beam[8:4];
  assign read_bank_high = (rd_group == 4'(LAST_GROUP)) ? 5'd7 : 5'((first_beam + 9'(LANES - 1)) >> 4);
  assign line_access    = line_cmd_valid & engine_quiet;

  for (genvar bank = 0; bank < 8; bank++) begin : u_steer_ram
    logic       line_here;
    logic       read_here;
    logic       enable;
    logic       write;
    logic [5:0] address;

    assign line_here = line_access & (line_cmd_line[8:6] == 3'(bank));
    assign read_here = rd_enable & ((read_bank_low == 5'(bank)) | (read_bank_high == 5'(bank)));
    assign enable    = !rst & (line_here | read_here);
    assign write     = line_here & line_cmd_write;
    assign address   = line_here ? line_cmd_line[5:0] : rd_address;

    aoa_ram_64x256 u_steer_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (line_cmd_data),
      .read_data  (bank_data[256*bank +: 256])
    );
  end

  // Engine quiet means no engine read, so a line access owns its bank.
  // Checked only while rst is known low, not from an unknown start.
  no_engine_clash: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(line_access && rd_enable)
  );

  // A group spans at most two adjacent banks, and no index past bank 7 is
  // formed. Checked only while rst is known low.
  steer_bank_in_range: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
      rd_enable |-> (read_bank_low <= 5'd7) && (read_bank_high <= 5'd7) && (read_bank_high - read_bank_low <= 5'd1)
  );

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic serving;
  logic serving_read;

  logic control_enable;
  logic response_enable;
  logic control_clk;
  logic response_clk;

  assign control_enable  = rst | line_cmd_valid | serving | line_rsp_valid;
  assign response_enable = rst | serving_read;

  aoa_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  aoa_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  gates_open_in_reset: assert property (
    @(posedge clk) rst |-> (control_enable && response_enable)
  );

  // --------------------------------------------------------------------------
  // Line command and response
  // --------------------------------------------------------------------------

  logic       serving_accept;
  logic [7:0] serving_bank;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      serving         <= 1'b0;
      serving_accept  <= 1'b0;
      serving_read    <= 1'b0;
      serving_bank    <= '0;
      line_rsp_valid  <= 1'b0;
      line_rsp_accept <= 1'b0;
    end else begin
      serving        <= line_cmd_valid;
      serving_accept <= line_access;
      serving_read   <= line_access & !line_cmd_write;
      serving_bank   <= 8'(1) << line_cmd_line[8:6];
      line_rsp_valid <= serving;
      if (serving) begin
        line_rsp_accept <= serving_accept;
      end
    end
  end

  logic [255:0] selected_line;

  always_comb begin
    selected_line = '0;
    for (int bank = 0; bank < 8; bank++) begin
      selected_line = selected_line | (bank_data[256*bank +: 256] & {256{serving_bank[bank]}});
    end
  end

  // Read data is taken in the cycle after the RAM edge and held until the next
  // accepted read
  always_ff @(posedge response_clk) begin
    if (serving_read) begin
      line_rsp_data <= selected_line;
    end
  end

  assign line_busy = line_cmd_valid | serving;

endmodule
