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
    // release of the bus reset in progress, counting from one
    task take_record_after_bus_release(int count);
      int edges;
      int taken;
      if (drive_rst_fabric_n || vif.rec_valid !== 1'b1 || count < 2) begin
        fail("record take not set up inside a bus reset");
      end
      taken = records_taken;
      edges = 0;
      while (edges < count - 1) begin
        @(posedge vif.clk_core);
        if (drive_rst_fabric_n && $realtime > fabric_release_time) begin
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
      wait_core(108000);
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
      finish_run();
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
      // edge after it, and counts a record one edge after the take. So the
      // abort record, taken at the third edge after a further bus reset, is
      // not counted, and the next record, taken at the fourth, is.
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
      finish_run();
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
      wait_fabric(200);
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
      wait_fabric(200);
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
      wait_fabric(200);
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
