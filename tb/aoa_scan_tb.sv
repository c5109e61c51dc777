// ============================================================================
// aoa_scan_tb.sv   Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module aoa_scan_tb;

  import aoa_scan_chains_pkg::*;

  localparam int  CHAINS    = 8;
  localparam real PERIOD_NS = 10.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               tap_ready;
  wire               rec_valid;
  wire  [127:0]      rec_data;
  wire               ahb_hreadyout;
  wire               ahb_hresp;
  wire  [31:0]       ahb_hrdata;
  wire               irq;

  // Both clocks take the shift clock, and both resets stay released
  aoa_top dut (
    .clk_core      (clk),
    .rst_core_n    (1'b1),
    .clk_fabric    (clk),
    .rst_fabric_n  (1'b1),
    .tap_valid     (1'b0),
    .tap_ready     (tap_ready),
    .tap_data      (64'h0),
    .tap_last      (1'b0),
    .rec_valid     (rec_valid),
    .rec_ready     (1'b0),
    .rec_data      (rec_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'h0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain is loaded with as many pseudo-random bits as it has flops and
  // unloaded again. Its flops start unknown, so scan_out must stay unknown
  // until the first bit has passed every flop, and show the bits from then
  // on, inverted where the chain has an odd number of inversions.
  bit    pattern     [CHAINS][$];
  int    errors      [CHAINS];
  string first_error [CHAINS];

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void note_error(int chain, int edge_count, string message);
    if (errors[chain] == 0) begin
      first_error[chain] = $sformatf("edge %0d: %s", edge_count, message);
    end
    errors[chain]++;
  endfunction

  function automatic void check_output(int chain, int edge_count, logic value);
    int length = CHAIN_LENGTH[chain];
    int position = edge_count - length;
    logic expected;
    if (position < 0) begin
      if (!$isunknown(value)) begin
        note_error(chain, edge_count, $sformatf("read %b before the chain length", value));
      end
    end else if (position < pattern[chain].size()) begin
      expected = pattern[chain][position] ^ CHAIN_INVERTS[chain];
      if (value !== expected) begin
        note_error(chain, edge_count, $sformatf("read %b for bit %0d, expected %b", value, position, expected));
      end
    end
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin : main
    int cycles;
    int failed;
    bit [31:0] state;

    cycles = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] < 1) begin
        note_error(chain, 0, "no flops");
      end
      state = 32'h9E37_79B9 * (chain + 1);
      for (int index = 0; index < CHAIN_LENGTH[chain]; index++) begin
        state = xorshift(state);
        pattern[chain].push_back(state[0]);
      end
      if (CHAIN_LENGTH[chain] + pattern[chain].size() > cycles) begin
        cycles = CHAIN_LENGTH[chain] + pattern[chain].size();
      end
    end

    // Inputs change and outputs are read at the falling edge
    clk     = 1'b0;
    scan_in = '0;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edge_count <= pattern[chain].size() ? pattern[chain][edge_count - 1] : 1'b0;
      end
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_output(chain, edge_count, scan_out[chain]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("SCAN CHAIN %0d PASS %0d bits", chain, pattern[chain].size());
      end else begin
        failed++;
        $display("SCAN CHAIN %0d FAIL %0d errors, first at %s", chain, errors[chain], first_error[chain]);
      end
    end
    $display("SCAN DONE %0d edges, %0d chains failed", cycles, failed);
    $finish;
  end

endmodule
