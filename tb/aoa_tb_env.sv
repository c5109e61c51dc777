// ============================================================================
// aoa_tb_env.sv   Stream drivers, AHB manager, checks and runs
// ============================================================================

package aoa_tb_env_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import aoa_model_pkg::*;
  import aoa_tb_pkg::*;
  import aoa_tb_probe_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CTRL       = 16'h0004;
  localparam logic [15:0] ADDR_GAIN       = 16'h0008;
  localparam logic [15:0] ADDR_THRESH     = 16'h000C;
  localparam logic [15:0] ADDR_STATUS     = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0018;
  localparam logic [15:0] ADDR_RECORDS    = 16'h001C;
  localparam logic [15:0] ADDR_DISCARDS   = 16'h0020;
  localparam logic [15:0] ADDR_ABORTS     = 16'h0024;
  localparam logic [15:0] ADDR_WINDOW     = 16'h4000;
  localparam logic [31:0] ID_VALUE        = 32'h414F_4101;

  localparam logic [1:0] TRANS_IDLE   = 2'd0;
  localparam logic [1:0] TRANS_BUSY   = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [1:0] TRANS_SEQ    = 2'd3;

  typedef struct {
    logic [63:0] data;
    bit          last;
  } beat_t;

  typedef struct {
    int          id;
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [2:0]  size;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          killed;
    int          cycles;
    longint      address_cycle;
  } ahb_xfer_t;

  class aoa_env;

    virtual aoa_tb_if vif;

    string    test_name;
    aoa_model model;
    prng      rng;
    prng      bus_rng;
    int       errors = 0;
    bit       verbose = 0;

    // ========================================================================
    // State of the streams
    // ========================================================================

    beat_t     tap_queue [$];
    int        tap_gap_pct = 0;
    bit        tap_presenting = 0;
    bit        tap_hold = 0;
    tap_symbol arriving;
    tap_symbol arrived [$];
    bit        auto_judge = 1;
    int        symbols_arrived = 0;
    longint    beats_taken = 0;
    longint    header_cycle = 0;
    longint    arrival_cycles [$];
    longint    intake_cycles [$];

    record_t   received [$];
    longint    record_cycles [$];
    int        records_taken = 0;
    int        records_checked = 0;
    int        records_dropped = 0;
    bit        rec_hold = 0;
    int        rec_ready_pct = 100;

    longint    core_cycle = 0;
    bit        core_reset_seen = 0;
    int        core_resets = 0;

    // lanes of the design, for the runs that time its groups
    int        lanes = 20;
    int        maps_compared = 0;

    // ========================================================================
    // State of the bus
    // ========================================================================

    ahb_xfer_t ahb_requests [$];
    ahb_xfer_t ahb_results [int];
    ahb_xfer_t ahb_address;
    ahb_xfer_t ahb_data;
    bit        ahb_address_busy = 0;
    bit        ahb_data_busy = 0;
    int        ahb_next_id = 0;
    int        ahb_gap_pct = 0;
    int        fabric_reset_cycles = 12;
    int        fabric_resets = 0;
    longint    fabric_cycle = 0;
    longint    fabric_release_cycle = 0;
    int        last_address_id = -1;
    int        other_wait = 0;

    // inputs of the design, applied by the top at the falling edge
    bit          started = 0;
    logic        drive_rst_core_n = 1'b0;
    logic        drive_tap_valid = 1'b0;
    logic [63:0] drive_tap_data = '0;
    logic        drive_tap_last = 1'b0;
    logic        drive_rec_ready = 1'b0;
    logic        drive_rst_fabric_n = 1'b0;
    logic        drive_hsel = 1'b0;
    logic [15:0] drive_haddr = '0;
    logic [1:0]  drive_htrans = TRANS_IDLE;
    logic        drive_hwrite = 1'b0;
    logic [2:0]  drive_hsize = 3'd2;
    logic [31:0] drive_hwdata = '0;
    logic        drive_other_phase = 1'b0;
    logic        drive_other_ready = 1'b1;
    logic        drive_data_phase_ours = 1'b0;

    // low pulses between clock edges, driven by the top
    int          core_pulse_offset_ps = 0;
    int          core_pulse_width_ps = 0;
    int          fabric_pulse_offset_ps = 0;
    int          fabric_pulse_width_ps = 0;

    // antennas that carry taps, and further lines whose content is checked
    bit antenna_active [ANTENNAS];
    bit line_needed [STEER_LINES];

    int base_records;
    int base_discards;
    int base_aborts;
    int base_model_records;
    int base_model_discards;
    int base_model_aborts;

    function new(virtual aoa_tb_if bus, string name, longint unsigned seed);
      vif       = bus;
      test_name = name;
      rng       = new(seed);
      bus_rng   = new(seed + 1);
      model     = new();
      verbose   = $test$plusargs("verbose");
      void'($value$plusargs("lanes=%d", lanes));
      use_antennas(ANTENNAS);
      for (int line = 0; line < STEER_LINES; line++) begin
        line_needed[line] = 0;
      end
    endfunction

    // The first antennas of a spread: 4 k + (k mod 4) for k below 16, then the rest
    function void use_antennas(int count);
      for (int a = 0; a < ANTENNAS; a++) begin
        antenna_active[a] = count >= ANTENNAS;
      end
      for (int k = 0; k < 16 && k < count; k++) begin
        antenna_active[4 * k + k % 4] = 1;
      end
    endfunction

    function void fail(string message);
      $display("BENCH FAIL %0t %s: %s", $time, test_name, message);
      errors++;
      $finish;
    endfunction

    function void note(string message);
      $display("[%0t] %s", $time, message);
    endfunction

    task wait_core(int cycles);
      repeat (cycles) @(posedge vif.clk_core);
    endtask

    task wait_fabric(int cycles);
      repeat (cycles) @(posedge vif.clk_fabric);
    endtask

    // Applied at the next falling edge of clk_core
    task core_reset_assert();
      @(posedge vif.clk_core);
      drive_rst_core_n = 1'b0;
      @(negedge vif.clk_core);
    endtask

    task core_reset_release();
      @(posedge vif.clk_core);
      drive_rst_core_n = 1'b1;
      @(negedge vif.clk_core);
    endtask

    // A low pulse on rst_core_n the given time after the next rising edge of
    // clk_core; returns at a rising edge after its end
    task core_pulse(int offset_ps, int width_ps);
      @(negedge vif.clk_core);
      core_pulse_offset_ps = offset_ps;
      core_pulse_width_ps  = width_ps;
      while (core_pulse_width_ps != 0) begin
        @(posedge vif.clk_core);
      end
    endtask

    // The same on rst_fabric_n, after the next rising edge of clk_fabric
    task fabric_pulse(int offset_ps, int width_ps);
      @(negedge vif.clk_fabric);
      fabric_pulse_offset_ps = offset_ps;
      fabric_pulse_width_ps  = width_ps;
      while (fabric_pulse_width_ps != 0) begin
        @(posedge vif.clk_fabric);
      end
    endtask

    // ========================================================================
    // Tap and record streams
    // ========================================================================

    function void push_symbol(tap_symbol symbol);
      beat_t beat;
      beat.data = symbol.header;
      beat.last = symbol.samples.size() == 0;
      tap_queue.push_back(beat);
      foreach (symbol.samples[i]) begin
        beat.data = symbol.samples[i];
        beat.last = i == symbol.samples.size() - 1;
        tap_queue.push_back(beat);
      end
    endfunction

    function void compare_records();
      record_t got;
      record_t want;
      while (received.size() > 0 && model.records.size() > 0) begin
        got  = received.pop_front();
        want = model.records.pop_front();
        records_checked++;
        if (verbose) begin
          note($sformatf("record %0d: %s", records_checked, record_text(got)));
        end
        if (got !== want) begin
          $display("  got      %s (%032h)", record_text(got), got);
          $display("  expected %s (%032h)", record_text(want), want);
          fail($sformatf("record %0d differs from the model", records_checked));
        end
      end
    endfunction

    function void symbol_done();
      symbols_arrived++;
      arrival_cycles.push_back(core_cycle);
      intake_cycles.push_back(core_cycle - header_cycle + 1);
      if (auto_judge) begin
        model.judge(arriving);
      end else begin
        arrived.push_back(arriving);
      end
      arriving = null;
    endfunction

    function void tap_accept();
      beat_t beat;
      if (tap_queue.size() == 0) begin
        fail("tap beat taken with no beat queued");
        return;
      end
      beat = tap_queue.pop_front();
      tap_presenting = 0;
      beats_taken++;
      if (arriving == null) begin
        arriving = new(beat.data);
        header_cycle = core_cycle;
      end else begin
        arriving.samples.push_back(beat.data);
      end
      if (beat.last) begin
        symbol_done();
      end
    endfunction

    // The reset discards the partial symbol, the queued symbols, the open UE
    // and every record not yet taken.
    function void core_reset_effect();
      arriving       = null;
      tap_presenting = 0;
      arrived.delete();
      compare_records();
      if (received.size() > 0) begin
        fail("record taken that the model does not expect");
      end
      records_dropped += model.records.size();
      model.records.delete();
      model.core_reset();
      core_resets++;
    endfunction

    // ------------------------------------------------------------------------
    // Core side, at every falling edge of clk_core
    // ------------------------------------------------------------------------

    // Outputs are stable since the rising edge, and the inputs chosen here are
    // what the design samples at the next one, so a beat or record moves
    // exactly when valid and ready are both high now.
    function void core_step();
      core_cycle++;
      if (vif.core_in_reset && !core_reset_seen && started) begin
        core_reset_effect();
      end
      core_reset_seen = vif.core_in_reset;
      compare_records();

      // tap beat, held until taken
      if (!tap_presenting && !tap_hold && tap_queue.size() > 0 && !bus_rng.chance(tap_gap_pct)) begin
        tap_presenting = 1;
      end
      if (tap_presenting) begin
        drive_tap_valid = 1'b1;
        drive_tap_data  = tap_queue[0].data;
        drive_tap_last  = tap_queue[0].last;
        if (vif.tap_ready === 1'b1) begin
          tap_accept();
        end
      end else begin
        drive_tap_valid = 1'b0;
        drive_tap_data  = bus_rng.word64();
        drive_tap_last  = bus_rng.chance(50);
      end

      // record, none taken before the first reset has acted
      drive_rec_ready = started && !rec_hold && bus_rng.chance(rec_ready_pct);
      if (drive_rec_ready && vif.rec_valid === 1'b1) begin
        received.push_back(record_t'(vif.rec_data));
        record_cycles.push_back(core_cycle);
        records_taken++;
      end
    endfunction

    // ========================================================================
    // AHB-Lite manager
    // ========================================================================

    function void ahb_finish(ahb_xfer_t xfer);
      ahb_results[xfer.id] = xfer;
    endfunction

    // The data phase in flight completes, and the address phase presented is
    // taken, at the next rising edge when the bus ready is high now.
    function void fabric_step();
      bit ready;
      fabric_cycle++;

      // synchronous bus reset; a transfer may start in the cycle of the release
      if (fabric_reset_cycles > 0) begin
        drive_rst_fabric_n = 1'b0;
        fabric_reset_cycles--;
        if (ahb_data_busy) begin
          ahb_data.killed = 1;
          ahb_finish(ahb_data);
        end
        if (ahb_address_busy) begin
          ahb_address.killed = 1;
          ahb_finish(ahb_address);
        end
        ahb_data_busy    = 0;
        ahb_address_busy = 0;
        other_wait       = 0;
      end else begin
        if (!drive_rst_fabric_n) begin
          fabric_release_cycle = fabric_cycle;
        end
        drive_rst_fabric_n = 1'b1;
      end

      // ready of the subordinate that owns the data phase
      drive_other_phase = ahb_data_busy && !ahb_data.sel;
      drive_other_ready = other_wait == 0;
      if (drive_other_phase) begin
        ready = drive_other_ready;
        if (other_wait > 0) begin
          other_wait--;
        end
      end else begin
        ready = vif.ahb_hreadyout === 1'b1;
      end
      drive_data_phase_ours = ahb_data_busy && ahb_data.sel;
      drive_hwdata = ahb_data_busy ? ahb_data.wdata : 32'(bus_rng.word64());

      // address phase, held until taken
      if (!ahb_address_busy && drive_rst_fabric_n && ahb_requests.size() > 0 && !bus_rng.chance(ahb_gap_pct)) begin
        ahb_address = ahb_requests.pop_front();
        ahb_address.address_cycle = fabric_cycle;
        ahb_address_busy = 1;
        last_address_id = ahb_address.id;
      end
      if (ahb_address_busy) begin
        drive_hsel   = ahb_address.sel;
        drive_haddr  = ahb_address.addr;
        drive_htrans = ahb_address.trans;
        drive_hwrite = ahb_address.write;
        drive_hsize  = ahb_address.size;
      end else begin
        drive_hsel   = 1'b0;
        drive_haddr  = 16'(bus_rng.word64());
        drive_htrans = TRANS_IDLE;
        drive_hwrite = bus_rng.chance(50);
        drive_hsize  = 3'(bus_rng.range(0, 7));
      end

      // what the next rising edge does
      if (ahb_data_busy) begin
        ahb_data.cycles++;
      end
      if (!drive_rst_fabric_n || !ready) begin
        return;
      end
      if (ahb_data_busy) begin
        ahb_data.error = vif.ahb_hresp === 1'b1;
        ahb_data.rdata = vif.ahb_hrdata;
        ahb_finish(ahb_data);
        ahb_data_busy = 0;
      end
      if (ahb_address_busy) begin
        ahb_data         = ahb_address;
        ahb_data_busy    = 1;
        ahb_address_busy = 0;
        if (!ahb_data.sel) begin
          other_wait = bus_rng.range(0, 2);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Transfers
    // ------------------------------------------------------------------------

    function int ahb_issue(bit sel, logic [1:0] trans, bit write, logic [2:0] size,
                           logic [15:0] addr, logic [31:0] wdata);
      ahb_xfer_t xfer;
      xfer.id            = ahb_next_id++;
      xfer.sel           = sel;
      xfer.trans         = trans;
      xfer.write         = write;
      xfer.size          = size;
      xfer.addr          = addr;
      xfer.wdata         = wdata;
      xfer.rdata         = '0;
      xfer.error         = 0;
      xfer.killed        = 0;
      xfer.cycles        = 0;
      xfer.address_cycle = 0;
      ahb_requests.push_back(xfer);
      return xfer.id;
    endfunction

    task ahb_wait(int id, output ahb_xfer_t xfer);
      int guard;
      guard = 0;
      while (!ahb_results.exists(id)) begin
        @(posedge vif.clk_fabric);
        guard++;
        if (guard > 200000) begin
          fail($sformatf("AHB transfer %0d never completes", id));
        end
      end
      xfer = ahb_results[id];
      ahb_results.delete(id);
    endtask

    task ahb_do(bit write, logic [15:0] addr, logic [31:0] wdata, output ahb_xfer_t xfer,
                input logic [2:0] size = 3'd2);
      int id;
      id = ahb_issue(1, TRANS_NONSEQ, write, size, addr, wdata);
      ahb_wait(id, xfer);
    endtask

    task reg_write(logic [15:0] addr, logic [31:0] data);
      ahb_xfer_t xfer;
      ahb_do(1, addr, data, xfer);
      if (xfer.error || xfer.killed) begin
        fail($sformatf("write of %04h got ERROR", addr));
      end
      if (xfer.cycles != 1) begin
        fail($sformatf("write of %04h took %0d cycles instead of one", addr, xfer.cycles));
      end
    endtask

    task reg_read(logic [15:0] addr, output logic [31:0] data);
      ahb_xfer_t xfer;
      ahb_do(0, addr, 0, xfer);
      if (xfer.error || xfer.killed) begin
        fail($sformatf("read of %04h got ERROR", addr));
      end
      if (xfer.cycles != 1) begin
        fail($sformatf("read of %04h took %0d cycles instead of one", addr, xfer.cycles));
      end
      data = xfer.rdata;
    endtask

    task reg_check(logic [15:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (want & mask)) begin
        fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", addr, data, want, mask));
      end
    endtask

    // ERROR given at once, without a handshake: two cycles in all
    task expect_error(bit write, logic [15:0] addr, logic [2:0] size = 3'd2,
                      logic [31:0] wdata = 32'hDEAD_BEEF);
      ahb_xfer_t xfer;
      ahb_do(write, addr, wdata, xfer, size);
      if (!xfer.error) begin
        fail($sformatf("%s of %04h size %0d got OKAY, expected ERROR", write ? "write" : "read", addr, size));
      end
      if (xfer.cycles != 2) begin
        fail($sformatf("ERROR on %04h took %0d cycles, expected two", addr, xfer.cycles));
      end
    endtask

    // ------------------------------------------------------------------------
    // Steering window
    // ------------------------------------------------------------------------

    // Lowest word first, so that the line does not depend on the order in
    // which a simulator evaluates the parts of a concatenation
    function logic [255:0] random_line();
      logic [255:0] data;
      for (int part = 0; part < 4; part++) begin
        data[64 * part +: 64] = rng.word64();
      end
      return data;
    endfunction

    function logic [15:0] window_address(int line, int word);
      return ADDR_WINDOW + 16'(line * 32 + word * 4);
    endfunction

    // Queue the eight words of a line write; the result is word 7's response
    function int line_write_issue(int line, logic [255:0] data);
      int id;
      for (int w = 0; w < 8; w++) begin
        id = ahb_issue(1, TRANS_NONSEQ, 1, 3'd2, window_address(line, w), data[32 * w +: 32]);
      end
      return id;
    endfunction

    task line_write(int line, logic [255:0] data, output bit error, output bit killed);
      int        last_id;
      ahb_xfer_t xfer;
      last_id = line_write_issue(line, data);
      for (int id = last_id - 7; id < last_id; id++) begin
        ahb_wait(id, xfer);
        if (xfer.error && !xfer.killed) begin
          fail($sformatf("window word %0d of line %0d got ERROR", id - last_id + 7, line));
        end
      end
      ahb_wait(last_id, xfer);
      error  = xfer.error;
      killed = xfer.killed;
    endtask

    task line_read(int line, output logic [255:0] data, output bit error);
      int        first_id;
      ahb_xfer_t xfer;
      error = 0;
      first_id = ahb_next_id;
      for (int w = 0; w < 8; w++) begin
        void'(ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, window_address(line, w), 0));
      end
      for (int w = 0; w < 8; w++) begin
        ahb_wait(first_id + w, xfer);
        data[32 * w +: 32] = xfer.rdata;
        error |= xfer.error | xfer.killed;
      end
    endtask

    // Commit the lines of the active antennas and the needed lines, the words
    // of each line in order. The others keep unknown content, which meets only
    // zero taps.
    task store_load();
      int        first_id;
      int        lines [$];
      ahb_xfer_t xfer;
      first_id = ahb_next_id;
      for (int line = 0; line < STEER_LINES; line++) begin
        if (antenna_active[line % ANTENNAS] || line_needed[line]) begin
          void'(line_write_issue(line, model.line_get(line)));
          lines.push_back(line);
        end
      end
      for (int id = first_id; id < ahb_next_id; id++) begin
        ahb_wait(id, xfer);
        if (xfer.error || xfer.killed) begin
          fail($sformatf("steering load: word %0d of line %0d got ERROR", (id - first_id) % 8, lines[(id - first_id) / 8]));
        end
      end
    endtask

    task line_expect(int line, logic [255:0] want);
      logic [255:0] data;
      bit           error;
      line_read(line, data, error);
      if (error) begin
        fail($sformatf("read of line %0d got ERROR", line));
      end
      if (data !== want) begin
        fail($sformatf("line %0d reads %064h, expected %064h", line, data, want));
      end
    endtask

    // ========================================================================
    // Configuration and status
    // ========================================================================

    task set_config(bit enable, int gain, int thresh);
      reg_write(ADDR_GAIN, gain);
      reg_write(ADDR_THRESH, thresh);
      reg_write(ADDR_CTRL, enable);
      model.set_config(gain, thresh);
    endtask

    task set_enable(bit enable);
      reg_write(ADDR_CTRL, enable);
    endtask

    // Poll STATUS until three reads in a row show the wanted enable and, if asked, idle
    task wait_status(bit enabled, bit need_idle, int limit = 4000);
      logic [31:0] status;
      int          good;
      good = 0;
      for (int poll = 0; poll < limit; poll++) begin
        reg_read(ADDR_STATUS, status);
        if (!status[0] && !status[3] && status[1] == enabled && (!need_idle || status[2])) begin
          good++;
          if (good == 3) begin
            return;
          end
        end else begin
          good = 0;
        end
        wait_fabric(4);
      end
      fail($sformatf("STATUS never showed enabled %0d idle %0d (last %08h)", enabled, need_idle, status));
    endtask

    task wait_core_up();
      logic [31:0] status;
      for (int poll = 0; poll < 1000; poll++) begin
        reg_read(ADDR_STATUS, status);
        if (!status[0] && !status[3]) begin
          return;
        end
        wait_fabric(2);
      end
      fail("STATUS still shows the core in reset or a configuration in flight");
    endtask

    // ========================================================================
    // Symbols and records
    // ========================================================================

    function tap_symbol make_symbol(int ue, int exponent, int index, int count, tap_field field);
      field.keep(antenna_active);
      return field.symbol(make_header(ue, exponent, index, count));
    endfunction

    function tap_symbol noise_symbol(int amplitude, logic [63:0] header);
      tap_field field;
      field = random_field(rng, amplitude);
      field.keep(antenna_active);
      return field.symbol(header);
    endfunction

    function void send_ue(int ue, int count, int exponents [4], int strengths [4]);
      for (int i = 0; i < count; i++) begin
        push_symbol(make_symbol(ue, exponents[i], i, count, scene_field(rng, strengths[i])));
      end
    endfunction

    task wait_taps_sent(int limit = 400000);
      int guard;
      guard = 0;
      while (tap_queue.size() > 0) begin
        @(posedge vif.clk_core);
        guard++;
        if (guard > limit) begin
          fail($sformatf("tap stream stalled with %0d beats queued", tap_queue.size()));
        end
      end
    endtask

    task wait_arrivals(int count, int limit = 400000);
      int guard;
      guard = 0;
      while (symbols_arrived < count) begin
        @(posedge vif.clk_core);
        guard++;
        if (guard > limit) begin
          fail($sformatf("only %0d of %0d symbols taken", symbols_arrived, count));
        end
      end
    endtask

    // Wait until every record the model expects has arrived and matched
    task wait_records(int limit = 400000);
      int guard;
      guard = 0;
      while (model.records.size() > 0) begin
        @(posedge vif.clk_core);
        guard++;
        if (guard > limit) begin
          fail($sformatf("%0d expected records missing, %0d taken so far", model.records.size(), records_taken));
        end
      end
      compare_records();
    endtask

    // Every symbol sent and every record it gives checked
    task drain(int limit = 400000);
      wait_taps_sent(limit);
      wait_records(limit);
    endtask

    task wait_record_count(int count, int limit = 400000);
      int guard;
      guard = 0;
      while (records_taken < count) begin
        @(posedge vif.clk_core);
        guard++;
        if (guard > limit) begin
          fail($sformatf("only %0d of %0d records taken", records_taken, count));
        end
      end
    endtask

    // Manual judging, for runs where an engine event falls between symbols
    task judge_next();
      while (arrived.size() == 0) begin
        @(posedge vif.clk_core);
      end
      model.judge(arrived.pop_front());
    endtask

    task expect_quiet(int cycles);
      int taken;
      taken = records_taken;
      wait_core(cycles);
      if (records_taken != taken) begin
        fail("record taken where none is expected");
      end
    endtask

    // Counters against the model's event counts since the mark
    task counters_mark();
      logic [31:0] value;
      reg_read(ADDR_RECORDS, value);
      base_records = value;
      reg_read(ADDR_DISCARDS, value);
      base_discards = value;
      reg_read(ADDR_ABORTS, value);
      base_aborts = value;
      base_model_records  = records_taken;
      base_model_discards = model.discards;
      base_model_aborts   = model.aborts;
    endtask

    // A register shows an event within 40 fabric cycles
    task counters_check();
      wait_fabric(40);
      reg_check(ADDR_RECORDS,  (base_records  + records_taken  - base_model_records)  & 'hFFFF);
      reg_check(ADDR_DISCARDS, (base_discards + model.discards - base_model_discards) & 'hFFFF);
      reg_check(ADDR_ABORTS,   (base_aborts   + model.aborts   - base_model_aborts)   & 'hFFFF);
    endtask

    // ========================================================================
    // Bring-up and end of run
    // ========================================================================

    task bring_up();
      drive_rst_core_n = 1'b0;
      wait_core(16);
      core_reset_release();
      wait_core(8);
      started = 1;
      while (!drive_rst_fabric_n) begin
        @(posedge vif.clk_fabric);
      end
      wait_core_up();
    endtask

    task finish_run();
      drain();
      expect_quiet(2000);
      if (tap_queue.size() > 0) begin
        fail($sformatf("%0d tap beats never taken", tap_queue.size()));
      end
      note($sformatf("%0d symbols, %0d records checked, %0d dropped by %0d core resets, %0d bus resets, %0d core cycles",
                     symbols_arrived, records_checked, records_dropped, core_resets, fabric_resets, core_cycle));
      if (attached()) begin
        note($sformatf("power map compared with the model %0d times", maps_compared));
      end else begin
        note("power map not compared: the bench is built without its probe");
      end
    endtask

    `include "aoa_tb_runs.svh"

    task run();
      case (test_name)
        "backpressure": run_backpressure();
        "malformed":    run_malformed();
        "exponent":     run_exponent();
        "peaks":        run_peaks();
        "steering":     run_steering();
        "core_reset":   run_core_reset();
        "fabric_reset": run_fabric_reset();
        "reset_pulses": run_reset_pulses();
        "disable":      run_disable();
        "registers":    run_registers();
        "streaming":    run_streaming();
        "midgroup":     run_midgroup();
        "map":          run_map();
        "gates":        run_gates();
        "workload":     run_workload();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

endpackage
