// ============================================================================
// aoa_tb_runs.svh   Test runs of the AOA testbench
// ============================================================================

    // ========================================================================
    // Shared steps
    // ========================================================================

    task wait_config_sent();
      logic [31:0] status;
      for (int poll = 0; poll < 2000; poll++) begin
        reg_read(ADDR_STATUS, status);
        if (!status[0] && !status[3]) begin
          return;
        end
        wait_fabric(2);
      end
      fail("configuration transfer never completes");
    endtask

    task setup_engine(int gain, int thresh);
      bring_up();
      set_config(0, gain, thresh);
      store_load();
      counters_mark();
      set_enable(1);
    endtask

    // Record the model gives for these symbols, for checking a crafted stimulus
    function record_t probe(tap_symbol symbols [$], int gain, int thresh);
      aoa_model scratch;
      scratch = new();
      scratch.copy_steering(model);
      scratch.set_config(gain, thresh);
      foreach (symbols[i]) begin
        scratch.judge(symbols[i]);
      end
      return scratch.records[$];
    endfunction

    function void intend(record_t r, string name, int beam, int delay, int first, bit at_peak,
                         bit saturated);
      if (r.peak_beam != beam || r.peak_delay != delay || r.first_delay != first ||
          r.first_at_peak != at_peak || r.saturated != saturated) begin
        $display("  model gives %s", record_text(r));
        fail($sformatf("stimulus %s does not give the intended peak", name));
      end
    endfunction

    // Sum of all map cells the model gives for these symbols
    function longint map_sum(tap_symbol symbols [$], int gain);
      aoa_model scratch;
      longint   sum;
      scratch = new();
      scratch.copy_steering(model);
      scratch.set_config(gain, THRESH_RESET);
      foreach (symbols[i]) begin
        scratch.judge(symbols[i]);
      end
      sum = 0;
      for (int i = 0; i < BEAMS * DELAYS; i++) begin
        sum += scratch.map[i / DELAYS][i % DELAYS];
      end
      return sum;
    endfunction

    // A tap whose power re^2 + im^2 is exactly the value, if there is one
    function bit square_pair(int value, output int re, output int im);
      for (re = 0; re <= 127; re++) begin
        for (im = 0; im <= re; im++) begin
          if (re * re + im * im == value) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // One symbol, at unit gain, whose peak beam holds a cell of exactly T at
    // the low delay and one of T + 1 at the high delay, so that the first path
    // is the high delay. N is the first noise floor from the start value for
    // which T = (N x THRESH) >> 4 and T + 1 are both tap powers, and taps on
    // other antennas bring the map sum to the middle of N's range. The peak
    // region is a list of taps (antenna, delay from the peak, re, im), the
    // peak first.
    function tap_symbol threshold_symbol(int ue, int thresh, int start_noise, int peak_delay,
                                         int low_delay, int high_delay, int region [$], output int noise);
      tap_field  field;
      tap_symbol symbols [$];
      int        fill [$];
      int        threshold;
      int        re;
      int        im;
      int        high_re;
      int        high_im;
      int        level;
      int        slot;
      longint    missing;

      // noise floor with tap powers at T and T + 1
      noise = 0;
      for (int n = start_noise; n < start_noise + 200 && noise == 0; n++) begin
        threshold = (n * thresh) >> 4;
        if (square_pair(threshold, re, im) && square_pair(threshold + 1, high_re, high_im)) begin
          noise = n;
        end
      end
      if (noise == 0) begin
        fail($sformatf("no noise floor near %0d gives tap powers at the threshold for THRESH %0d", start_noise, thresh));
      end

      field = new();
      for (int i = 0; i < region.size(); i += 4) begin
        field.set(region[i], peak_delay + region[i + 1], region[i + 2], region[i + 3]);
      end
      field.set(region[0], low_delay, re, im);
      field.set(region[0], high_delay, high_re, high_im);

      // Fill antennas have no tap on either neighbour, so each fill tap adds
      // re^2 to its own beam and to the two pair beams that see it
      fill = '{0, 30, 32, 62};
      symbols = '{make_symbol(ue, 6, 0, 1, field)};
      missing = longint'(noise) * 8192 + 4096 - map_sum(symbols, 0);
      slot = 0;
      while (missing > 300) begin
        level = missing >= 3 * 60 * 60 ? 60 : $rtoi($floor($sqrt(real'(missing) / 3.0)));
        if (slot >= fill.size() * DELAYS) begin
          fail("threshold stimulus runs out of fill taps");
        end
        field.set(fill[slot % fill.size()], slot / fill.size(), level, 0);
        missing -= 3 * level * level;
        slot++;
      end
      return make_symbol(ue, 6, 0, 1, field);
    endfunction

    task wait_until_cycle(longint cycle);
      while (core_cycle < cycle) begin
        @(posedge vif.clk_core);
      end
    endtask

    // Returns at the first falling edge after the design leaves reset
    task wait_core_release();
      @(negedge vif.clk_core);
      while (vif.core_in_reset) begin
        @(negedge vif.clk_core);
      end
    endtask

    task wait_address_phase(int id, int extra);
      while (last_address_id < id) begin
        @(posedge vif.clk_fabric);
      end
      wait_fabric(extra);
    endtask

    // Bus reset for some cycles; transfers queued meanwhile start with the release
    task fabric_reset_begin(int cycles);
      fabric_reset_cycles = cycles;
      while (drive_rst_fabric_n) begin
        @(posedge vif.clk_fabric);
      end
      model.set_config(GAIN_RESET, THRESH_RESET);
      fabric_resets++;
    endtask

    task fabric_reset_end();
      while (!drive_rst_fabric_n) begin
        @(posedge vif.clk_fabric);
      end
    endtask

    // Writes a register and reads it back in the first cycles after a bus reset
    task fabric_first_access(logic [31:0] value);
      int        write_id;
      int        read_id;
      int        id_id;
      ahb_xfer_t xfer;
      write_id = ahb_issue(1, TRANS_NONSEQ, 1, 3'd2, ADDR_IRQ_ENABLE, value);
      read_id  = ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, ADDR_IRQ_ENABLE, 0);
      id_id    = ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, ADDR_ID, 0);
      fabric_reset_end();
      ahb_wait(write_id, xfer);
      if (xfer.error || xfer.killed || xfer.cycles != 1 || xfer.address_cycle != fabric_release_cycle) begin
        fail("write in the first cycle after the bus reset was not taken at once");
      end
      ahb_wait(read_id, xfer);
      if (xfer.error || xfer.rdata !== (value & 32'h1F)) begin
        fail($sformatf("IRQ_ENABLE written in the first cycle after the bus reset reads %08h", xfer.rdata));
      end
      ahb_wait(id_id, xfer);
      if (xfer.error || xfer.rdata !== ID_VALUE) begin
        fail("ID read after the bus reset is wrong");
      end
    endtask

    task check_irq(bit want);
      wait_fabric(4);
      @(negedge vif.clk_fabric);
      if (vif.irq !== want) begin
        fail($sformatf("irq is %b, expected %b", vif.irq, want));
      end
    endtask

    task wait_record_valid(int limit = 400000);
      int guard;
      guard = 0;
      while (vif.rec_valid !== 1'b1) begin
        @(negedge vif.clk_core);
        guard++;
        if (guard > limit) begin
          fail("record never presented");
        end
      end
    endtask

    // Takes the waiting record at the given rising clk_core edge after the
    // bus reset in progress ends, counting from one. The fabric domain leaves
    // the reset at the first rising clk_fabric edge that samples the port
    // high, and the core counts from that edge, not from the port. A core
    // edge at the same instant still sees the register before the edge.
    task take_record_after_bus_release(int count);
      int      edges;
      int      taken;
      realtime release_edge;
      if (drive_rst_fabric_n || vif.rec_valid !== 1'b1 || count < 2) begin
        fail("record take not set up inside a bus reset");
      end
      taken = records_taken;
      while (!drive_rst_fabric_n) begin
        @(posedge vif.clk_fabric);
      end
      release_edge = $realtime;
      edges = 0;
      while (edges < count - 1) begin
        @(posedge vif.clk_core);
        if ($realtime > release_edge) begin
          edges++;
        end
      end
      rec_hold = 0;
      @(posedge vif.clk_core);
      rec_hold = 1;
      if (records_taken != taken + 1) begin
        fail($sformatf("record not taken at core edge %0d after the bus reset", count));
      end
    endtask

    // ========================================================================
    // Back-pressure on both streams
    // ========================================================================

    // Three UEs with the record stream held: one record waits in the slice,
    // one in the peak unit, and the third UE stops before its peak search.
    task run_backpressure();
      use_antennas(16);
      steer_array(model, rng, 10);
      setup_engine(20, 72);
      tap_gap_pct = 40;
      ahb_gap_pct = 30;
      rec_hold = 1;
      send_ue(16'h0B01, 1, '{3, 0, 0, 0}, '{60, 0, 0, 0});
      send_ue(16'h0B02, 1, '{7, 0, 0, 0}, '{50, 0, 0, 0});
      send_ue(16'h0B03, 1, '{2, 0, 0, 0}, '{80, 0, 0, 0});

      // The third symbol is taken when the first has been read, and the
      // goal of 34,000 cycles a symbol bounds the two passes after it.
      wait_arrivals(3);
      wait_core(2 * 34000);
      if (records_taken != 0) begin
        fail("record taken while rec_ready was low");
      end
      rec_hold = 0;
      rec_ready_pct = 25;
      wait_record_count(1);
      rec_hold = 1;
      wait_core(3000);
      rec_hold = 0;
      rec_ready_pct = 60;
      finish_run();
      counters_check();
    endtask

    // ========================================================================
    // Malformed and out-of-order symbols
    // ========================================================================

    task run_malformed();
      tap_symbol symbol;
      use_antennas(16);
      steer_array(model, rng, 6);
      setup_engine(20, 64);
      tap_gap_pct = 5;

      // short symbol 0 of a two-symbol UE, then its good symbol 1
      symbol = make_symbol(16'h0C01, 3, 0, 2, scene_field(rng, 60));
      repeat (24) void'(symbol.samples.pop_back());
      push_symbol(symbol);
      push_symbol(make_symbol(16'h0C01, 3, 1, 2, scene_field(rng, 60)));

      // long last symbol of a two-symbol UE
      push_symbol(make_symbol(16'h0C02, 5, 0, 2, scene_field(rng, 60)));
      symbol = make_symbol(16'h0C02, 5, 1, 2, scene_field(rng, 60));
      repeat (6) symbol.samples.push_back(rng.word64());
      push_symbol(symbol);

      // invalid headers
      push_symbol(noise_symbol(20, make_header(16'h0C03, 1, 0, 0)));
      push_symbol(noise_symbol(20, make_header(16'h0C03, 1, 0, 5)));
      push_symbol(noise_symbol(20, make_header(16'h0C03, 1, 0, 7)));
      push_symbol(noise_symbol(20, make_header(16'h0C03, 1, 2, 2)));
      push_symbol(noise_symbol(20, make_header(16'h0C03, 1, 3, 1)));
      push_symbol(noise_symbol(20, make_header(16'h0C03, 1, 0, 1, 'hA4)));
      push_symbol(noise_symbol(20, make_header(16'h0C03, 1, 0, 1, 'h25)));
      push_symbol(noise_symbol(20, make_header(16'h0C03, 1, 0, 1, 'hA5, 1)));
      push_symbol(noise_symbol(20, make_header(16'h0C03, 1, 0, 1, 'hA5, 32'h4000_0000)));

      // a header with tap_last, and short and long symbols
      symbol = new(make_header(16'h0C04, 2, 0, 1));
      push_symbol(symbol);
      symbol = noise_symbol(20, make_header(16'h0C05, 2, 1, 2));
      repeat (500) void'(symbol.samples.pop_back());
      push_symbol(symbol);
      symbol = noise_symbol(20, make_header(16'h0C06, 2, 0, 1));
      repeat (40) symbol.samples.push_back(rng.word64());
      push_symbol(symbol);

      // lost last symbol, then the next UE's symbol 0
      push_symbol(make_symbol(16'h0C07, 8, 0, 2, scene_field(rng, 50)));
      push_symbol(make_symbol(16'h0C08, 4, 0, 1, scene_field(rng, 70)));

      // a count that changes within the UE
      push_symbol(make_symbol(16'h0C0A, 1, 0, 2, scene_field(rng, 50)));
      push_symbol(make_symbol(16'h0C0A, 1, 1, 3, scene_field(rng, 50)));

      finish_run();
      counters_check();
    endtask

    // ========================================================================
    // Back-to-back UEs at the exponent extremes
    // ========================================================================

    // Symbol shifts of 2 (e - e0) - G: -24, +16 - 24 and -14 - 24, then a UE at e0 = 15
    task run_exponent();
      use_antennas(16);
      steer_array(model, rng, 4);
      setup_engine(24, 48);
      send_ue(16'h0D01, 3, '{7, 15, 0, 0}, '{60, 1, 110, 0});
      send_ue(16'h0D02, 1, '{15, 0, 0, 0}, '{60, 0, 0, 0});
      finish_run();
      counters_check();
    endtask

    // ========================================================================
    // Peaks at the edges, ties, saturation and the threshold
    // ========================================================================

    task run_peaks();
      tap_field  field;
      tap_symbol symbols [$];
      record_t   r;
      int        noise;
      int        square;
      int        thresh;
      int        active [$];
      int        thresholds [$];
      int        start_noises [$];
      int        peak_delays [$];
      int        low_delays [$];
      int        high_delays [$];
      int        regions [2][$];
      int        signs [3];

      // beam k sees antenna k, beam 64 + k antennas k and k + 1: only the
      // antennas that the cases below use carry taps
      active = '{0, 1, 6, 7, 8, 9, 10, 30, 31, 32, 33, 36, 37, 38, 39, 40, 41, 42, 61, 62, 63};
      for (int a = 0; a < ANTENNAS; a++) begin
        antenna_active[a] = 0;
      end
      foreach (active[i]) begin
        antenna_active[active[i]] = 1;
      end
      steer_pairs(model);
      setup_engine(0, 64);

      // beam 0, delay 0, tied with beam 63; neighbours across every edge
      field = new();
      field.noise(rng, 3);
      field.set(0, 0, 90, 40);
      field.set(63, 0, -40, -90);
      field.set(1, 0, -60, 0);
      field.set(62, 0, 20, 45);
      field.set(32, 0, 50, 0);
      field.set(0, 1, 70, 0);
      field.set(0, 63, 80, 30);
      symbols = '{make_symbol(16'h0E01, 4, 0, 1, field)};
      r = probe(symbols, 0, 64);
      intend(r, "corner 0/0", 0, 0, 0, 1, 0);
      push_symbol(symbols[0]);

      // beam 127, delay 63; the lowest bin above the threshold is delay 0
      field = new();
      field.noise(rng, 3);
      field.set(63, 63, 50, 40);
      field.set(0, 63, 50, 40);
      field.set(62, 63, 20, 0);
      field.set(31, 63, 40, 40);
      field.set(32, 63, 30, 30);
      field.set(63, 62, 30, 0);
      field.set(0, 62, 30, 0);
      field.set(63, 0, 40, 0);
      field.set(0, 0, 40, 0);
      field.set(63, 40, 30, 20);
      field.set(0, 40, 30, 20);
      symbols = '{make_symbol(16'h0E02, 4, 0, 1, field)};
      r = probe(symbols, 0, 64);
      intend(r, "corner 127/63", 127, 63, 0, 0, 0);
      push_symbol(symbols[0]);

      // az 31 at el 1, with beam 64 as large as the peak
      field = new();
      field.noise(rng, 3);
      field.set(63, 30, 100, 60);
      field.set(0, 30, -60, -40);
      field.set(1, 30, -40, -20);
      field.set(62, 30, -30, -20);
      field.set(31, 30, 50, 30);
      field.set(32, 30, 20, 20);
      field.set(63, 29, 60, 40);
      field.set(63, 31, 40, 30);
      symbols = '{make_symbol(16'h0E03, 4, 0, 1, field)};
      r = probe(symbols, 0, 64);
      intend(r, "row edge", 63, 30, 29, 0, 0);
      if ($signed(r.frac_delay) != -4 || $signed(r.frac_az) != 0 || $signed(r.frac_el) != 7) begin
        fail("row edge stimulus does not give the intended offsets");
      end
      push_symbol(symbols[0]);

      // saturated cells tied on two beams and two delays, and on beam 100 at delay 5
      field = new();
      field.noise(rng, 3);
      field.set(6, 20, 127, 127);
      field.set(7, 20, 127, 127);
      field.set(8, 20, 127, 127);
      field.set(6, 21, 127, 127);
      field.set(7, 21, 127, 127);
      field.set(36, 5, 127, 127);
      field.set(37, 5, 127, 127);
      field.set(6, 3, 30, 30);
      field.set(7, 3, 30, 30);
      symbols = '{make_symbol(16'h0E04, 4, 0, 1, field)};
      r = probe(symbols, 0, 64);
      intend(r, "saturated ties", 70, 20, 3, 0, 1);
      push_symbol(symbols[0]);
      drain();

      // Threshold edges, one UE for each THRESH. The peak beams are 38 and
      // 40, away from every edge, and the offsets change sign in every
      // direction from one UE to the next.
      thresholds   = '{183, 91};
      start_noises = '{36, 52};
      peak_delays  = '{50, 45};
      low_delays   = '{12, 5};
      high_delays  = '{31, 20};
      regions[0]   = '{38, 0, 100, 0,     38, -1, 40, 30,    38, 1, 60, 50,
                       37, 0, -30, 50,    39, 0, -20, -30,
                       6, 0, 30, 0,       7, 0, 20, 40};
      regions[1]   = '{40, 0, 0, 110,     40, -1, 50, 50,    40, 1, 30, 20,
                       39, 0, 10, -40,    41, 0, -60, -30,
                       8, 0, 60, 0,       9, 0, -40, 10};
      foreach (thresholds[k]) begin
        symbols = '{threshold_symbol(16'h0E10 + k, thresholds[k], start_noises[k], peak_delays[k],
                                     low_delays[k], high_delays[k], regions[k], noise)};
        r = probe(symbols, 0, thresholds[k]);
        intend(r, $sformatf("threshold edge at THRESH %0d", thresholds[k]), regions[k][0],
               peak_delays[k], high_delays[k], 0, 0);
        if (r.noise_floor != noise) begin
          fail($sformatf("threshold stimulus gives a noise floor of %0d instead of %0d", r.noise_floor, noise));
        end
        if (k == 0) begin
          signs = '{1, -1, 1};
        end else begin
          signs = '{-1, 1, -1};
        end
        if ($signed(r.frac_delay) * signs[0] <= 0 || $signed(r.frac_az) * signs[1] <= 0 ||
            $signed(r.frac_el) * signs[2] <= 0) begin
          fail("threshold stimulus does not give the intended offset signs");
        end
        set_config(1, 0, thresholds[k]);
        wait_config_sent();
        push_symbol(symbols[0]);
        drain();
      end

      // Two symbols that saturate only when added. Every bin of the peak beam
      // before the peak is exactly at the threshold but bin 24, one above it:
      // the level and THRESH are searched so that (N x THRESH) >> 4 equals
      // the cell.
      thresh = 0;
      for (int level = 6; level <= 40 && thresh == 0; level++) begin
        symbols.delete();
        for (int s = 0; s < 2; s++) begin
          field = new();
          field.noise(rng, 3);
          field.set(9, 40, -128, -128);
          field.set(8, 40, 0, 0);
          field.set(10, 40, 0, 0);
          for (int d = 0; d < 40; d++) begin
            field.set(9, d, level, 0);
          end
          field.set(9, 24, level, s);
          symbols.push_back(make_symbol(16'h0E05, 11, s, 2, field));
        end
        r = probe(symbols, 0, 64);
        noise  = r.noise_floor;
        square = 2 * level * level;
        for (int t = 1; t < 256; t++) begin
          if (((noise * t) >> 4) == square) begin
            thresh = t;
            break;
          end
        end
      end
      if (thresh == 0) begin
        fail("no threshold setting lands exactly on the bins before the peak");
      end
      r = probe(symbols, 0, thresh);
      intend(r, "accumulated saturation at the threshold", 9, 40, 24, 0, 1);
      set_config(1, 0, thresh);
      wait_config_sent();
      push_symbol(symbols[0]);
      push_symbol(symbols[1]);
      finish_run();
      counters_check();
    endtask

    // ========================================================================
    // Steering window rules and the race against engine enable
    // ========================================================================

    task run_steering();
      logic [255:0] data;
      logic [255:0] spare;
      ahb_xfer_t    xfer;
      bit           error;
      bit           killed;
      int           id;

      use_antennas(16);
      for (int line = 5; line <= 20; line++) begin
        line_needed[line] = 1;
      end
      steer_array(model, rng, 8);
      bring_up();
      set_config(0, 20, 64);
      store_load();
      counters_mark();

      // word 7 alone
      expect_error(1, window_address(5, 7));
      line_expect(5, model.line_get(5));

      // interleaved lines: the buffer restarts, so neither word 7 commits
      data  = random_line();
      spare = random_line();
      for (int w = 0; w < 4; w++) begin
        reg_write(window_address(10, w), data[32 * w +: 32]);
      end
      for (int w = 0; w < 7; w++) begin
        reg_write(window_address(11, w), spare[32 * w +: 32]);
      end
      for (int w = 4; w < 7; w++) begin
        reg_write(window_address(10, w), data[32 * w +: 32]);
      end
      expect_error(1, window_address(10, 7), 3'd2, data[255:224]);
      expect_error(1, window_address(11, 7), 3'd2, spare[255:224]);
      line_expect(10, model.line_get(10));
      line_expect(11, model.line_get(11));

      // words out of order and one written twice, with reads in between
      data = random_line();
      reg_write(window_address(12, 6), data[223:192]);
      reg_write(window_address(12, 2), ~data[95:64]);
      reg_write(window_address(12, 0), data[31:0]);
      reg_write(window_address(12, 4), data[159:128]);
      line_expect(13, model.line_get(13));
      reg_write(window_address(12, 1), data[63:32]);
      reg_write(window_address(12, 5), data[191:160]);
      reg_write(window_address(12, 2), data[95:64]);
      ahb_do(0, window_address(12, 3), 0, xfer);
      spare = model.line_get(12);
      if (xfer.error || xfer.rdata !== spare[127:96]) begin
        fail("read of a line being written does not return the stored word");
      end
      reg_write(window_address(12, 3), data[127:96]);
      ahb_do(1, window_address(12, 7), data[255:224], xfer);
      if (xfer.error) begin
        fail("commit of line 12 refused while the engine is disabled and idle");
      end
      model.line_set(12, data);
      line_expect(12, data);

      // read buffer: word 5 fetches the line, word 2 comes from the buffer
      spare = model.line_get(14);
      ahb_do(0, window_address(14, 5), 0, xfer);
      if (xfer.error || xfer.rdata !== spare[191:160] || xfer.cycles < 2) begin
        fail("read of word 5 did not fetch line 14");
      end
      ahb_do(0, window_address(14, 2), 0, xfer);
      if (xfer.error || xfer.rdata !== spare[95:64] || xfer.cycles != 1) begin
        fail("read of word 2 did not come from the read buffer at once");
      end

      // size and alignment in the window
      expect_error(1, window_address(15, 0), 3'd0);
      expect_error(0, window_address(15, 1), 3'd1);
      expect_error(0, window_address(15, 2) + 16'd2);
      expect_error(1, window_address(15, 3) + 16'd1);
      line_expect(15, model.line_get(15));

      // refused while the engine is enabled
      set_enable(1);
      wait_status(1, 1);
      data = random_line();
      line_write(20, data, error, killed);
      if (!error) begin
        fail("commit accepted while the engine is enabled");
      end
      ahb_do(0, window_address(20, 0), 0, xfer);
      if (!xfer.error) begin
        fail("fetch accepted while the engine is enabled");
      end
      set_enable(0);
      wait_status(0, 1);
      line_expect(20, model.line_get(20));

      // enable set and cleared with a commit of an active line right behind
      auto_judge = 0;
      push_symbol(make_symbol(16'h0F01, 5, 0, 1, scene_field(rng, 60)));
      wait_arrivals(1);
      wait_config_sent();
      data = random_line();
      void'(ahb_issue(1, TRANS_NONSEQ, 1, 3'd2, ADDR_CTRL, 1));
      void'(ahb_issue(1, TRANS_NONSEQ, 1, 3'd2, ADDR_CTRL, 0));
      id = line_write_issue(26, data);
      for (int i = id - 9; i <= id; i++) begin
        ahb_wait(i, xfer);
      end
      note($sformatf("commit behind enable set and cleared: %s", xfer.error ? "refused" : "accepted"));

      // An accepted commit was written before any compute of the symbol, a
      // refused one while the symbol was in compute. The order of the two
      // channels is free, so the symbol may also still be queued: enable again.
      if (!xfer.error) begin
        model.line_set(26, data);
      end
      judge_next();
      wait_config_sent();
      set_enable(1);
      wait_records();
      set_enable(0);
      wait_status(0, 1);
      line_expect(26, model.line_get(26));

      // commit racing just behind enable set
      push_symbol(make_symbol(16'h0F02, 6, 0, 1, scene_field(rng, 60)));
      wait_arrivals(2);
      wait_config_sent();
      data = random_line();
      for (int w = 0; w < 7; w++) begin
        void'(ahb_issue(1, TRANS_NONSEQ, 1, 3'd2, window_address(31, w), data[32 * w +: 32]));
      end
      void'(ahb_issue(1, TRANS_NONSEQ, 1, 3'd2, ADDR_CTRL, 1));
      id = ahb_issue(1, TRANS_NONSEQ, 1, 3'd2, window_address(31, 7), data[255:224]);
      for (int i = id - 8; i <= id; i++) begin
        ahb_wait(i, xfer);
      end
      note($sformatf("commit behind enable set: %s", xfer.error ? "refused" : "accepted"));
      if (!xfer.error) begin
        model.line_set(31, data);
      end
      judge_next();
      wait_records();
      set_enable(0);
      wait_status(0, 1);
      line_expect(31, model.line_get(31));
      auto_judge = 1;
      finish_run();
      counters_check();
    endtask

    // ========================================================================
    // Core reset alone
    // ========================================================================

    task run_core_reset();
      logic [255:0] data;
      logic [255:0] old_line;
      logic [255:0] read_line;
      ahb_xfer_t    xfer;
      bit           error;
      int           id;
      int           fetch_id;
      int           write_id;
      int           base;

      use_antennas(16);
      line_needed[7] = 1;
      for (int line = 40; line < 68; line++) begin
        line_needed[line] = 1;
      end
      steer_array(model, rng, 8);
      setup_engine(20, 80);

      // mid-symbol: the tail is read as a malformed symbol
      base = beats_taken;
      push_symbol(make_symbol(16'h1001, 5, 0, 1, scene_field(rng, 60)));
      while (beats_taken < base + 500) begin
        @(posedge vif.clk_core);
      end
      core_reset_assert();
      wait_core(7);
      core_reset_release();
      wait_core_release();
      wait_taps_sent();

      // a record held and a symbol in compute at the next reset
      push_symbol(make_symbol(16'h1003, 6, 0, 1, scene_field(rng, 60)));
      push_symbol(make_symbol(16'h1004, 7, 0, 1, scene_field(rng, 60)));
      rec_hold = 1;
      for (int guard = 0; vif.rec_valid !== 1'b1; guard++) begin
        @(negedge vif.clk_core);
        if (guard > 60000) begin
          fail("record of UE 1003 never presented");
        end
      end
      wait_taps_sent();
      wait_core(5000);
      tap_hold = 1;
      push_symbol(make_symbol(16'h1005, 3, 0, 1, scene_field(rng, 60)));
      core_reset_assert();
      wait_core(12);
      tap_hold = 0;
      rec_hold = 0;
      core_reset_release();

      // every port in the first cycle after the release
      write_id = ahb_issue(1, TRANS_NONSEQ, 1, 3'd2, ADDR_GAIN, 20);
      fetch_id = ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, window_address(7, 0), 0);
      id       = ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, ADDR_ID, 0);
      wait_core_release();
      if (vif.tap_ready !== 1'b1) begin
        fail("tap_ready low in the first cycle after the core reset with both halves empty");
      end
      ahb_wait(write_id, xfer);
      if (xfer.error || xfer.cycles != 1) begin
        fail("register write right after the core reset not taken at once");
      end
      ahb_wait(fetch_id, xfer);
      data = model.line_get(7);
      if (!xfer.error && xfer.rdata !== data[31:0]) begin
        fail("fetch right after the core reset returned wrong data");
      end
      ahb_wait(id, xfer);
      if (xfer.error || xfer.rdata !== ID_VALUE) begin
        fail("ID read right after the core reset is wrong");
      end
      drain();

      // steering commits cut by a core reset at every offset
      set_enable(0);
      wait_status(0, 1);
      for (int k = 0; k < 12; k++) begin
        old_line = model.line_get(40 + k);
        data     = random_line();
        id       = line_write_issue(40 + k, data);
        wait_address_phase(id, k);
        core_reset_assert();
        wait_core(3 + 3 * k);
        core_reset_release();
        ahb_wait(id, xfer);
        wait_core_up();
        wait_status(0, 1);
        line_read(40 + k, read_line, error);
        if (error) begin
          fail($sformatf("line %0d read refused after the core reset", 40 + k));
        end
        if (!xfer.error && read_line !== data) begin
          fail($sformatf("commit of line %0d got OKAY but the line was not written", 40 + k));
        end
        if (read_line !== data && read_line !== old_line) begin
          fail($sformatf("line %0d holds neither the old nor the new line after the core reset", 40 + k));
        end
        model.line_set(40 + k, read_line);
      end

      // fetches cut by a core reset at every offset
      for (int k = 0; k < 8; k++) begin
        data = model.line_get(60 + k);
        id   = ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, window_address(60 + k, 0), 0);
        wait_address_phase(id, k);
        core_reset_assert();
        wait_core(4 + 5 * k);
        core_reset_release();
        ahb_wait(id, xfer);
        if (!xfer.error && xfer.rdata !== data[31:0]) begin
          fail($sformatf("fetch of line %0d cut by the core reset returned wrong data", 60 + k));
        end
        wait_core_up();
        wait_status(0, 1);
      end

      // configuration cut by a core reset; a long one checks STATUS and the window
      for (int k = 0; k < 8; k++) begin
        id = ahb_issue(1, TRANS_NONSEQ, 1, 3'd2, ADDR_CTRL, 1);
        wait_address_phase(id, k);
        core_reset_assert();
        if (k == 0) begin
          wait_core(40);
          reg_check(ADDR_STATUS, 32'h1, 32'h1);
          expect_error(0, window_address(3, 0));
          expect_error(1, window_address(3, 7));
          reg_check(ADDR_IRQ_STATUS, 32'h10, 32'h10);
          reg_write(ADDR_IRQ_STATUS, 32'h1F);
        end else begin
          wait_core(2 + 4 * k);
        end
        core_reset_release();
        ahb_wait(id, xfer);
        wait_core_up();
        wait_status(1, 1);
        set_enable(0);
        wait_status(0, 1);
      end
      reg_check(ADDR_STATUS, 32'h0, 32'h1);
      counts_before_core_reset();
      core_pulses();
      finish_run();
    endtask

    // A reset asserted at the falling edge that follows the given rising edge
    // by the given cycles, and released after the design has acted on it
    task core_reset_after(int cycles);
      repeat (cycles) @(posedge vif.clk_core);
      drive_rst_core_n = 1'b0;
      @(negedge vif.clk_core);
      wait_core(10);
      core_reset_release();
      wait_core_release();
      wait_core_up();
    endtask

    task count_expect(logic [15:0] addr, string name, int want, string when);
      logic [31:0] value;
      reg_read(addr, value);
      if (value !== 32'(want & 'hFFFF)) begin
        fail($sformatf("%s reads %0d after %s, expected %0d", name, value, when, want & 'hFFFF));
      end
    endtask

    task count_between(logic [15:0] addr, string name, int low, int high, string when);
      logic [31:0] value;
      reg_read(addr, value);
      if (value < 32'(low & 'hFFFF) || value > 32'(high & 'hFFFF)) begin
        fail($sformatf("%s reads %0d after %s, expected %0d to %0d", name, value, when, low & 'hFFFF, high & 'hFFFF));
      end
    endtask

    // A core reset drops the counts that no status transfer has carried. An
    // event at one of the three edges before rst_core_n falls is never
    // counted, and one 40 fabric cycles or more before the fall always is.
    // A symbol with a bad tag ends k cycles before the fall, then a record
    // is taken k cycles before it. Each record comes from a short symbol 0,
    // whose UE is aborted at once; its abort and discard lie between the
    // two bounds, so either count is allowed for them.
    localparam int COUNTED_CYCLES = 130;

    task counts_before_core_reset();
      tap_symbol symbol;
      int        count;
      int        cycles [$];
      int        lost;
      int        model_discards;
      int        model_aborts;
      string     when;

      set_enable(1);
      wait_status(1, 1);
      cycles = '{0, 1, 2, COUNTED_CYCLES};
      foreach (cycles[i]) begin
        counters_mark();
        symbol = noise_symbol(20, make_header(16'h1020 + i, 2, 0, 1, 'h5A));
        repeat (1000) void'(symbol.samples.pop_back());
        count = symbols_arrived;
        push_symbol(symbol);
        while (symbols_arrived == count) begin
          @(posedge vif.clk_core);
        end
        core_reset_after(cycles[i]);
        wait_fabric(40);
        lost = (cycles[i] < 3) ? 1 : 0;
        when = $sformatf("a symbol discarded %0d cycles before rst_core_n fell", cycles[i]);
        count_expect(ADDR_DISCARDS, "DISCARDS", base_discards + model.discards - base_model_discards - lost, when);
      end

      cycles = '{0, 1, 2};
      foreach (cycles[i]) begin
        counters_mark();
        symbol = noise_symbol(20, make_header(16'h1030 + i, 2, 0, 1));
        repeat (1000) void'(symbol.samples.pop_back());
        rec_hold = 1;
        push_symbol(symbol);
        wait_record_valid();
        count = records_taken;
        @(posedge vif.clk_core);
        rec_hold = 0;
        @(posedge vif.clk_core);
        rec_hold = 1;
        if (records_taken != count + 1) begin
          fail("aborted record not taken at the chosen edge");
        end
        core_reset_after(cycles[i]);
        wait_fabric(40);
        when = $sformatf("a record taken %0d cycles before rst_core_n fell", cycles[i]);
        model_aborts   = base_aborts + model.aborts - base_model_aborts;
        model_discards = base_discards + model.discards - base_model_discards;
        count_expect(ADDR_RECORDS, "RECORDS", base_records + records_taken - base_model_records - 1, when);
        count_between(ADDR_ABORTS, "ABORTS", model_aborts - 1, model_aborts, when);
        count_between(ADDR_DISCARDS, "DISCARDS", model_discards - 1, model_discards, when);
      end
      rec_hold = 0;
    endtask

    // ========================================================================
    // Fabric reset alone
    // ========================================================================

    task run_fabric_reset();
      logic [255:0] data;
      logic [255:0] old_line;
      logic [255:0] read_line;
      ahb_xfer_t    xfer;
      bit           error;
      int           id;

      use_antennas(16);
      for (int line = 80; line < 108; line++) begin
        line_needed[line] = 1;
      end
      pulse_lines_needed();
      steer_array(model, rng, 8);
      setup_engine(20, 72);

      // bus reset in the middle of a two-symbol UE: the disable sent after it aborts the UE
      auto_judge = 0;
      push_symbol(make_symbol(16'h1101, 6, 0, 2, scene_field(rng, 60)));
      push_symbol(make_symbol(16'h1101, 7, 1, 2, scene_field(rng, 60)));
      wait_arrivals(1);
      judge_next();
      wait_core(8000);
      rec_hold = 1;
      fabric_reset_begin(10);
      fabric_first_access(32'h15);
      model.disable_engine();

      // The core sees a bus reset's release at the fourth rising clk_core
      // edge after the clk_fabric edge that ends it, and counts the records
      // taken from that edge on. So the abort record, taken at the third
      // edge after a further bus reset, is not counted, and the next record,
      // taken at the fourth, is.
      wait_record_valid(60000);
      fabric_reset_begin(3);
      take_record_after_bus_release(3);
      wait_records();
      wait_status(0, 1);
      reg_check(ADDR_RECORDS, 0);
      reg_check(ADDR_ABORTS, 0);

      // symbol 1 is then discarded, and the next UE measured with the largest
      // gain shift, which gives an empty map
      set_config(1, 63, 72);
      judge_next();
      push_symbol(make_symbol(16'h1102, 5, 0, 1, scene_field(rng, 60)));
      judge_next();
      wait_record_valid();
      fabric_reset_begin(2);
      take_record_after_bus_release(4);
      wait_records();
      wait_status(0, 1);
      reg_check(ADDR_RECORDS, 1);
      reg_check(ADDR_ABORTS, 0);
      rec_hold = 0;
      auto_judge = 1;

      // steering commits cut by a bus reset at every offset
      set_enable(0);
      wait_status(0, 1);
      for (int k = 0; k < 12; k++) begin
        old_line = model.line_get(80 + k);
        data     = random_line();
        id       = line_write_issue(80 + k, data);
        wait_address_phase(id, k);
        fabric_reset_begin(1 + k % 3);
        fabric_first_access(32'h1F >> (k % 5));
        ahb_wait(id, xfer);
        if (!xfer.killed && xfer.error) begin
          fail($sformatf("commit of line %0d refused while the engine is disabled", 80 + k));
        end
        wait_status(0, 1);
        line_read(80 + k, read_line, error);
        if (error) begin
          fail($sformatf("line %0d read refused after the bus reset", 80 + k));
        end
        if (!xfer.killed && read_line !== data) begin
          fail($sformatf("commit of line %0d got OKAY but the line was not written", 80 + k));
        end
        if (read_line !== data && read_line !== old_line) begin
          fail($sformatf("line %0d holds neither the old nor the new line after the bus reset", 80 + k));
        end
        model.line_set(80 + k, read_line);
      end

      // a bus reset with nothing in flight writes no line
      fabric_reset_begin(2);
      fabric_first_access(32'h3);
      line_expect(91, model.line_get(91));

      // fetches and configuration cut by a bus reset
      for (int k = 0; k < 8; k++) begin
        id = ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, window_address(100 + k, 0), 0);
        wait_address_phase(id, k);
        fabric_reset_begin(1 + k % 2);
        fabric_first_access(32'h8);
        ahb_wait(id, xfer);
        line_expect(100 + k, model.line_get(100 + k));
      end
      for (int k = 0; k < 8; k++) begin
        id = ahb_issue(1, TRANS_NONSEQ, 1, 3'd2, ADDR_CTRL, 1);
        wait_address_phase(id, k);
        fabric_reset_begin(1 + k % 4);
        fabric_first_access(32'h0);
        ahb_wait(id, xfer);
        wait_status(0, 1);
        reg_check(ADDR_CTRL, 0);
        reg_check(ADDR_GAIN, GAIN_RESET);
        reg_check(ADDR_THRESH, THRESH_RESET);
      end

      // pulses that no clk_fabric edge samples
      fabric_pulses("commit,fetch,config");
      finish_run();
    endtask

    // ========================================================================
    // Reset pulses between clock edges
    // ========================================================================

    // A rst_fabric_n pulse that no clk_fabric edge samples is no bus reset,
    // so every transfer it meets must end as without it. The pulses are
    // 150 ps wide and start 100 to 850 ps after a rising edge, so that each
    // ends before the falling edge.
    localparam int PULSE_PS         = 150;
    localparam int PULSE_CYCLES     = 8;
    localparam int PULSE_OFFSETS    = 6;
    localparam int PULSE_FIRST_LINE = 160;
    localparam int PULSE_LINES      = PULSE_CYCLES * PULSE_OFFSETS;
    localparam int PULSE_BOUND      = 100;

    function int pulse_offset(int index);
      int offsets [PULSE_OFFSETS];
      offsets = '{100, 287, 425, 561, 700, 850};
      return offsets[index % PULSE_OFFSETS];
    endfunction

    function void pulse_lines_needed();
      for (int k = 0; k < PULSE_LINES; k++) begin
        line_needed[PULSE_FIRST_LINE + k] = 1;
      end
    endfunction

    // Waits for a transfer met by a pulse, which must end with OKAY within
    // PULSE_BOUND fabric cycles
    task pulse_wait(int id, string what, output ahb_xfer_t xfer);
      for (int guard = 0; !ahb_results.exists(id); guard++) begin
        if (guard == PULSE_BOUND) begin
          fail($sformatf("%s: no response within %0d fabric cycles", what, PULSE_BOUND));
        end
        @(posedge vif.clk_fabric);
      end
      xfer = ahb_results[id];
      ahb_results.delete(id);
      if (xfer.error || xfer.killed) begin
        fail($sformatf("%s: ERROR response", what));
      end
    endtask

    // STATUS.config_busy must fall within PULSE_BOUND fabric cycles
    task pulse_config_sent(string what);
      logic [31:0] status;
      for (int poll = 0; poll < PULSE_BOUND / 2; poll++) begin
        reg_read(ADDR_STATUS, status);
        if (!status[3]) begin
          return;
        end
        wait_fabric(1);
      end
      fail($sformatf("%s: STATUS.config_busy still set %0d fabric cycles later", what, PULSE_BOUND));
    endtask

    // Pulse number k falls in cycle k / PULSE_OFFSETS after the address
    // phase's edge, counting from one, at offset k
    function string pulse_text(int k);
      return $sformatf("a pulse %0d ps after clk_fabric edge %0d of the address phase",
                       pulse_offset(k), k / PULSE_OFFSETS + 1);
    endfunction

    task pulse_commits();
      logic [255:0] data;
      ahb_xfer_t    xfer;
      string        what;
      int           line;
      int           id;
      for (int k = 0; k < PULSE_LINES; k++) begin
        line = PULSE_FIRST_LINE + k;
        data = random_line();
        id   = line_write_issue(line, data);
        what = $sformatf("commit of line %0d with %s of word 7", line, pulse_text(k));
        wait_address_phase(id, k / PULSE_OFFSETS);
        fabric_pulse(pulse_offset(k), PULSE_PS);
        pulse_wait(id, what, xfer);
        for (int word = id - 7; word < id; word++) begin
          ahb_wait(word, xfer);
          if (xfer.error || xfer.killed) begin
            fail($sformatf("%s: word %0d got ERROR", what, word - id + 7));
          end
        end
        line_expect(line, data);
        model.line_set(line, data);
      end
    endtask

    // Each fetch meets a line other than the one in the read buffer, which
    // then serves a second word at once. A read of word 0 always fetches.
    task pulse_fetches();
      logic [255:0] data;
      ahb_xfer_t    xfer;
      string        what;
      int           line;
      int           word;
      int           id;
      for (int k = 0; k < PULSE_LINES; k++) begin
        line = PULSE_FIRST_LINE + (k * 7) % PULSE_LINES;
        word = k % 8;
        data = model.line_get(line);
        id   = ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, window_address(line, word), 0);
        what = $sformatf("fetch of line %0d with %s", line, pulse_text(k));
        wait_address_phase(id, k / PULSE_OFFSETS);
        fabric_pulse(pulse_offset(k), PULSE_PS);
        pulse_wait(id, what, xfer);
        if (xfer.rdata !== data[32 * word +: 32] || xfer.cycles < 2) begin
          fail($sformatf("%s: word %0d reads %08h after %0d cycles, expected %08h from a fetch",
                         what, word, xfer.rdata, xfer.cycles, data[32 * word +: 32]));
        end
        word = 1 + (word + 2) % 7;
        ahb_do(0, window_address(line, word), 0, xfer);
        if (xfer.error || xfer.cycles != 1 || xfer.rdata !== data[32 * word +: 32]) begin
          fail($sformatf("%s: read buffer does not hold the line", what));
        end
      end
    endtask

    // Fabric cycles from the rising clk_fabric edge just passed to the first
    // rising edge, five or more on, that a rising clk_core edge meets, at the
    // same instant or 1 ps before it. Returns at the clk_core edge after the
    // edge passed.
    task cycles_to_meeting_edges(output int cycles);
      realtime start;
      int      core_ps;
      int      fabric_ps;
      int      gap;
      int      next_gap;
      @(posedge vif.clk_core);
      start = $realtime;
      @(posedge vif.clk_core);
      core_ps = $rtoi(($realtime - start) * 1000.0 + 0.5);
      @(posedge vif.clk_fabric);
      start = $realtime;
      @(posedge vif.clk_fabric);
      fabric_ps = $rtoi(($realtime - start) * 1000.0 + 0.5);
      start = $realtime;
      @(posedge vif.clk_core);
      gap = $rtoi(($realtime - start) * 1000.0 + 0.5);
      for (cycles = 5; cycles < 5 + 4 * core_ps; cycles++) begin
        next_gap = ((gap - cycles * fabric_ps) % core_ps + core_ps) % core_ps;
        if (next_gap == 0 || next_gap == core_ps - 1) begin
          return;
        end
      end
      fail("no rising clk_fabric edge meets a rising clk_core edge");
    endtask

    // A write of register r with pulse number k. With meet set, the
    // configuration request rises at a clk_fabric edge that a clk_core edge
    // meets. The request rises at the third edge after the address phase,
    // and the core takes it just before the fabric's next edge, so that its
    // acknowledge is high for the shortest time before the fabric samples it.
    task pulse_config_write(int r, logic [31:0] value, int k, bit meet);
      logic [15:0] addresses [3];
      ahb_xfer_t   xfer;
      string       what;
      longint      issued;
      int          cycles;
      int          id;
      addresses = '{ADDR_GAIN, ADDR_THRESH, ADDR_CTRL};
      what = $sformatf("write of %08h to %04h with %s%s", value, addresses[r], pulse_text(k),
                       meet ? ", request at clock edges that meet" : "");
      if (meet) begin
        cycles_to_meeting_edges(cycles);
        wait_fabric(cycles - 4);
        issued = fabric_cycle;
      end
      id = ahb_issue(1, TRANS_NONSEQ, 1, 3'd2, addresses[r], value);
      wait_address_phase(id, k / PULSE_OFFSETS);
      fabric_pulse(pulse_offset(k), PULSE_PS);
      pulse_wait(id, what, xfer);
      if (xfer.cycles != 1) begin
        fail($sformatf("%s: %0d cycles instead of one", what, xfer.cycles));
      end
      if (meet && xfer.address_cycle != issued + 1) begin
        fail($sformatf("%s: address phase not in the planned cycle", what));
      end
      pulse_config_sent(what);
      reg_check(addresses[r], value);
      if (r == 2) begin
        wait_status(value[0], 1);
      end
    endtask

    // GAIN, THRESH and CTRL, two pulses in each cycle after the address
    // phase, then two writes whose requests rise where the clock edges meet.
    // The last GAIN and THRESH values measure a UE whose record differs for
    // the values written just before them.
    task pulse_config();
      logic [31:0] value;
      tap_symbol   symbols [$];
      record_t     want;
      int          thresholds [4];
      int          last_values [3];
      int          earlier_values [3];

      last_values    = '{19, 90, 0};
      earlier_values = '{22, 0, 1};
      thresholds     = '{30, 60, 150, 220};
      for (int attempt = 0; attempt < 20 && earlier_values[1] == 0; attempt++) begin
        symbols = '{make_symbol(16'h1180, 5, 0, 1, scene_field(rng, 60))};
        want = probe(symbols, last_values[0], last_values[1]);
        if (probe(symbols, earlier_values[0], last_values[1]) !== want) begin
          foreach (thresholds[i]) begin
            if (earlier_values[1] == 0 && probe(symbols, last_values[0], thresholds[i]) !== want) begin
              earlier_values[1] = thresholds[i];
            end
          end
        end
      end
      if (earlier_values[1] == 0) begin
        fail("no UE tells the last GAIN and THRESH from the values before");
        return;
      end

      for (int r = 0; r < 3; r++) begin
        for (int step = 0; step < 2 * PULSE_CYCLES; step++) begin
          if (r == 0) begin
            value = rng.range(16, 28);
          end else if (r == 1) begin
            value = rng.range(40, 120);
          end else begin
            value = step % 2 == 0;
          end
          pulse_config_write(r, value, (step / 2) * PULSE_OFFSETS + (step + 3 * (step % 2) + r) % PULSE_OFFSETS, 0);
        end
        pulse_config_write(r, earlier_values[r], 2 * PULSE_OFFSETS + 4, 1);
        pulse_config_write(r, last_values[r], 2 * PULSE_OFFSETS + 5, 1);
      end

      // applied
      model.set_config(last_values[0], last_values[1]);
      push_symbol(symbols[0]);
      set_enable(1);
      drain();
      set_enable(0);
      wait_status(0, 1);
    endtask

    // The registers and counts after the pulses are those before, apart
    // from what the transfers themselves wrote
    task fabric_pulses(string parts);
      logic [31:0] irq_status;
      logic [31:0] irq_enable;
      counters_mark();
      reg_read(ADDR_IRQ_STATUS, irq_status);
      reg_read(ADDR_IRQ_ENABLE, irq_enable);
      if (contains(parts, "commit")) begin
        pulse_commits();
      end
      if (contains(parts, "fetch")) begin
        pulse_fetches();
      end
      reg_check(ADDR_STATUS, 32'h4);
      reg_check(ADDR_IRQ_STATUS, irq_status);
      reg_check(ADDR_IRQ_ENABLE, irq_enable);
      counters_check();
      if (contains(parts, "config")) begin
        pulse_config();
        counters_check();
      end
    endtask

    // A rst_core_n pulse shorter than a core cycle and clear of its edges is
    // a core reset of two cycles. Each of three cuts symbol 0 of a UE in its
    // pass, and a UE after them must give the model's record, with the
    // design's assertions on.
    task core_pulses();
      int after [3];
      int offsets [3];
      int widths [3];
      int count;
      after   = '{3000, 11000, 20000};
      offsets = '{100, 300, 40};
      widths  = '{150, 1, 650};
      drain();
      set_config(1, 20, 72);
      wait_config_sent();
      for (int p = 0; p < 3; p++) begin
        count = symbols_arrived;
        push_symbol(make_symbol(16'h1190 + p, 5, 0, 1, scene_field(rng, 60)));
        wait_arrivals(count + 1);
        wait_until_cycle(arrival_cycles[$] + after[p]);
        count = core_resets;
        core_pulse(offsets[p], widths[p]);
        wait_core(4);
        if (core_resets != count + 1) begin
          fail($sformatf("a %0d ps pulse on rst_core_n gave no core reset", widths[p]));
        end
        wait_core_release();
        wait_core_up();
      end
      push_symbol(make_symbol(16'h1193, 6, 0, 1, scene_field(rng, 60)));
      drain();
    endtask

    task run_reset_pulses();
      string parts;
      parts = "commit,fetch,config,core";
      void'($value$plusargs("pulses=%s", parts));
      use_antennas(16);
      pulse_lines_needed();
      steer_array(model, rng, 8);
      bring_up();
      set_config(0, 20, 72);
      store_load();
      fabric_pulses(parts);
      if (contains(parts, "core")) begin
        core_pulses();
      end
      finish_run();
      counters_check();
    endtask

    // ========================================================================
    // Engine disable in the middle of a UE
    // ========================================================================

    task run_disable();
      use_antennas(16);
      steer_array(model, rng, 8);
      setup_engine(21, 64);
      auto_judge = 0;
      send_ue(16'h1201, 2, '{4, 5, 0, 0}, '{60, 60, 0, 0});
      send_ue(16'h1202, 1, '{5, 0, 0, 0}, '{70, 0, 0, 0});
      push_symbol(make_symbol(16'h1203, 5, 0, 2, scene_field(rng, 70)));

      // symbol 1 taken means symbol 0 is in compute
      wait_arrivals(2);
      wait_core(3000);
      set_enable(0);
      judge_next();
      model.disable_engine();
      wait_records(60000);
      wait_status(0, 1);

      // queued symbols stay in the tap buffer, which holds two, and the
      // engine stays idle
      repeat (6) begin
        reg_check(ADDR_STATUS, 32'h4);
        expect_quiet(600);
      end
      if (symbols_arrived != 3) begin
        fail($sformatf("%0d symbols taken while the engine is disabled, expected 3", symbols_arrived));
      end
      set_enable(1);
      judge_next();
      judge_next();
      judge_next();
      finish_run();
      counters_check();
    endtask

    // ========================================================================
    // Registers, errors, counters and the interrupt
    // ========================================================================

    task run_registers();
      ahb_xfer_t   xfer;
      tap_symbol   symbol;
      tap_field    field;
      int          id;

      use_antennas(16);
      bring_up();

      // reset values
      reg_check(ADDR_ID, ID_VALUE);
      reg_check(ADDR_CTRL, 0);
      reg_check(ADDR_GAIN, GAIN_RESET);
      reg_check(ADDR_THRESH, THRESH_RESET);
      reg_check(ADDR_STATUS, 0, 32'hFFFF_FFF1);
      reg_check(ADDR_IRQ_STATUS, 0);
      reg_check(ADDR_IRQ_ENABLE, 0);
      reg_check(ADDR_RECORDS, 0);
      reg_check(ADDR_DISCARDS, 0);
      reg_check(ADDR_ABORTS, 0);
      check_irq(0);

      // writable fields
      reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
      reg_check(ADDR_CTRL, 0);
      reg_write(ADDR_GAIN, 32'hFFFF_FFFF);
      reg_check(ADDR_GAIN, 32'h3F);
      reg_write(ADDR_THRESH, 32'hFFFF_FFFF);
      reg_check(ADDR_THRESH, 32'hFF);
      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_check(ADDR_IRQ_ENABLE, 32'h1F);
      reg_write(ADDR_IRQ_ENABLE, 0);
      reg_write(ADDR_GAIN, 32'h15);
      reg_check(ADDR_GAIN, 32'h15);
      reg_write(ADDR_THRESH, 32'h5A);
      reg_check(ADDR_THRESH, 32'h5A);

      // read-only registers, sizes, alignment and holes
      expect_error(1, ADDR_ID, 3'd2, 0);
      expect_error(1, ADDR_STATUS, 3'd2, 32'hF);
      expect_error(1, ADDR_RECORDS, 3'd2, 32'h55);
      expect_error(1, ADDR_DISCARDS, 3'd2, 32'h55);
      expect_error(1, ADDR_ABORTS, 3'd2, 32'h55);
      reg_check(ADDR_ID, ID_VALUE);
      reg_check(ADDR_RECORDS, 0);
      expect_error(1, ADDR_GAIN, 3'd0, 32'h3);
      expect_error(1, ADDR_GAIN, 3'd1, 32'h3);
      expect_error(0, ADDR_THRESH, 3'd0);
      expect_error(0, ADDR_THRESH, 3'd3);
      expect_error(1, ADDR_GAIN + 16'd2, 3'd2, 32'h3);
      expect_error(0, ADDR_ID + 16'd1);
      reg_check(ADDR_GAIN, 32'h15);
      expect_error(0, 16'h0028);
      expect_error(1, 16'h003C, 3'd2, 32'h1);
      expect_error(0, 16'h1000);
      expect_error(0, 16'h3FFC);
      expect_error(1, 16'h8000, 3'd2, 32'h1);
      expect_error(0, 16'hFFFC);

      // IDLE and BUSY with the subordinate selected, and another subordinate's transfers
      id = ahb_issue(1, TRANS_IDLE, 1, 3'd2, ADDR_GAIN, 32'h3);
      ahb_wait(id, xfer);
      if (xfer.error || xfer.cycles != 1) begin
        fail("IDLE transfer not given a zero-wait OKAY");
      end
      id = ahb_issue(1, TRANS_BUSY, 1, 3'd2, ADDR_THRESH, 32'h3);
      ahb_wait(id, xfer);
      if (xfer.error || xfer.cycles != 1) begin
        fail("BUSY transfer not given a zero-wait OKAY");
      end
      id = ahb_issue(1, TRANS_IDLE, 1, 3'd0, 16'hFFFF, 32'h3);
      ahb_wait(id, xfer);
      if (xfer.error) begin
        fail("IDLE transfer to a hole got ERROR");
      end
      for (int i = 0; i < 6; i++) begin
        void'(ahb_issue(0, TRANS_NONSEQ, 1, 3'd2, ADDR_GAIN, 32'h7));
        void'(ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, ADDR_THRESH, 0));
        void'(ahb_issue(0, i % 2 ? TRANS_SEQ : TRANS_NONSEQ, 1, 3'd2, ADDR_IRQ_ENABLE, 32'h1F));
      end
      id = ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, ADDR_IRQ_ENABLE, 0);
      ahb_wait(id, xfer);
      if (xfer.rdata !== 0) begin
        fail("another subordinate's write changed IRQ_ENABLE");
      end
      reg_check(ADDR_GAIN, 32'h15);
      reg_check(ADDR_THRESH, 32'h5A);

      // discards and the interrupt
      steer_random(model, rng);
      set_config(0, 0, 255);
      store_load();
      counters_mark();
      reg_write(ADDR_IRQ_ENABLE, 32'h1F);
      set_enable(1);
      wait_config_sent();
      for (int i = 0; i < 3; i++) begin
        push_symbol(noise_symbol(30, make_header(16'h1300 + i, 1, 0, 1, 'h5A)));
      end
      wait_arrivals(3);
      wait_fabric(40);
      reg_check(ADDR_DISCARDS, 3);
      reg_check(ADDR_IRQ_STATUS, 32'h2);
      check_irq(1);
      reg_write(ADDR_IRQ_STATUS, 32'h1D);
      reg_check(ADDR_IRQ_STATUS, 32'h2);
      reg_write(ADDR_IRQ_STATUS, 32'h2);
      reg_check(ADDR_IRQ_STATUS, 0);
      check_irq(0);

      // an aborted UE: record, discard and abort events
      symbol = make_symbol(16'h1310, 2, 0, 2, random_field(rng, 30));
      repeat (3) void'(symbol.samples.pop_back());
      push_symbol(symbol);
      drain();
      wait_fabric(40);
      reg_check(ADDR_IRQ_STATUS, 32'h7);
      reg_write(ADDR_IRQ_ENABLE, 0);
      check_irq(0);
      reg_write(ADDR_IRQ_ENABLE, 32'h4);
      check_irq(1);
      reg_write(ADDR_IRQ_STATUS, 32'h4);
      check_irq(0);
      reg_write(ADDR_IRQ_STATUS, 32'h3);
      reg_check(ADDR_IRQ_STATUS, 0);
      counters_check();

      // a record with every cell saturated and the threshold at its limit
      reg_write(ADDR_IRQ_ENABLE, 32'h8);
      field = new();
      field.noise(rng, 127);
      push_symbol(make_symbol(16'h1320, 9, 0, 1, field));
      drain();
      wait_fabric(40);
      reg_check(ADDR_IRQ_STATUS, 32'h9);
      check_irq(1);
      reg_write(ADDR_IRQ_STATUS, 32'h9);
      check_irq(0);
      counters_check();

      // core reset seen by the fabric
      reg_write(ADDR_IRQ_ENABLE, 32'h10);
      core_reset_assert();
      wait_core(60);
      reg_check(ADDR_STATUS, 32'h1, 32'h1);
      check_irq(1);
      core_reset_release();
      wait_core_up();
      reg_check(ADDR_IRQ_STATUS, 32'h10);
      reg_write(ADDR_IRQ_STATUS, 32'h10);
      reg_check(ADDR_IRQ_STATUS, 0);
      check_irq(0);
      reg_check(ADDR_CTRL, 1);
      reg_check(ADDR_GAIN, 0);
      finish_run();
    endtask

    // ========================================================================
    // Back-to-back symbols and UEs at the group boundaries
    // ========================================================================

    // A path on the peak beam and a weaker one, three bins later, on the beam
    // across a group or bank boundary, both straight from the beam directions
    function tap_field boundary_field(int peak_beam, int side_beam, int delay, int strength);
      tap_field field;
      real      phase;
      real      late_share;
      real      du;
      real      dv;
      field = new();
      path_shape(rng, phase, late_share, du, dv);
      field.add_path(peak_beam, delay, real'(strength), phase, late_share);
      path_shape(rng, phase, late_share, du, dv);
      field.add_path(side_beam, delay + 3, real'(strength) * 0.7, phase, late_share);
      field.noise(rng, strength / 10 + 1);
      return field;
    endfunction

    // Three UEs of one, one and two symbols offered with no gap, so that each
    // new UE follows the one before at once. Their peaks lie on beams 19, 120
    // and 64, next to the boundaries 19/20, 119/120 and 63/64, and the second
    // symbol of the last UE adds a path on beams 16 and 15.
    task run_streaming();
      tap_symbol ues [3][$];
      record_t   r;
      int        peaks [3];
      int        counts [3];
      longint    pass;
      longint    interval;
      longint    first_record;

      use_antennas(16);
      steer_array(model, rng, 6);
      setup_engine(20, 64);
      tap_gap_pct = 0;

      // the noise and the path phases are drawn again until the model puts
      // the peak on the intended beam
      peaks  = '{19, 120, 64};
      counts = '{1, 1, 2};
      for (int u = 0; u < 3; u++) begin
        for (int attempt = 0; attempt < 20 && ues[u].size() == 0; attempt++) begin
          case (u)
            0: ues[u] = '{make_symbol(16'h1301, 5, 0, 1, boundary_field(19, 20, 30, 60))};
            1: ues[u] = '{make_symbol(16'h1302, 9, 0, 1, boundary_field(120, 119, 45, 80))};
            default: ues[u] = '{make_symbol(16'h1303, 4, 0, 2, boundary_field(64, 63, 12, 70)),
                                make_symbol(16'h1303, 4, 1, 2, boundary_field(16, 15, 50, 30))};
          endcase
          r = probe(ues[u], 20, 64);
          if (verbose) begin
            note($sformatf("UE %0d attempt %0d: %s", u, attempt, record_text(r)));
          end
          if (r.peak_beam != peaks[u] || r.saturated) begin
            ues[u].delete();
          end
        end
        if (ues[u].size() == 0) begin
          fail($sformatf("no stimulus of UE %0d gives an unsaturated peak on beam %0d", u, peaks[u]));
          return;
        end
        for (int i = 0; i < ues[u].size(); i++) begin
          push_symbol(ues[u][i]);
        end
      end
      first_record = records_taken;
      drain();

      // every beat of a symbol taken in the cycle after the one before
      foreach (intake_cycles[i]) begin
        if (intake_cycles[i] != SAMPLE_BEATS + 1) begin
          fail($sformatf("symbol %0d took %0d cycles on the tap stream, expected %0d", i, intake_cycles[i], SAMPLE_BEATS + 1));
        end
      end

      // Each UE's record follows the one before by its passes and its peak
      // search, so no pass waits for the tap stream or for a bubble
      pass = 4096 * ((BEAMS + lanes - 1) / lanes);
      for (int u = 1; u < 3; u++) begin
        interval = record_cycles[first_record + u] - record_cycles[first_record + u - 1];
        note($sformatf("UE %0d of %0d symbols: record %0d cycles after the one before", u, counts[u], interval));
        if (interval < counts[u] * pass || interval > counts[u] * pass + 1000) begin
          fail($sformatf("UE %0d of %0d symbols took %0d cycles, expected %0d passes of %0d and a peak search",
                         u, counts[u], interval, counts[u], pass));
        end
      end
      map_check("three UEs back to back");
      finish_run();
      counters_check();
    endtask

    // ========================================================================
    // Discards and aborts in the middle of a group
    // ========================================================================

    // Group g of a pass runs from 4,096 g cycles after its start, so group 6
    // lies at the same cycles with 16 and with 20 lanes.
    task run_midgroup();
      tap_symbol symbol;
      tap_symbol held;
      longint    start;
      longint    offset;

      use_antennas(16);
      steer_array(model, rng, 8);
      setup_engine(21, 64);

      // Symbol 1 of UE 1401 is short and ends in group 6 of symbol 0's pass.
      // It aborts the UE and is then discarded.
      push_symbol(make_symbol(16'h1401, 5, 0, 2, scene_field(rng, 60)));
      wait_arrivals(1);
      start = arrival_cycles[$];
      tap_hold = 1;
      symbol = make_symbol(16'h1401, 6, 1, 2, scene_field(rng, 60));
      repeat (400) void'(symbol.samples.pop_back());
      push_symbol(symbol);
      wait_until_cycle(start + 6 * 4096 + 1000);
      tap_hold = 0;
      wait_arrivals(2);
      offset = arrival_cycles[$] - start;
      if (offset < 6 * 4096 + 500 || offset > 7 * 4096 - 500) begin
        fail($sformatf("short symbol ended %0d cycles into the pass, outside group 6", offset));
      end

      // UE 1402 starts when that pass ends, and a symbol with a bad tag ends
      // in its group 3 while no UE is open
      push_symbol(make_symbol(16'h1402, 4, 0, 1, scene_field(rng, 70)));
      wait_arrivals(3);
      start += 4096 * ((BEAMS + lanes - 1) / lanes);
      tap_hold = 1;
      push_symbol(noise_symbol(20, make_header(16'h1402, 4, 0, 1, 'h5A)));
      wait_until_cycle(start + 3 * 4096 + 1000);
      tap_hold = 0;
      wait_arrivals(4);

      // UE 1403 starts when the peak search of UE 1402 has read the map, just
      // before its record. The engine is disabled in group 6 of its symbol 0,
      // which finishes, and the UE is aborted.
      push_symbol(make_symbol(16'h1403, 7, 0, 2, scene_field(rng, 50)));
      held = make_symbol(16'h1403, 7, 1, 2, scene_field(rng, 50));
      wait_records();
      start = core_cycle;
      wait_until_cycle(start + 6 * 4096 + 1500);
      set_enable(0);
      model.disable_engine();
      wait_records(60000);
      wait_status(0, 1);
      map_check("a UE aborted by a disable in the last group of its first pass");

      // its symbol 1 waits for the enable and is discarded without a record
      push_symbol(held);
      set_enable(1);
      finish_run();
      counters_check();
    endtask

    // ========================================================================
    // Power map through the probe
    // ========================================================================

    task probe_require();
      if (!attached()) begin
        fail("this run needs the probe, tb/aoa_tb_probe.sv, built into the bench");
      end
    endtask

    // Where every judged symbol has been computed and no later one has
    // started, the map RAMs hold the model's map. The last line updates of a
    // pass may still be on their way behind an aborted record, so the check
    // waits for the power unit to drain.
    task map_check(string where);
      string first;
      int    mismatches;
      if (!attached()) begin
        return;
      end
      wait_core(200);
      first = map_compare(model, mismatches);
      if (first != "") begin
        fail($sformatf("power map after %s: %0d of %0d cells differ, %s", where, mismatches, BEAMS * DELAYS, first));
      end
      maps_compared++;
    endtask

    // The smallest gain shift at which the UE saturates no cell
    function int unsaturated_gain(tap_symbol symbols [$]);
      record_t r;
      for (int gain = 0; gain < 64; gain++) begin
        r = probe(symbols, gain, 64);
        if (!r.saturated) begin
          return gain;
        end
      end
      fail("no gain shift keeps the map stimulus out of saturation");
      return 63;
    endfunction

    function void map_busy(string name);
      int filled;
      filled = 0;
      for (int i = 0; i < BEAMS * DELAYS; i++) begin
        filled += model.map[i / DELAYS][i % DELAYS] > 1;
      end
      if (filled < BEAMS * DELAYS * 9 / 10) begin
        fail($sformatf("map stimulus %s fills only %0d cells", name, filled));
      end
    endfunction

    // Random steering and taps give every cell of the map its own value, so
    // that the compare covers every beam at every delay, across every group
    // and bank boundary. A UE of two symbols adds into the lines that two
    // groups share, and a UE of one symbol then replaces every cell.
    task run_map();
      tap_symbol symbols [$];
      int        gain;

      use_antennas(16);
      steer_random(model, rng);
      bring_up();
      probe_require();
      symbols = '{make_symbol(16'h1601, 5, 0, 2, random_field(rng, 40)),
                  make_symbol(16'h1601, 6, 1, 2, random_field(rng, 25))};
      gain = unsaturated_gain(symbols);
      set_config(0, gain, 64);
      store_load();
      counters_mark();
      set_enable(1);
      push_symbol(symbols[0]);
      push_symbol(symbols[1]);
      drain();
      map_busy("of two symbols");
      map_check("a UE of two symbols");

      symbols = '{make_symbol(16'h1602, 3, 0, 1, random_field(rng, 30))};
      set_config(1, unsaturated_gain(symbols), 64);
      wait_config_sent();
      push_symbol(symbols[0]);
      drain();
      map_busy("of one symbol");
      map_check("a UE of one symbol that replaces the map");
      finish_run();
      counters_check();
    endtask

    // ========================================================================
    // Clock gates through the probe
    // ========================================================================

    counts_t     gates_start;
    counts_t     gates_seen;
    ram_counts_t rams_start;
    ram_counts_t rams_seen;
    longint      window_start;
    longint      window_cycles;

    function void window_open();
      gates_start  = gate_counts();
      rams_start   = ram_accesses();
      window_start = core_cycle;
    endfunction

    function void window_close();
      counts_t     gates_now;
      ram_counts_t rams_now;
      gates_now = gate_counts();
      rams_now  = ram_accesses();
      for (int i = 0; i < MAX_GATES; i++) begin
        gates_seen[i] = gates_now[i] - gates_start[i];
      end
      for (int i = 0; i < MAX_RAMS; i++) begin
        rams_seen[i] = rams_now[i] - rams_start[i];
      end
      window_cycles = core_cycle - window_start;
    endfunction

    // A unit is named as below the design's top, with u_lane[*] for every
    // lane and * for every unit. Gates inside SRAM wrappers are counted only
    // when asked.
    function bit gate_in(int gate, string units [$], bit with_rams);
      string unit;
      if (!with_rams && is_ram_gate(gate)) begin
        return 0;
      end
      unit = unit_of(gate_paths[gate]);
      foreach (units[i]) begin
        if (units[i] == "*" || unit == units[i] || (units[i] == "u_lane[*]" && starts_with(unit, "u_lane["))) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void gates_stopped(string window, string units [$], bit with_rams = 0);
      foreach (gate_paths[i]) begin
        if (gate_in(i, units, with_rams) && gates_seen[i] != 0) begin
          fail($sformatf("%s: clock gate %s pulsed %0d times in %0d cycles while its unit is idle",
                         window, gate_name(i), gates_seen[i], window_cycles));
        end
      end
    endfunction

    function void gates_running(string window, string units [$], bit with_rams = 0);
      int checked;
      checked = 0;
      foreach (gate_paths[i]) begin
        if (gate_in(i, units, with_rams)) begin
          checked++;
          if (gates_seen[i] == 0) begin
            fail($sformatf("%s: clock gate %s stayed closed in %0d cycles while its unit works",
                           window, gate_name(i), window_cycles));
          end
        end
      end
      if (checked == 0) begin
        fail($sformatf("%s: no clock gate found in %p", window, units));
      end
    endfunction

    // No AHB transfer, no tap beat and no record for the whole window
    task idle_window(string name, int cycles);
      wait_core(300);
      @(negedge vif.clk_core);
      window_open();
      wait_core(cycles);
      @(negedge vif.clk_core);
      window_close();
      gates_stopped(name, '{"*"}, 1);
    endtask

    // Lanes with a beam in the group run their multiply and accumulate gates,
    // the others keep them closed. A shift gate is open only while results
    // pass, LANES cycles and a few a batch, never more than 60% of the time.
    function void lane_gates(string window, int group, int lane_total);
      string unit;
      bit    in_use;
      int    lane;
      int    found [$];
      for (int l = 0; l < lane_total; l++) begin
        found.push_back(0);
      end
      foreach (gate_paths[i]) begin
        unit = unit_of(gate_paths[i]);
        if (!starts_with(unit, "u_lane[")) begin
          continue;
        end
        lane   = last_index(unit);
        in_use = group * lane_total + lane < BEAMS;
        found[lane]++;
        if (contains(gate_name(i), "shift")) begin
          if (in_use && gates_seen[i] == 0) begin
            fail($sformatf("%s: clock gate %s stayed closed while its lane works", window, gate_name(i)));
          end
          if (gates_seen[i] * 10 > window_cycles * 6) begin
            fail($sformatf("%s: clock gate %s open in %0d of %0d cycles, between batches too",
                           window, gate_name(i), gates_seen[i], window_cycles));
          end
        end else if (in_use && gates_seen[i] == 0) begin
          fail($sformatf("%s: clock gate %s stayed closed while its lane has a beam", window, gate_name(i)));
        end else if (!in_use && gates_seen[i] != 0) begin
          fail($sformatf("%s: clock gate %s pulsed %0d times in a lane without a beam",
                         window, gate_name(i), gates_seen[i]));
        end
      end
      foreach (found[l]) begin
        if (found[l] < 2) begin
          fail($sformatf("lane %0d has %0d clock gates, expected a shift gate and others", l, found[l]));
        end
      end
    endfunction

    // The group's steering banks are read and its map banks updated, and no
    // other bank is touched
    function void group_banks(string window, string unit, int group, int lane_total, int rams [8]);
      int  first_beam;
      int  last_beam;
      bit  used;
      first_beam = group * lane_total;
      last_beam  = first_beam + lane_total - 1 < BEAMS ? first_beam + lane_total - 1 : BEAMS - 1;
      for (int k = 0; k < 8; k++) begin
        used = k >= first_beam / 16 && k <= last_beam / 16;
        if (used && rams_seen[rams[k]] == 0) begin
          fail($sformatf("%s: %s bank %0d not accessed for beams %0d to %0d", window, unit, k, first_beam, last_beam));
        end
        if (!used && rams_seen[rams[k]] != 0) begin
          fail($sformatf("%s: %s bank %0d accessed %0d times, but beams %0d to %0d lie outside it",
                         window, unit, k, rams_seen[rams[k]], first_beam, last_beam));
        end
      end
    endfunction

    // The first tap read after a symbol has arrived starts its pass
    task wait_pass_start(output longint start);
      longint reads;
      reads = tap_reads();
      for (int guard = 0; tap_reads() == reads; guard++) begin
        @(negedge vif.clk_core);
        if (guard > 40000) begin
          fail("no tap read after the symbol arrived");
        end
      end
      start = core_cycle;
    endtask

    task run_gates();
      counts_t gates_since_reset;
      longint  start;
      longint  pass;
      int      lane_total;
      int      groups;
      int      steer_rams [8];
      int      map_rams [8];
      string   error;
      string   window;
      string   compute_units [$];
      string   other_units [$];

      // the monitors have all reported by the end of the reset
      use_antennas(16);
      steer_array(model, rng, 8);
      bring_up();
      probe_require();
      @(negedge vif.clk_core);
      gates_since_reset = gate_counts();
      lane_total = lane_count();
      if (lane_total == 0) begin
        fail("no lane clock gates found");
      end
      groups = (BEAMS + lane_total - 1) / lane_total;
      pass   = 4096 * groups;
      error  = bank_rams("u_steer_store", steer_rams);
      if (error != "") begin
        fail(error);
      end
      error = bank_rams("u_power", map_rams);
      if (error != "") begin
        fail(error);
      end
      note($sformatf("%0d clock gates, %0d SRAMs; %0d lanes, %0d groups",
                     gate_paths.size(), ram_paths.size(), lane_total, groups));
      compute_units = '{"u_seq", "u_tap_path", "u_coef_path", "u_power"};
      other_units   = '{"u_ingest", "u_peak", "u_record", "u_steer_store", "u_ahb_regs"};
      set_config(0, 20, 64);
      store_load();
      line_expect(0, model.line_get(0));
      counters_mark();
      set_enable(1);
      wait_status(1, 1);
      idle_window("engine enabled with nothing to do", 1500);

      // Symbol 1 is taken during the first group of symbol 0, so ingest is
      // idle in the later groups and the windows start after it
      tap_gap_pct = 0;
      send_ue(16'h1501, 2, '{6, 7, 0, 0}, '{60, 60, 0, 0});
      wait_arrivals(1);
      wait_pass_start(start);
      for (int g = 0; g < groups; g++) begin
        window = $sformatf("group %0d of a pass", g);
        wait_until_cycle(start + g * 4096 + 1300);
        @(negedge vif.clk_core);
        window_open();
        wait_until_cycle(start + (g + 1) * 4096 - 100);
        @(negedge vif.clk_core);
        window_close();
        gates_running(window, compute_units);
        gates_stopped(window, other_units);
        lane_gates(window, g, lane_total);
        group_banks(window, "steering store", g, lane_total, steer_rams);
        group_banks(window, "power map", g, lane_total, map_rams);
      end

      // peak search after the second pass, with the lanes idle
      wait_until_cycle(start + 2 * pass + 200);
      @(negedge vif.clk_core);
      window_open();
      wait_record_count(records_taken + 1, 20000);
      @(negedge vif.clk_core);
      window_close();
      gates_running("peak search", '{"u_peak", "u_record"});
      gates_stopped("peak search", '{"u_lane[*]", "u_tap_path", "u_coef_path", "u_ingest"});
      wait_records();
      map_check("a UE of two symbols");
      idle_window("engine idle after a UE", 1500);

      // A symbol waits in the tap buffer while the engine is disabled. It is
      // never judged, because the engine stays disabled.
      set_enable(0);
      wait_status(0, 1);
      auto_judge = 0;
      push_symbol(make_symbol(16'h1502, 5, 0, 1, scene_field(rng, 60)));
      wait_arrivals(3);
      idle_window("engine disabled with a symbol waiting", 1500);

      // every gate has run since the reset
      @(negedge vif.clk_core);
      gates_start = gates_since_reset;
      rams_start  = ram_accesses();
      window_start = 0;
      window_close();
      gates_running("run since the reset", '{"*"}, 1);
      finish_run();
      counters_check();
    endtask

    // ========================================================================
    // Sustained workload
    // ========================================================================

    // UEs of one, four and one symbols back to back, every antenna used; the
    // figure is the core cycles from the first record to the last over the
    // five symbols of the later UEs.
    task run_workload();
      longint span;
      steer_array(model, rng, 6);
      setup_engine(24, 64);
      send_ue(16'h0A01, 1, '{5, 0, 0, 0}, '{60, 0, 0, 0});
      send_ue(16'h0A03, 4, '{6, 6, 5, 7}, '{30, 30, 60, 15});
      send_ue(16'hFFFF, 1, '{9, 0, 0, 0}, '{110, 0, 0, 0});
      drain();
      span = record_cycles[2] - record_cycles[0];
      $display("FIGURE symbol_cycles %0d", span / 5);
      finish_run();
      counters_check();
    endtask
