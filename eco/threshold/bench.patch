diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
       "+test=malformed",
       "+test=exponent",
       "+test=backpressure",
-      "+test=peaks",
+      "+test=peaks +then=peak_shift",
       "+test=streaming",
       "+test=midgroup",
       "+test=workload"
diff --git a/tb/aoa_tb.sv b/tb/aoa_tb.sv
--- a/tb/aoa_tb.sv
+++ b/tb/aoa_tb.sv
@@ -255,6 +255,10 @@
   // Run and watchdog
   // ==========================================================================
 
+  // A second run may follow the first in the same simulation, with +then,
+  // from a fresh environment and reset. It starts only when the first passed.
+  string then_name = "";
+
   initial begin : main
     longint unsigned seed;
     rst_core_n      = 1'b0;
@@ -274,11 +278,19 @@
     started         = 1'b0;
     data_phase_ours = 1'b0;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
     seed = name_seed(test_name);
     void'($value$plusargs("seed=%d", seed));
     env = new(bus, test_name, seed);
     $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
     env.run();
+    if (env.errors == 0 && then_name != "") begin
+      $display("run %s passed", test_name);
+      seed = name_seed(then_name);
+      env = new(bus, then_name, seed);
+      $display("run %s, seed %0d, clk_core period %0.3f ns", then_name, seed, period_ns);
+      env.run();
+    end
     if (env.errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -289,25 +301,34 @@
 
   // About 1.6 times each run's length, in microseconds of simulated time, so
   // that a hung design ends early
+  function automatic int run_watchdog_us(string name);
+    case (name)
+      "registers":    return 55;
+      "core_reset":   return 180;
+      "steering":     return 85;
+      "fabric_reset": return 140;
+      "reset_pulses": return 160;
+      "malformed":    return 150;
+      "disable":      return 85;
+      "exponent":     return 150;
+      "backpressure": return 135;
+      "peaks":        return 300;
+      "peak_shift":   return 880;
+      "streaming":    return 150;
+      "midgroup":     return 115;
+      "map":          return 120;
+      "gates":        return 90;
+      default:        return 240;
+    endcase
+  endfunction
+
   initial begin : watchdog
     void'($value$plusargs("test=%s", test_name));
-    case (test_name)
-      "registers":    watchdog_us = 55;
-      "core_reset":   watchdog_us = 180;
-      "steering":     watchdog_us = 85;
-      "fabric_reset": watchdog_us = 140;
-      "reset_pulses": watchdog_us = 160;
-      "malformed":    watchdog_us = 150;
-      "disable":      watchdog_us = 85;
-      "exponent":     watchdog_us = 150;
-      "backpressure": watchdog_us = 135;
-      "peaks":        watchdog_us = 300;
-      "streaming":    watchdog_us = 150;
-      "midgroup":     watchdog_us = 115;
-      "map":          watchdog_us = 120;
-      "gates":        watchdog_us = 90;
-      default:        watchdog_us = 240;
-    endcase
+    void'($value$plusargs("then=%s", then_name));
+    watchdog_us = run_watchdog_us(test_name);
+    if (then_name != "") begin
+      watchdog_us += run_watchdog_us(then_name);
+    end
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
     #(watchdog_us * 1000.0);
     $display("BENCH FAIL watchdog after %0d us", watchdog_us);
diff --git a/tb/aoa_tb_env.sv b/tb/aoa_tb_env.sv
--- a/tb/aoa_tb_env.sv
+++ b/tb/aoa_tb_env.sv
@@ -26,7 +26,7 @@
   localparam logic [15:0] ADDR_DISCARDS   = 16'h0020;
   localparam logic [15:0] ADDR_ABORTS     = 16'h0024;
   localparam logic [15:0] ADDR_WINDOW     = 16'h4000;
-  localparam logic [31:0] ID_VALUE        = 32'h414F_4101;
+  localparam logic [31:0] ID_VALUE        = 32'h414F_4102;
 
   localparam logic [1:0] TRANS_IDLE   = 2'd0;
   localparam logic [1:0] TRANS_BUSY   = 2'd1;
@@ -380,8 +380,12 @@
         ahb_address_busy = 0;
         other_wait       = 0;
       end else begin
+        // The core keeps its configuration through the bus reset and takes
+        // the reset values only with the transfer after the release, so the
+        // model changes here and not at the assertion.
         if (!drive_rst_fabric_n) begin
           fabric_release_cycle = fabric_cycle;
+          model.set_config(GAIN_RESET, THRESH_RESET);
         end
         drive_rst_fabric_n = 1'b1;
       end
@@ -826,6 +830,7 @@
         "malformed":    run_malformed();
         "exponent":     run_exponent();
         "peaks":        run_peaks();
+        "peak_shift":   run_peak_shift();
         "steering":     run_steering();
         "core_reset":   run_core_reset();
         "fabric_reset": run_fabric_reset();
diff --git a/tb/aoa_tb_runs.svh b/tb/aoa_tb_runs.svh
--- a/tb/aoa_tb_runs.svh
+++ b/tb/aoa_tb_runs.svh
@@ -161,7 +161,6 @@
       while (drive_rst_fabric_n) begin
         @(posedge vif.clk_fabric);
       end
-      model.set_config(GAIN_RESET, THRESH_RESET);
       fabric_resets++;
     endtask
 
@@ -537,6 +536,691 @@
     endtask
 
     // ========================================================================
+    // Peak shift of the first-path threshold
+    // ========================================================================
+
+    // Taps whose power re^2 + im^2 is exactly the value, magnitudes up to 128
+    function bit tap_power(int value, output int re, output int im);
+      int rest;
+      int root;
+      re = 0;
+      im = 0;
+      if (value < 0 || value > 2 * 128 * 128) begin
+        return 0;
+      end
+      for (int a = 0; a <= 128; a++) begin
+        rest = value - a * a;
+        if (rest < 0) begin
+          break;
+        end
+        root = $rtoi($sqrt(real'(rest)));
+        while (root * root > rest) begin
+          root--;
+        end
+        while ((root + 1) * (root + 1) <= rest) begin
+          root++;
+        end
+        if (root * root == rest && root <= 128) begin
+          re = a == 128 ? -128 : a;
+          im = root == 128 ? -128 : root;
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    function bit is_power(int value);
+      int re;
+      int im;
+      return tap_power(value, re, im);
+    endfunction
+
+    // The largest tap power from low to high, or -1
+    function int power_below(int low, int high);
+      for (int value = high; value >= low; value--) begin
+        if (is_power(value)) begin
+          return value;
+        end
+      end
+      return -1;
+    endfunction
+
+    // The model after these symbols, which holds their map for more searches
+    function aoa_model scratch_model(tap_symbol symbols [$], int thresh);
+      aoa_model scratch;
+      scratch = new();
+      scratch.copy_steering(model);
+      scratch.set_config(0, thresh);
+      foreach (symbols[i]) begin
+        scratch.judge(symbols[i]);
+      end
+      return scratch;
+    endfunction
+
+    function bit same_first(record_t a, record_t b);
+      return a.first_delay == b.first_delay && a.first_at_peak == b.first_at_peak;
+    endfunction
+
+    // A noise floor N from low to high and a factor F with (N x F) >> 4 = T,
+    // F as given or any F when 0. T = 0 may also come from F = 0.
+    function bit noise_for(int threshold, int low, int high, int wanted, output int factor,
+                           output int noise);
+      int start;
+      int least;
+      int most;
+      factor = 0;
+      noise  = low;
+      if (threshold == 0 && wanted == 0 && rng.chance(30)) begin
+        return low <= high;
+      end
+      start = wanted == 0 ? rng.range(1, 255) : wanted;
+      for (int i = 0; i < (wanted == 0 ? 255 : 1); i++) begin
+        factor = 1 + (start - 1 + i) % 255;
+        least  = (16 * threshold + factor - 1) / factor;
+        most   = (16 * threshold + 15) / factor;
+        least  = least > low ? least : low;
+        most   = most < high ? most : high;
+        if (least <= most) begin
+          noise = rng.range(least, most);
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // The largest T up to this one that the factor can give, any T when 0
+    function int reachable(int threshold, int factor);
+      return factor == 0 ? threshold : ((16 * threshold / factor) * factor) >> 4;
+    endfunction
+
+    // One UE of the peak shift run, on the map of a single antenna's beam
+    // (8, 20 or 45), or on beam 84, which adds antennas 20 and 21, for the
+    // saturated peak. Before the peak at dp the beam holds bins d1 < d2 < d3:
+    //
+    //   d1  a cell above the term of max(T, P >> K) that loses, if one fits
+    //   d2  T' itself, not taken because the rule is strict
+    //   d3  T' + 1, the first path, left out in the first_at_peak case
+    //
+    // The fill antennas 0, 30, 32 and 62 bring the map sum to the noise floor
+    // that gives T. No active antenna has an active neighbour, so a fill tap
+    // of power p adds 3 p. The factor is drawn unless one is given. Returns 0
+    // when the draw has no solution.
+    function bit shift_ue(string kind, int shift, int wanted, int antenna, int ue, int count, int shift_before,
+                          output tap_symbol symbols [$], output int thresh);
+      tap_field  field;
+      aoa_model  scratch;
+      record_t   r;
+      record_t   alone;
+      int        fill [$];
+      int        peak;
+      int        peak_beam;
+      int        peak_delay;
+      int        delays [3];
+      int        values [3];
+      int        shifted;
+      int        threshold;
+      int        limit;
+      int        fill_power;
+      int        factor;
+      int        noise;
+      int        exponent;
+      int        re;
+      int        im;
+      int        slot;
+      longint    sum;
+      longint    missing;
+
+      symbols.delete();
+      fill       = '{0, 30, 32, 62};
+      peak_delay = rng.range(8, 63);
+      delays[0]  = rng.range(0, peak_delay - 3);
+      delays[1]  = rng.range(delays[0] + 1, peak_delay - 2);
+      delays[2]  = rng.range(delays[1] + 1, peak_delay - 1);
+      values     = '{-1, -1, -1};
+      exponent   = rng.range(0, 15);
+
+      // peak, with P >> K and the one above it tap powers where they are bins
+      if (kind == "saturated") begin
+        peak = CELL_MAX;
+      end else begin
+        limit = 1 << shift;
+        limit = limit > 4096 ? limit : (kind == "zero" ? 24000 : 4096);
+        peak  = -1;
+        for (int p = rng.range(limit, 32768); p >= limit && peak < 0; p--) begin
+          shifted = p >> shift;
+          if (is_power(p) && (kind == "below" || kind == "zero" ||
+                              (is_power(shifted) && (kind == "at_peak" || is_power(shifted + 1))))) begin
+            peak = p;
+          end
+        end
+        if (peak < 0) begin
+          return 0;
+        end
+      end
+      shifted = peak >> shift;
+
+      // T and the bins
+      case (kind)
+        "above", "at_peak": begin
+          values[0] = power_below((peak >> (shift + 1)) + 1, shifted - 1);
+          values[1] = shifted;
+          values[2] = kind == "above" ? shifted + 1 : -1;
+          limit     = (values[0] >= 0 ? values[0] : shifted) - 1;
+          threshold = reachable(rng.range(0, limit), wanted);
+        end
+        "saturated": begin
+          values[1] = power_below(1, shifted);
+          values[0] = power_below((peak >> (shift + 1)) + 1, values[1] - 1);
+          values[2] = shifted + 1;
+          limit     = (values[0] >= 0 ? values[0] : values[1]) - 1;
+          threshold = reachable(rng.range(0, limit), wanted);
+        end
+        "equal": begin
+          threshold = shifted;
+          values[0] = power_below((peak >> (shift + 1)) + 1, shifted - 1);
+          values[1] = shifted;
+          values[2] = shifted + 1;
+        end
+        "below": begin
+          threshold = -1;
+          for (int t = rng.range(shifted + 1, peak - 2); t < peak - 1 && threshold < 0; t++) begin
+            if (is_power(t) && is_power(t + 1)) begin
+              threshold = t;
+            end
+          end
+          if (threshold < 0) begin
+            return 0;
+          end
+          values[0] = power_below(shifted + 1, threshold - 1);
+          values[1] = threshold;
+          values[2] = threshold + 1;
+        end
+        default: begin
+          // K = 0 with the reset factor, T = 4 N, and P >> K of the
+          // configuration before above T + 1
+          threshold = -1;
+          for (int n = rng.range(12, 40); 4 * n + 2 < (peak >> shift_before) && threshold < 0; n++) begin
+            if (is_power(4 * n) && is_power(4 * n + 1)) begin
+              threshold = 4 * n;
+            end
+          end
+          if (threshold < 0) begin
+            return 0;
+          end
+          values[1] = threshold;
+          values[2] = threshold + 1;
+        end
+      endcase
+
+      // peak region
+      field = new();
+      if (kind == "saturated") begin
+        peak_beam = 64 + antenna;
+        field.set(antenna, peak_delay, 127, 127);
+        field.set(antenna + 1, peak_delay, 127, 127);
+      end else begin
+        peak_beam = antenna;
+        void'(tap_power(peak, re, im));
+        field.set(antenna, peak_delay, re, im);
+      end
+      for (int k = 0; k < 3; k++) begin
+        if (values[k] >= 0) begin
+          void'(tap_power(values[k], re, im));
+          field.set(antenna, delays[k], re, im);
+        end
+      end
+
+      // noise floor and factor, then the fill
+      symbols = '{make_symbol(ue, exponent, 0, count, field)};
+      sum = map_sum(symbols, 0);
+      fill_power = power_below(1, (peak < 32258 ? peak : 32258) - 1);
+      if (!noise_for(threshold, sum <= 4096 ? 0 : int'((sum - 4096 + 8191) / 8192),
+                     int'((sum + 4 * DELAYS * 3 * longint'(fill_power) - 8192) / 8192),
+                     kind == "zero" ? 64 : wanted, factor, noise)) begin
+        return 0;
+      end
+      missing = longint'(noise) * 8192 + 4096 - sum;
+      slot = 0;
+      while (missing > 2048) begin
+        if (slot >= fill.size() * DELAYS) begin
+          return 0;
+        end
+        re = power_below(1, missing / 3 < fill_power ? int'(missing / 3) : fill_power);
+        void'(tap_power(re, re, im));
+        field.set(fill[slot % fill.size()], slot / fill.size(), re, im);
+        missing -= 3 * (re * re + im * im);
+        slot++;
+      end
+      thresh = factor | (shift << 8);
+      symbols = '{make_symbol(ue, exponent, 0, count, field)};
+      if (count == 2) begin
+        field = new();
+        symbols.push_back(make_symbol(ue, exponent, 1, count, field));
+      end
+
+      // the model must give the intended first path, noise floor and case
+      scratch = scratch_model(symbols, thresh);
+      r = scratch.records[$];
+      intend(r, $sformatf("%s at K %0d", kind, shift), peak_beam, peak_delay,
+             kind == "at_peak" ? peak_delay : delays[2], kind == "at_peak", kind == "saturated");
+      threshold = (noise * factor) >> 4;
+      if (r.noise_floor != noise || r.peak_power != peak || (shift > 0 &&
+          ((kind == "below") != (shifted < threshold) || (kind == "equal") != (shifted == threshold)))) begin
+        $display("  model gives %s, F %0d", record_text(r), factor);
+        fail($sformatf("stimulus %s at K %0d does not give the intended P >> K and T", kind, shift));
+      end
+
+      // T alone takes an earlier bin wherever P >> K decides
+      alone = scratch.search(factor);
+      if ((kind == "above" || kind == "at_peak" || kind == "saturated") == same_first(r, alone)) begin
+        $display("  model gives %s, and %s with K = 0", record_text(r), record_text(alone));
+        fail($sformatf("stimulus %s at K %0d does not show the peak shift", kind, shift));
+      end
+      return 1;
+    endfunction
+
+    // THRESH written and read back from the first cycle after a reset, the
+    // read first where asked, when it still shows the value held before
+    task thresh_first_access(string reset, int value, int held, bit read_first, bit bus_reset);
+      int        first_id;
+      int        read_id;
+      ahb_xfer_t xfer;
+      first_id = ahb_next_id;
+      if (read_first) begin
+        read_id = ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, ADDR_THRESH, 0);
+        void'(ahb_issue(1, TRANS_NONSEQ, 1, 3'd2, ADDR_THRESH, 32'(value) | 32'h5A5A_F000));
+      end else begin
+        void'(ahb_issue(1, TRANS_NONSEQ, 1, 3'd2, ADDR_THRESH, 32'(value) | 32'h5A5A_F000));
+        read_id = ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, ADDR_THRESH, 0);
+      end
+      void'(ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, ADDR_ID, 0));
+      if (bus_reset) begin
+        fabric_reset_end();
+      end
+
+      for (int id = first_id; id < first_id + 3; id++) begin
+        ahb_wait(id, xfer);
+        if (xfer.error || xfer.killed || xfer.cycles != 1) begin
+          fail($sformatf("THRESH access %0d after the %s reset not completed at once", id - first_id, reset));
+        end
+        if (id == first_id && bus_reset && xfer.address_cycle != fabric_release_cycle) begin
+          fail($sformatf("first THRESH access after the %s reset not taken in the first cycle", reset));
+        end
+        if (id == read_id && xfer.rdata !== 32'((read_first ? held : value) & 'hFFF)) begin
+          fail($sformatf("THRESH read in the first cycles after the %s reset gives %08h, expected %08h",
+                         reset, xfer.rdata, (read_first ? held : value) & 'hFFF));
+        end
+        if (id == first_id + 2 && xfer.rdata !== ID_VALUE) begin
+          fail($sformatf("ID read after the %s reset gives %08h", reset, xfer.rdata));
+        end
+      end
+      reg_check(ADDR_THRESH, value & 'hFFF);
+    endtask
+
+    // The UE has started its pass once its symbol is in and every earlier UE
+    // has given its record or lost it to a reset. The wait after that covers
+    // the cycles from the arrival to the start where the engine was idle.
+    task shift_wait_started(int records_before, int arrival);
+      wait_arrivals(arrival);
+      for (int guard = 0; records_checked + records_dropped < records_before; guard++) begin
+        @(posedge vif.clk_core);
+        if (guard > 100000) begin
+          fail($sformatf("%0d of %0d records before a peak shift UE", records_checked + records_dropped, records_before));
+        end
+      end
+      wait_core(1500);
+    endtask
+
+    // The symbol count at which this symbol has arrived
+    function int push_counted(tap_symbol symbol);
+      int ahead;
+      ahead = 0;
+      foreach (tap_queue[i]) begin
+        ahead += tap_queue[i].last;
+      end
+      push_symbol(symbol);
+      return symbols_arrived + ahead + 1;
+    endfunction
+
+    // STATUS polled from the second access after a configuration write. The
+    // access right after the write may still read config_busy 0.
+    task wait_config_applied();
+      wait_fabric(2);
+      wait_config_sent();
+    endtask
+
+    // A THRESH write with STATUS read in each access behind it. The first read
+    // may show config_busy either way, the reads from the second on show 1
+    // until the transfer ends, then 0.
+    task status_after_write(int value);
+      ahb_xfer_t xfer;
+      int        first_id;
+      int        busy;
+      bit        ended;
+      first_id = ahb_issue(1, TRANS_NONSEQ, 1, 3'd2, ADDR_THRESH, value);
+      for (int k = 0; k < 40; k++) begin
+        void'(ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, ADDR_STATUS, 0));
+      end
+      busy  = 0;
+      ended = 0;
+      for (int id = first_id; id <= first_id + 40; id++) begin
+        ahb_wait(id, xfer);
+        if (xfer.error || xfer.cycles != 1) begin
+          fail($sformatf("access %0d of the STATUS reads behind a THRESH write not completed at once", id - first_id));
+        end
+        if (id == first_id + 1) begin
+          note($sformatf("STATUS right behind the THRESH write: config_busy %0d", xfer.rdata[3]));
+        end else if (id > first_id + 1) begin
+          if (id == first_id + 2 && !xfer.rdata[3]) begin
+            fail("STATUS in the second access after a THRESH write shows config_busy 0");
+          end
+          if (ended && xfer.rdata[3]) begin
+            fail($sformatf("config_busy rises again in access %0d after a single THRESH write", id - first_id));
+          end
+          busy  += xfer.rdata[3];
+          ended |= !xfer.rdata[3];
+        end
+      end
+      if (!ended) begin
+        fail("config_busy still 1 forty accesses after a THRESH write");
+      end
+      note($sformatf("config_busy read 1 in %0d accesses from the second after the write", busy));
+    endtask
+
+    // The peak shift for every K on maps where P >> K is below, equal to or
+    // above T, a saturated peak and a first_at_peak case. Each line of the
+    // plan gives a UE's case, K and what comes before its symbol, and the
+    // last UEs a fixed factor:
+    //
+    //   write            THRESH written while the UE before is in its pass,
+    //                    after this UE's symbol has arrived, or between the
+    //                    two symbols of the UE before
+    //   bus_reset        a bus reset in the pass of the UE before, THRESH
+    //                    written in the first cycle after it
+    //   core_reset       THRESH written, then a core reset while the spare UE
+    //                    is in its pass and this symbol half taken
+    //   core_reset_idle  a core reset while idle, THRESH written right after it
+    //   queued           queued behind the UE before, same THRESH
+    //   long_bus_reset   a bus reset from the pass of the third UE before to
+    //                    the pass of the one before, THRESH left at reset
+    //
+    // Every UE's record differs with the THRESH of the UE before, and the UE
+    // before gives another record with this one's. After a reset the record
+    // differs with what the reset would have left, and the queued UEs differ
+    // with the reset values. The first search after the reset finds the
+    // smallest peak, a single cell of 1.
+    task run_peak_shift();
+      string       plan [$];
+      string       kinds [$];
+      int          shifts [$];
+      string       events [$];
+      int          factors [$];
+      int          counts [$];
+      tap_symbol   symbols [$];
+      tap_symbol   firsts [$];
+      tap_symbol   seconds [$];
+      int          threshes [$];
+      int          arrivals [$];
+      aoa_model    scratch;
+      aoa_model    previous;
+      record_t     r;
+      tap_field    field;
+      int          antennas [3];
+      int          active [$];
+      string       kind;
+      string       step;
+      int          shift;
+      int          factor;
+      int          thresh;
+      int          value;
+      int          base;
+      int          taken;
+      int          writes;
+      bit          built;
+      bit          changes;
+
+      plan = '{"least 1 write",        "above 1 write",         "below 2 write",      "saturated 1 write",
+               "above 2 write",        "above 4 write",         "above 5 bus_reset",  "equal 6 write",
+               "above 7 write",        "at_peak 6 write",       "equal 9 write",      "above 8 write",
+               "spare 0 write",        "above 10 core_reset",   "below 11 write",     "above 12 write",
+               "above 11 write",       "equal 13 write",        "above 14 write",     "above 15 write",
+               "below 15 core_reset_idle",
+               "above 3 write 72",     "equal 3 queued 72",     "above 3 queued 72",  "zero 0 long_bus_reset"};
+      foreach (plan[i]) begin
+        factor = 0;
+        void'($sscanf(plan[i], "%s %d %s %d", kind, shift, step, factor));
+        kinds.push_back(kind);
+        shifts.push_back(shift);
+        events.push_back(step);
+        factors.push_back(factor);
+        counts.push_back(kind == "equal" && shift == 9 ? 2 : 1);
+      end
+
+      active = '{0, 8, 20, 21, 30, 32, 45, 62};
+      for (int a = 0; a < ANTENNAS; a++) begin
+        antenna_active[a] = 0;
+      end
+      foreach (active[i]) begin
+        antenna_active[active[i]] = 1;
+      end
+      antennas = '{8, 20, 45};
+      steer_pairs(model);
+
+      // stimulus, drawn again until the records differ as the plan needs
+      thresh = 'h7C8;
+      previous = null;
+      writes = 0;
+      foreach (kinds[i]) begin
+        built   = 0;
+        changes = 0;
+        for (int attempt = 0; attempt < 40 && !built; attempt++) begin
+          if (kinds[i] == "spare") begin
+            symbols = '{make_symbol(16'h1700 + i, 3, 0, 1, random_field(rng, 20))};
+            built = 1;
+            break;
+          end
+          if (kinds[i] == "least") begin
+            field = new();
+            field.set(8, 40, 1, 0);
+            symbols = '{make_symbol(16'h1700 + i, 5, 0, 1, field)};
+            value   = (thresh & 'hFF) | 'h100;
+            intend(scratch_model(symbols, value).records[$], "least", 8, 40, 40, 1, 0);
+            built = 1;
+            break;
+          end
+          if (!shift_ue(kinds[i], shifts[i], factors[i], kinds[i] == "saturated" ? 20 : antennas[i % 3],
+                        16'h1700 + i, counts[i], thresh >> 8, symbols, value)) begin
+            continue;
+          end
+          scratch = scratch_model(symbols, value);
+          r = scratch.records[$];
+          case (events[i])
+            "queued": built = !same_first(r, scratch.search(THRESH_RESET));
+            "long_bus_reset": built = !same_first(r, scratch.search(thresh));
+            "write": built = !same_first(r, scratch.search(thresh));
+            default: built = !same_first(r, scratch.search(thresh)) && !same_first(r, scratch.search(THRESH_RESET));
+          endcase
+          if (events[i] == "core_reset") begin
+            built &= !same_first(r, scratch.search(value & 'hFF));
+          end
+          if (previous != null && value != thresh) begin
+            changes = !same_first(previous.records[$], previous.search(value));
+          end
+          if (!changes && previous != null && attempt < 30 && events[i] != "queued") begin
+            built = 0;
+          end
+        end
+        if (!built) begin
+          fail($sformatf("no stimulus found for the %s case at K %0d", kinds[i], shifts[i]));
+        end
+        threshes.push_back(kinds[i] == "spare" ? thresh : value);
+        writes += changes;
+        previous = kinds[i] == "spare" || kinds[i] == "least" ? null : scratch;
+        thresh = threshes[i];
+        firsts.push_back(symbols[0]);
+        seconds.push_back(symbols.size() > 1 ? symbols[1] : null);
+        if (verbose) begin
+          note($sformatf("UE %0d: %s at K %0d, THRESH %03h, %s", i, kinds[i], shifts[i], threshes[i], events[i]));
+        end
+      end
+      note($sformatf("%0d peak shift UEs; %0d THRESH writes change the record of the UE in its pass if taken at once",
+                     kinds.size(), writes));
+
+      // STATUS behind a write, ID, the 12-bit THRESH, and a peak shift of 7
+      bring_up();
+      status_after_write('h3A5);
+      reg_check(ADDR_ID, ID_VALUE);
+      reg_write(ADDR_THRESH, 32'hFFFF_FFFF);
+      reg_check(ADDR_THRESH, 32'hFFF);
+      set_config(0, 0, 'h7C8);
+      store_load();
+      set_enable(1);
+      wait_config_applied();
+
+      foreach (kinds[i]) begin
+        case (events[i])
+          "bus_reset": begin
+            shift_wait_started(i - 1, arrivals[i - 1]);
+            wait_core(2000);
+            fabric_reset_begin(2 + i % 3);
+            thresh_first_access("bus", threshes[i], THRESH_RESET, 0, 1);
+            reg_write(ADDR_GAIN, 0);
+            reg_write(ADDR_CTRL, 1);
+            model.set_config(0, threshes[i]);
+            wait_config_applied();
+            arrivals.push_back(push_counted(firsts[i]));
+          end
+
+          "core_reset_idle": begin
+            drain();
+            core_reset_assert();
+            wait_core(5);
+            core_reset_release();
+            wait_core_release();
+            thresh_first_access("core", threshes[i], threshes[i - 1], 0, 0);
+            model.set_config(0, threshes[i]);
+            wait_core_up();
+            counters_mark();
+            arrivals.push_back(push_counted(firsts[i]));
+          end
+
+          // A core reset while the spare UE is in its pass and this UE's
+          // symbol is half taken. The UE is sent again and keeps its THRESH.
+          "core_reset": begin
+            shift_wait_started(i - 1, arrivals[i - 1]);
+            reg_write(ADDR_THRESH, threshes[i]);
+            model.set_config(0, threshes[i]);
+            wait_config_applied();
+            arrivals.push_back(push_counted(firsts[i]));
+            base = beats_taken;
+            while (beats_taken < base + 500) begin
+              @(posedge vif.clk_core);
+            end
+            core_reset_assert();
+            wait_core(7);
+            core_reset_release();
+            wait_core_release();
+            thresh_first_access("core", threshes[i], threshes[i], 1, 0);
+            wait_core_up();
+            wait_taps_sent();
+            arrivals[i] = push_counted(firsts[i]);
+          end
+
+          "queued": begin
+            arrivals.push_back(push_counted(firsts[i]));
+          end
+
+          "long_bus_reset": long_bus_reset(i, threshes[i], firsts[i], arrivals);
+
+          // The model takes the new THRESH before the symbol arrives, because
+          // it judges at the arrival and the design at the start of the pass
+          default: begin
+            if (i > 0) begin
+              shift_wait_started(i - 1, arrivals[i - 1]);
+            end
+            model.set_config(0, threshes[i]);
+            if (i == 0 || seconds[i - 1] != null) begin
+              reg_write(ADDR_THRESH, threshes[i]);
+              wait_config_applied();
+              if (i > 0) begin
+                push_symbol(seconds[i - 1]);
+              end
+              arrivals.push_back(push_counted(firsts[i]));
+            end else begin
+              arrivals.push_back(push_counted(firsts[i]));
+              wait_arrivals(arrivals[i]);
+              taken = records_taken;
+              reg_write(ADDR_THRESH, threshes[i]);
+              wait_config_applied();
+              wait_core(2000);
+              if (records_taken != taken) begin
+                fail($sformatf("THRESH of UE %0d applied too late to fall before its pass", i));
+              end
+            end
+          end
+        endcase
+      end
+      finish_run();
+      counters_check();
+    endtask
+
+    // The last three UEs, one symbol each, start under F = 72 and K = 3: the
+    // first before a bus reset and the other two during it. The reset ends
+    // in the pass of the third, and the UE here, queued behind it, starts
+    // after the configuration sent at the release with F = 64 and K = 0.
+    // Records taken during the reset are not counted.
+    task long_bus_reset(int ue, int value, tap_symbol symbol, ref int arrivals [$]);
+      ahb_xfer_t xfer;
+      int        first_id;
+      int        taken;
+
+      shift_wait_started(ue - 3, arrivals[ue - 3]);
+      fabric_reset_begin(1 << 30);
+      taken = records_taken;
+      shift_wait_started(ue - 1, arrivals[ue - 1]);
+      wait_core(6000);
+      if (records_taken < taken + 2) begin
+        fail($sformatf("%0d records taken during the long bus reset, expected 2", records_taken - taken));
+      end
+
+      // THRESH and CTRL read in the first cycles after the release
+      first_id = ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, ADDR_THRESH, 0);
+      void'(ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, ADDR_CTRL, 0));
+      fabric_reset_cycles = 0;
+      fabric_reset_end();
+      ahb_wait(first_id, xfer);
+      if (xfer.error || xfer.address_cycle != fabric_release_cycle || xfer.rdata !== THRESH_RESET) begin
+        fail($sformatf("THRESH read in the first cycle after the long bus reset gives %08h", xfer.rdata));
+      end
+      ahb_wait(first_id + 1, xfer);
+      if (xfer.error || xfer.rdata !== 0) begin
+        fail($sformatf("CTRL reads %08h after the long bus reset", xfer.rdata));
+      end
+      model.disable_engine();
+
+      wait_fabric(40);
+      reg_read(ADDR_RECORDS, xfer.rdata);
+      if (xfer.rdata !== 0) begin
+        fail($sformatf("RECORDS reads %0d after the long bus reset: records taken during the bus reset were counted",
+                       xfer.rdata));
+      end
+      reg_check(ADDR_IRQ_STATUS, 0);
+      counters_mark();
+
+      // queued while the engine is disabled, started by the enable
+      model.set_config(0, value);
+      arrivals.push_back(push_counted(symbol));
+      wait_arrivals(arrivals[ue]);
+      taken = records_taken;
+      reg_write(ADDR_GAIN, 0);
+      reg_write(ADDR_CTRL, 1);
+      wait_config_applied();
+      if (records_taken != taken) begin
+        fail("the UE after the long bus reset was enabled too late to wait for the one before");
+      end
+    endtask
+
+    // ========================================================================
     // Steering window rules and the race against engine enable
     // ========================================================================
 
@@ -1439,7 +2123,9 @@
       reg_write(ADDR_GAIN, 32'hFFFF_FFFF);
       reg_check(ADDR_GAIN, 32'h3F);
       reg_write(ADDR_THRESH, 32'hFFFF_FFFF);
-      reg_check(ADDR_THRESH, 32'hFF);
+      reg_check(ADDR_THRESH, 32'hFFF);
+      reg_write(ADDR_THRESH, 32'h0000_A500);
+      reg_check(ADDR_THRESH, 32'h500);
       reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
       reg_check(ADDR_IRQ_ENABLE, 32'h1F);
       reg_write(ADDR_IRQ_ENABLE, 0);
