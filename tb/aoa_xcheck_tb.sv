// ============================================================================
// aoa_xcheck_tb.sv   Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module aoa_xcheck_tb;

  localparam logic [15:0] ADDR_CTRL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS     = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0018;
  localparam logic [15:0] ADDR_RECORDS    = 16'h001C;
  localparam logic [1:0]  TRANS_IDLE      = 2'd0;
  localparam logic [1:0]  TRANS_NONSEQ    = 2'd2;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk_core;
  logic         clk_fabric;
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         tap_valid;
  logic         tap_ready;
  logic [63:0]  tap_data;
  logic         tap_last;
  logic         rec_valid;
  logic         rec_ready;
  logic [127:0] rec_data;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [7:0]   scan_out;

  // This subordinate is alone on the bus
  aoa_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .tap_valid     (tap_valid),
    .tap_ready     (tap_ready),
    .tap_data      (tap_data),
    .tap_last      (tap_last),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 0.741;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    #(0.2);
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    clk_fabric = 1'b0;
    #(0.577);
    forever begin
      clk_fabric = 1'b1;
      #(1.111);
      clk_fabric = 1'b0;
      #(1.111);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Both resets are low from the start. The core reset acts at the second
  // rising edge of clk_core, the bus reset at the first of clk_fabric, and
  // from then on every control output must be 0 or 1 at each falling edge.
  // The data of every completed read must be known as well, because a status
  // register without a reset can stay hidden from the control outputs.
  int unknowns = 0;
  int core_edges = 0;
  int fabric_edges = 0;
  bit record_seen = 0;

  function void unknown(string name, logic [127:0] value);
    unknowns++;
    if (unknowns <= 10) begin
      $display("%0.3f ns: %s is unknown (%h)", $realtime, name, value);
    end
  endfunction

  always @(posedge clk_core) begin
    core_edges++;
  end

  always @(posedge clk_fabric) begin
    fabric_edges++;
  end

  always @(negedge clk_core) begin
    if (core_edges >= 2) begin
      if ($isunknown(tap_ready)) begin
        unknown("tap_ready", tap_ready);
      end
      if ($isunknown(rec_valid)) begin
        unknown("rec_valid", rec_valid);
      end
      if (rec_valid === 1'b1 && $isunknown(rec_data)) begin
        unknown("rec_data of a valid record", rec_data);
      end
      if (rec_valid === 1'b1) begin
        record_seen = 1;
      end
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_edges >= 1) begin
      if ($isunknown(ahb_hreadyout)) begin
        unknown("ahb_hreadyout", ahb_hreadyout);
      end
      if ($isunknown(ahb_hresp)) begin
        unknown("ahb_hresp", ahb_hresp);
      end
      if ($isunknown(irq)) begin
        unknown("irq", irq);
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change at falling edges only. A beat or transfer moves at the
  // rising edge after a falling edge at which the design's ready is high.
  task send_beats(logic [63:0] beats [$]);
    foreach (beats[i]) begin
      tap_valid = 1'b1;
      tap_data  = beats[i];
      tap_last  = i == beats.size() - 1;
      while (tap_ready !== 1'b1) begin
        @(negedge clk_core);
      end
      @(negedge clk_core);
    end
    tap_valid = 1'b0;
    tap_last  = 1'b0;
  endtask

  task ahb_transfer(bit write, logic [15:0] address, logic [31:0] wdata,
                    output logic [31:0] rdata, output logic error);
    @(negedge clk_fabric);
    ahb_hsel   = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_haddr  = address;
    ahb_hsize  = 3'd2;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk_fabric);
    end
    @(negedge clk_fabric);
    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk_fabric);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (!write && $isunknown(rdata)) begin
      unknown($sformatf("ahb_hrdata read from %04h", address), rdata);
    end
  endtask

  task wait_status(logic [31:0] mask, logic [31:0] want);
    logic [31:0] status;
    logic        error;
    for (int poll = 0; poll < 500; poll++) begin
      ahb_transfer(0, ADDR_STATUS, 0, status, error);
      if ((status & mask) === want) begin
        return;
      end
      repeat (4) @(negedge clk_fabric);
    end
    $display("BENCH FAIL STATUS never read %08h under mask %08h", want, mask);
    $finish;
  endtask

  initial begin : main
    logic [31:0] data;
    logic        error;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    tap_valid    = 1'b0;
    tap_data     = '0;
    tap_last     = 1'b0;
    rec_ready    = 1'b0;
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = TRANS_IDLE;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'd2;
    ahb_hwdata   = '0;

    // resets held, then released
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    wait_status(32'h9, 32'h0);

    // engine enabled, every interrupt enabled
    ahb_transfer(1, ADDR_IRQ_ENABLE, 32'h1F, data, error);
    ahb_transfer(1, ADDR_CTRL, 32'h1, data, error);
    wait_status(32'hB, 32'h2);

    // A symbol 0 that ends after two samples: its UE is aborted with a
    // record, which is held for a while and then taken
    @(negedge clk_core);
    send_beats('{64'hA500_0000_0040_1234, 64'h0102_0304_0506_0708, 64'h1112_1314_1516_1718});
    for (int cycle = 0; cycle < 2000 && rec_valid !== 1'b1; cycle++) begin
      @(negedge clk_core);
    end
    repeat (100) @(negedge clk_core);
    rec_ready = 1'b1;
    repeat (4) @(negedge clk_core);
    rec_ready = 1'b0;

    // counters and interrupt after the status transfer
    repeat (200) @(negedge clk_fabric);
    ahb_transfer(0, ADDR_RECORDS, 0, data, error);
    ahb_transfer(0, ADDR_IRQ_STATUS, 0, data, error);
    ahb_transfer(1, ADDR_IRQ_STATUS, 32'h1F, data, error);
    repeat (20) @(negedge clk_fabric);

    if (unknowns > 0) begin
      $display("BENCH FAIL %0d unknown control outputs after reset", unknowns);
    end else if (!record_seen) begin
      $display("BENCH FAIL the aborted UE gave no record");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin : watchdog
    int watchdog_us;
    watchdog_us = 60;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog after %0d us", watchdog_us);
    $finish;
  end

endmodule
