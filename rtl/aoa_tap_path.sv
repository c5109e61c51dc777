// ============================================================================
// aoa_tap_path.sv   Tap buffer RAMs and tap sample select
// ============================================================================

module aoa_tap_path #(
  // Unused here, kept so that every unit takes the same parameter
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANES = 20
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_enable,
  input  logic [2:0]  wr_ram,
  input  logic [7:0]  wr_address,
  input  logic [63:0] wr_data,
  input  logic        rd_enable,
  input  logic        rd_advance,
  input  logic [2:0]  rd_ram,
  input  logic [7:0]  rd_address,
  input  logic [1:0]  rd_sample,
  output logic [15:0] tap_sample
);

  // --------------------------------------------------------------------------
  // Tap RAMs
  // --------------------------------------------------------------------------

  logic [7:0]  ram_enable;
  logic [7:0]  ram_write;
  logic [63:0] ram_read_data [8];

  for (genvar ram = 0; ram < 8; ram++) begin : u_tap_ram
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    assign write_here      = wr_enable & (wr_ram == 3'(ram));
    assign read_here       = rd_enable & (rd_ram == 3'(ram));
    assign ram_enable[ram] = !rst & (write_here | read_here);
    assign ram_write[ram]  = write_here;
    assign address         = write_here ? wr_address : rd_address;

    aoa_ram_256x64 u_tap_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (ram_enable[ram]),
      .write      (ram_write[ram]),
      .address    (address),
      .write_data (wr_data),
      .read_data  (ram_read_data[ram])
    );
  end

  // Ingest fills one half while the engine reads the other. Checked only
  // while rst is known low, not from an unknown start.
  no_read_write_clash: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(wr_enable && rd_enable && wr_ram == rd_ram)
  );

  // A write would replace the word held for the second sample of a pair
  no_write_under_held_word: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(wr_enable && rd_advance && !rd_enable && wr_ram == rd_ram)
  );

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gate_enable;
  logic gated_clk;

  assign gate_enable = rst | rd_advance;

  aoa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  gate_open_in_reset: assert property (@(posedge clk) rst |-> gate_enable);

  // --------------------------------------------------------------------------
  // Sample select (edge 1)
  // --------------------------------------------------------------------------

  // One-hot over RAM and sample, taken only while the sequencer advances, so
  // that the broadcast holds still between passes. The second sample of a
  // pair comes from the word read for the first, which the RAM holds.
  logic [31:0] sample_select;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sample_select <= '0;
    end else begin
      sample_select <= 32'(1) << {rd_ram, rd_sample};
    end
  end

  always_comb begin
    tap_sample = '0;
    for (int ram = 0; ram < 8; ram++) begin
      for (int sample = 0; sample < 4; sample++) begin
        tap_sample = tap_sample
                   | (ram_read_data[ram][16*sample +: 16] & {16{sample_select[4*ram + sample]}});
      end
    end
  end

endmodule
