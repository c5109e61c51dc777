// ============================================================================
// aoa_tb.sv   Self-checking top-level testbench of aoa_top
// ============================================================================

`timescale 1ns/1ps

module aoa_tb;

  import aoa_model_pkg::*;
  import aoa_tb_pkg::*;
  import aoa_tb_env_pkg::*;

  aoa_tb_if bus ();
  aoa_env   env;
  string    test_name = "workload";
  int       watchdog_us;

  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         core_pulse = 1'b0;
  logic         fabric_pulse = 1'b0;
  logic         rst_core_port_n;
  logic         rst_fabric_port_n;
  logic         tap_valid;
  logic [63:0]  tap_data;
  logic         tap_last;
  logic         rec_ready;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         other_phase;
  logic         other_ready;
  logic         data_phase_ours;
  logic         started;
  logic [7:0]   scan_out;

  // A build for another accepted lane count defines AOA_TB_LANES
`ifdef AOA_TB_LANES
  aoa_top #(.LANES(`AOA_TB_LANES)) dut (
`else
  aoa_top dut (
`endif
    .clk_core      (bus.clk_core),
    .rst_core_n    (rst_core_port_n),
    .clk_fabric    (bus.clk_fabric),
    .rst_fabric_n  (rst_fabric_port_n),
    .tap_valid     (tap_valid),
    .tap_ready     (bus.tap_ready),
    .tap_data      (tap_data),
    .tap_last      (tap_last),
    .rec_valid     (bus.rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (bus.rec_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (bus.ahb_hreadyout),
    .ahb_hresp     (bus.ahb_hresp),
    .ahb_hrdata    (bus.ahb_hrdata),
    .irq           (bus.irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Inputs
  // ==========================================================================

  // At each falling edge the environment samples the outputs and chooses the
  // inputs for the next rising edge, which are applied here. No input is
  // written through the virtual interface, because Verilator 5.046 was seen
  // to give the design stale values of inputs written that way.

  always @(negedge bus.clk_core) begin
    if (env != null) begin
      env.core_step();
      rst_core_n <= env.drive_rst_core_n;
      tap_valid  <= env.drive_tap_valid;
      tap_data   <= env.drive_tap_data;
      tap_last   <= env.drive_tap_last;
      rec_ready  <= env.drive_rec_ready;
      started    <= env.started;
    end
  end

  always @(negedge bus.clk_fabric) begin
    if (env != null) begin
      env.fabric_step();
      rst_fabric_n    <= env.drive_rst_fabric_n;
      ahb_hsel        <= env.drive_hsel;
      ahb_haddr       <= env.drive_haddr;
      ahb_htrans      <= env.drive_htrans;
      ahb_hwrite      <= env.drive_hwrite;
      ahb_hsize       <= env.drive_hsize;
      ahb_hwdata      <= env.drive_hwdata;
      other_phase     <= env.drive_other_phase;
      other_ready     <= env.drive_other_ready;
      data_phase_ours <= env.drive_data_phase_ours;
    end
  end

  // A reset pulse between clock edges comes on top of the level set at the
  // falling edge. The bench's own bus checks follow that level, so a pulse
  // never disables them.
  assign rst_core_port_n   = rst_core_n & !core_pulse;
  assign rst_fabric_port_n = rst_fabric_n & !fabric_pulse;

  // One bus: the manager sees this subordinate's ready, or the ready of a
  // second subordinate with wait states when the data phase is not ours.
  assign ahb_hready = other_phase ? other_ready : bus.ahb_hreadyout;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 0.741;
  real core_high_ns;
  real core_low_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = real'(round_real(period_ns * 500.0)) / 1000.0;
    core_low_ns  = period_ns - core_high_ns;
    bus.clk_core = 1'b0;
    #(0.2);
    forever begin
      bus.clk_core = 1'b1;
      #(core_high_ns);
      bus.clk_core = 1'b0;
      #(core_low_ns);
    end
  end

  // Asynchronous to the core clock, with an odd start phase
  initial begin
    bus.clk_fabric = 1'b0;
    #(0.577);
    forever begin
      bus.clk_fabric = 1'b1;
      #(1.111);
      bus.clk_fabric = 1'b0;
      #(1.111);
    end
  end

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  // A run asks for a low pulse with an offset and a width in picoseconds. It
  // starts that long after the next rising edge of the port's clock, and the
  // run is told it is over when the width reads zero again.
  always @(posedge bus.clk_core) begin
    if (env != null && env.core_pulse_width_ps > 0) begin
      #(env.core_pulse_offset_ps / 1000.0);
      core_pulse = 1'b1;
      #(env.core_pulse_width_ps / 1000.0);
      core_pulse = 1'b0;
      env.core_pulse_width_ps = 0;
    end
  end

  always @(posedge bus.clk_fabric) begin
    if (env != null && env.fabric_pulse_width_ps > 0) begin
      #(env.fabric_pulse_offset_ps / 1000.0);
      fabric_pulse = 1'b1;
      #(env.fabric_pulse_width_ps / 1000.0);
      fabric_pulse = 1'b0;
      env.fabric_pulse_width_ps = 0;
    end
  end

  // ==========================================================================
  // Core reset as the design sees it
  // ==========================================================================

  // Two stages cleared at once, then two plain stages: the reset takes effect
  // at the second rising edge after the fall and ends at the fourth after the rise.
  logic [1:0] core_reset_capture = 2'b00;
  logic [1:0] core_reset_stages  = 2'b00;

  always @(posedge bus.clk_core or negedge rst_core_port_n) begin
    if (!rst_core_port_n) begin
      core_reset_capture <= 2'b00;
    end else begin
      core_reset_capture <= {core_reset_capture[0], 1'b1};
    end
  end

  always @(posedge bus.clk_core) begin
    core_reset_stages <= {core_reset_stages[0], core_reset_capture[1]};
  end

  assign bus.core_in_reset = !core_reset_stages[1];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // No beat or record moves while the core is in reset
  assert property (@(posedge bus.clk_core) disable iff (!started)
                   bus.core_in_reset |-> !bus.tap_ready && !bus.rec_valid)
    else $error("tap_ready or rec_valid high while the core is in reset");

  // A record stays valid and unchanged until it is taken
  assert property (@(posedge bus.clk_core) disable iff (!started || bus.core_in_reset)
                   bus.rec_valid && !rec_ready |=> bus.rec_valid && $stable(bus.rec_data))
    else $error("rec_valid dropped or rec_data changed before the record was taken");

  // ERROR takes two cycles: ready low, then ready high, with HRESP high in both
  assert property (@(posedge bus.clk_fabric) disable iff (!started || !rst_fabric_n)
                   bus.ahb_hresp && !bus.ahb_hreadyout |=> bus.ahb_hresp && bus.ahb_hreadyout)
    else $error("ERROR response without its second cycle");

  assert property (@(posedge bus.clk_fabric) disable iff (!started || !rst_fabric_n)
                   bus.ahb_hresp && bus.ahb_hreadyout |-> $past(bus.ahb_hresp && !bus.ahb_hreadyout))
    else $error("ERROR response without its first cycle");

  // Outside its own data phases the subordinate is ready with OKAY
  assert property (@(posedge bus.clk_fabric) disable iff (!started || !rst_fabric_n)
                   !data_phase_ours |-> bus.ahb_hreadyout && !bus.ahb_hresp)
    else $error("HREADYOUT low or HRESP high outside a data phase of this subordinate");

  // Ready while the bus is in reset
  assert property (@(posedge bus.clk_fabric) disable iff (!started)
                   $past(!rst_fabric_n) |-> bus.ahb_hreadyout)
    else $error("HREADYOUT low during the bus reset");

  // Bus trace for debugging, with +trace_ahb
  bit trace_ahb = 0;

  initial begin
    trace_ahb = $test$plusargs("trace_ahb");
  end

  always @(negedge bus.clk_fabric) begin
    if (trace_ahb) begin
      $display("%0t ahb rst %b sel %b addr %04h trans %0d write %b size %0d wdata %08h | ready %b readyout %b resp %b rdata %08h irq %b",
               $time, rst_fabric_n, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize,
               ahb_hwdata, ahb_hready, bus.ahb_hreadyout, bus.ahb_hresp, bus.ahb_hrdata, bus.irq);
    end
  end

  // ==========================================================================
  // Run and watchdog
  // ==========================================================================

  initial begin : main
    longint unsigned seed;
    rst_core_n      = 1'b0;
    rst_fabric_n    = 1'b0;
    tap_valid       = 1'b0;
    tap_data        = '0;
    tap_last        = 1'b0;
    rec_ready       = 1'b0;
    ahb_hsel        = 1'b0;
    ahb_haddr       = '0;
    ahb_htrans      = 2'd0;
    ahb_hwrite      = 1'b0;
    ahb_hsize       = 3'd2;
    ahb_hwdata      = '0;
    other_phase     = 1'b0;
    other_ready     = 1'b1;
    started         = 1'b0;
    data_phase_ours = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    seed = name_seed(test_name);
    void'($value$plusargs("seed=%d", seed));
    env = new(bus, test_name, seed);
    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    env.run();
    if (env.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", env.errors);
    end
    $finish;
  end

  // About 1.6 times each run's length, in microseconds of simulated time, so
  // that a hung design ends early
  initial begin : watchdog
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "registers":    watchdog_us = 55;
      "core_reset":   watchdog_us = 180;
      "steering":     watchdog_us = 85;
      "fabric_reset": watchdog_us = 140;
      "reset_pulses": watchdog_us = 160;
      "malformed":    watchdog_us = 150;
      "disable":      watchdog_us = 85;
      "exponent":     watchdog_us = 150;
      "backpressure": watchdog_us = 135;
      "peaks":        watchdog_us = 300;
      "streaming":    watchdog_us = 150;
      "midgroup":     watchdog_us = 115;
      "map":          watchdog_us = 120;
      "gates":        watchdog_us = 90;
      default:        watchdog_us = 240;
    endcase
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog after %0d us", watchdog_us);
    $finish;
  end

endmodule
