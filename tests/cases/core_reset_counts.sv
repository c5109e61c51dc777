// ============================================================================
// core_reset_counts.sv   Event counts cut by a core reset
// ============================================================================

module core_reset_counts;

  timeunit 1ps;
  timeprecision 1ps;

  import aoa_model_pkg::*;
  import aoa_tb_pkg::*;
  import aoa_tb_env_pkg::*;

  localparam longint CORE_PERIOD   = 741;
  localparam longint CORE_HIGH     = 371;
  localparam longint FABRIC_PERIOD = 2222;
  localparam longint FABRIC_HALF   = 1111;

  // edges from the alignment edge to the event, cycles for the transfers of
  // a record's own symbol to end, and fabric cycles before the counter reads
  localparam int EVENT_EDGE  = 12;
  localparam int SETTLE_WAIT = 300;
  localparam int READ_WAIT   = 60;

  // edges from an event to the raise of the status request that carries it
  localparam int RECORD_LATENCY  = 2;
  localparam int DISCARD_LATENCY = 4;

  aoa_tb_if bus ();
  aoa_env   env;

  logic         rst_core_n;
  logic         rst_fabric_n;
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
  logic [7:0]   scan_out;

  aoa_top dut (
    .clk_core      (bus.clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (bus.clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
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
    .ahb_hready    (bus.ahb_hreadyout),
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
  // Clocks
  // ==========================================================================

  initial begin
    bus.clk_core = 1'b0;
    #200;
    forever begin
      bus.clk_core = 1'b1;
      #(CORE_HIGH);
      bus.clk_core = 1'b0;
      #(CORE_PERIOD - CORE_HIGH);
    end
  end

  // A case asks for a rising clk_fabric edge at a set time. The low phase in
  // progress is stretched until a rising edge falls a whole number of periods
  // before that time, so that no fabric cycle is ever shorter than its period.
  longint fabric_target = -1;

  initial begin
    longint rise;
    bus.clk_fabric = 1'b0;
    #577;
    forever begin
      bus.clk_fabric = 1'b1;
      #(FABRIC_HALF);
      bus.clk_fabric = 1'b0;
      if (fabric_target >= 0) begin
        rise = fabric_target;
        while (rise - FABRIC_PERIOD >= $time + FABRIC_HALF) begin
          rise -= FABRIC_PERIOD;
        end
        if (rise < $time + FABRIC_HALF) begin
          $display("BENCH FAIL fabric edge asked for %0d ps is too close at %0d ps", fabric_target, $time);
          $finish;
        end
        fabric_target = -1;
        #(rise - $time);
      end else begin
        #(FABRIC_HALF);
      end
    end
  end

  longint fabric_rises [$];

  always @(posedge bus.clk_fabric) begin
    fabric_rises.push_back($time);
    if (fabric_rises.size() > 32) begin
      void'(fabric_rises.pop_front());
    end
  end

  // ==========================================================================
  // Bus and core reset view
  // ==========================================================================

  // The environment's manager chooses the bus inputs at each falling edge
  always @(negedge bus.clk_fabric) begin
    if (env != null) begin
      env.fabric_step();
      rst_fabric_n <= env.drive_rst_fabric_n;
      ahb_hsel     <= env.drive_hsel;
      ahb_haddr    <= env.drive_haddr;
      ahb_htrans   <= env.drive_htrans;
      ahb_hwrite   <= env.drive_hwrite;
      ahb_hsize    <= env.drive_hsize;
      ahb_hwdata   <= env.drive_hwdata;
    end
  end

  logic [1:0] core_reset_capture = 2'b00;
  logic [1:0] core_reset_stages  = 2'b00;

  always @(posedge bus.clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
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
  // Expected counts
  // ==========================================================================

  // Edges are numbered on one line, 0 for the first rising clk_core edge
  // after rst_core_n falls, -1 for the last one before it. The core's
  // synchronized reset rises at edge 1, which keeps any later request low,
  // drops the request at the next edge and clears the capture stages of the
  // fabric's view of the core reset. A request raised at edge r is taken
  // when a rising clk_fabric edge falls strictly between edges r and 1: that
  // edge loads the request synchronizer, and the fabric's view of the reset
  // is still low two edges later, when the transfer is taken. The phase is
  // the time from edge 0 to the next rising clk_fabric edge. The plusarg
  // +latency_shift moves every expected edge, for a run that must fail.
  int latency_shift = 0;

  function automatic bit counted_expected(int latency, int k, longint phase);
    int     raise;
    longint fabric_edge;
    raise = latency + latency_shift - k;
    if (raise >= 1) begin
      return 0;
    end
    for (int n = -4; n <= 1; n++) begin
      fabric_edge = phase + n * FABRIC_PERIOD;
      if (fabric_edge > raise * CORE_PERIOD && fabric_edge < CORE_PERIOD) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  int passed = 0;
  int failed = 0;
  int counted_cases [string][8];

  function automatic string padded(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  function automatic logic [63:0] bad_tag_header(int ue);
    return make_header(ue, 2, 0, 1, 'h5A);
  endfunction

  task automatic read_counts(output int records, output int discards, output int aborts);
    logic [31:0] value;
    env.reg_read(ADDR_RECORDS, value);
    records = value;
    env.reg_read(ADDR_DISCARDS, value);
    discards = value;
    env.reg_read(ADDR_ABORTS, value);
    aborts = value;
  endtask

  // One header beat with tap_last, taken at the next rising edge
  task automatic header_beat(logic [63:0] header);
    @(negedge bus.clk_core);
    if (bus.tap_ready !== 1'b1) begin
      env.fail("tap_ready low where a header beat is due");
    end
    tap_valid <= 1'b1;
    tap_data  <= header;
    tap_last  <= 1'b1;
    @(posedge bus.clk_core);
    @(negedge bus.clk_core);
    tap_valid <= 1'b0;
    tap_last  <= 1'b0;
  endtask

  // Variants: "record" takes an aborted record at the event edge, "discard"
  // takes a symbol with a bad tag there, and "busy" takes the record while
  // the status transfer of a discard three edges earlier is in flight.
  task automatic run_case(string variant, int k, int fall_ps, longint phase_wanted, int ue);
    int     records_before, discards_before, aborts_before;
    int     records_after, discards_after, aborts_after;
    int     records_counted, discards_counted, aborts_counted;
    int     want_records, want_discards;
    bit     record_event;
    bit     counted, want_counted, good;
    longint align_time, edge_zero, phase;
    int     guard;

    record_event = variant != "discard";

    env.wait_core(100);
    read_counts(records_before, discards_before, aborts_before);

    // An aborted record waits in the slice, and the status transfers of its
    // discard and of the idle changes are over before the event
    if (record_event) begin
      header_beat(make_header(ue, 3, 0, 1));
      guard = 0;
      while (bus.rec_valid !== 1'b1) begin
        @(negedge bus.clk_core);
        guard++;
        if (guard > 2000) begin
          env.fail("aborted record never presented");
        end
      end
      env.wait_core(SETTLE_WAIT);
    end

    // Edges from here are counted as n = 1, 2, ..., the event at EVENT_EDGE
    // and the last edge before the fall at EVENT_EDGE + k - 1
    @(posedge bus.clk_core);
    align_time    = $time;
    fabric_target = align_time + (EVENT_EDGE + k) * CORE_PERIOD + phase_wanted;
    for (int n = 1; n < EVENT_EDGE + k; n++) begin
      @(negedge bus.clk_core);
      tap_valid <= 1'b0;
      tap_last  <= 1'b0;
      rec_ready <= 1'b0;
      if ((variant == "busy" && n == EVENT_EDGE - 3) || (variant == "discard" && n == EVENT_EDGE)) begin
        if (bus.tap_ready !== 1'b1) begin
          env.fail($sformatf("tap_ready low at edge %0d of a %s case", n, variant));
        end
        tap_valid <= 1'b1;
        tap_data  <= bad_tag_header(ue + 1);
        tap_last  <= 1'b1;
      end
      if (record_event && n == EVENT_EDGE) begin
        if (bus.rec_valid !== 1'b1) begin
          env.fail("no record presented at the event edge");
        end
        rec_ready <= 1'b1;
      end
      @(posedge bus.clk_core);
    end

    // rst_core_n falls fall_ps after edge -1
    fork
      begin
        @(negedge bus.clk_core);
        tap_valid <= 1'b0;
        tap_last  <= 1'b0;
        rec_ready <= 1'b0;
      end
    join_none
    #(fall_ps);
    rst_core_n = 1'b0;
    @(posedge bus.clk_core);
    edge_zero = $time;
    env.wait_core(10);
    phase = -1;
    foreach (fabric_rises[i]) begin
      if (phase < 0 && fabric_rises[i] > edge_zero) begin
        phase = fabric_rises[i] - edge_zero;
      end
    end
    if (phase != phase_wanted) begin
      env.fail($sformatf("fabric phase %0d ps, asked for %0d ps", phase, phase_wanted));
    end
    if (record_event && bus.rec_valid === 1'b1) begin
      env.fail("record still presented after the event edge");
    end

    @(negedge bus.clk_core);
    rst_core_n = 1'b1;
    while (bus.core_in_reset) begin
      @(negedge bus.clk_core);
    end
    env.wait_core_up();
    env.wait_status(1, 1);
    env.wait_fabric(READ_WAIT);
    read_counts(records_after, discards_after, aborts_after);

    records_counted  = records_after - records_before;
    discards_counted = discards_after - discards_before;
    aborts_counted   = aborts_after - aborts_before;

    // The record case's own discard lies hundreds of edges before the fall
    if (variant == "discard") begin
      want_counted  = counted_expected(DISCARD_LATENCY, k, phase);
      want_records  = 0;
      want_discards = want_counted;
      counted       = discards_counted == 1;
      good          = records_counted == 0 && aborts_counted == 0 && discards_counted == want_discards;
    end else begin
      want_counted  = variant == "record" && counted_expected(RECORD_LATENCY, k, phase);
      want_records  = want_counted;
      want_discards = 1 + (variant == "busy" ? counted_expected(DISCARD_LATENCY, k + 3, phase) : 0);
      counted       = records_counted == 1;
      good          = records_counted == want_records && aborts_counted == want_records &&
                      discards_counted == want_discards;
    end

    if (good) begin
      passed++;
    end else begin
      failed++;
    end
    if (!counted_cases.exists(variant)) begin
      counted_cases[variant] = '{default: 0};
    end
    if (counted) begin
      counted_cases[variant][k - 1]++;
    end
    $display("%s k %0d  fall %3d ps  phase %4d ps  RECORDS +%0d ABORTS +%0d DISCARDS +%0d  %s expected %s %s",
             padded(variant, 8), k, fall_ps, phase, records_counted, aborts_counted, discards_counted,
             padded(counted ? "counted" : "not counted", 11),
             padded(want_counted ? "counted" : "not counted", 11), good ? "pass" : "FAIL");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Fall times after edge -1, and clk_fabric phases kept at least 100 ps
  // from every clk_core edge
  string  variants [3] = '{"record", "discard", "busy"};
  int     falls [3]    = '{111, 370, 630};
  longint phases [9]   = '{100, 370, 640, 841, 1111, 1381, 1582, 1852, 2122};

  initial begin : main
    int ue;

    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    tap_valid    = 1'b0;
    tap_data     = '0;
    tap_last     = 1'b0;
    rec_ready    = 1'b0;
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = 2'd0;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'd2;
    ahb_hwdata   = '0;
    void'($value$plusargs("latency_shift=%d", latency_shift));
    env = new(bus, "core_reset_counts", name_seed("core_reset_counts"));

    // bring-up with the engine enabled
    env.wait_core(16);
    @(negedge bus.clk_core);
    rst_core_n = 1'b1;
    while (!env.drive_rst_fabric_n) begin
      @(posedge bus.clk_fabric);
    end
    env.wait_core_up();
    env.reg_write(ADDR_CTRL, 1);
    env.wait_status(1, 1);

    ue = 16'h2000;
    foreach (variants[v]) begin
      for (int k = 1; k <= 8; k++) begin
        foreach (falls[f]) begin
          foreach (phases[p]) begin
            run_case(variants[v], k, falls[f], phases[p], ue);
            ue += 2;
          end
        end
      end
    end

    $display("");
    $display("Cases counted, of %0d fall and fabric phases each", $size(falls) * $size(phases));
    $display("variant   k=1  k=2  k=3  k=4  k=5  k=6  k=7  k=8");
    foreach (variants[v]) begin
      string line;
      line = padded(variants[v], 8);
      for (int k = 1; k <= 8; k++) begin
        line = {line, $sformatf(" %4d", counted_cases[variants[v]][k - 1])};
      end
      $display("%s", line);
    end
    $display("core_reset_counts: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d cases differ from the expected counts", failed);
    end
    $finish;
  end

  initial begin : watchdog
    #(64'd2_000_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
