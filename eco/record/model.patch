diff --git a/model/aoa_model_check.sv b/model/aoa_model_check.sv
index 889f56f..fd98a7d 100644
--- a/model/aoa_model_check.sv
+++ b/model/aoa_model_check.sv
@@ -381,6 +381,7 @@ module aoa_model_check;
     model.judge(zero_symbol(make_header('h0201, 2, 1, 2)));
     r = model.records.pop_front();
     expect_first("K 1 latched at symbol 0", r, 9, 1, 100);
+    expect_int("K 1 latched at symbol 0, record K", r.peak_shift, 1);
 
     model.judge(symbol);
     model.set_config(0, 'h100);
@@ -398,6 +399,74 @@ module aoa_model_check;
     expect_first("K 3 at the next UE", r, 3, 0, 25);
   endtask
 
+  // ==========================================================================
+  // Peak shift in the record
+  // ==========================================================================
+
+  // Beam 5 sees antenna 7 alone, as in the peak shift checks above
+  task automatic check_record_shift();
+    aoa_model  model;
+    tap_symbol symbol;
+    tap_symbol bad;
+    record_t   r;
+    model = new();
+    model.coef_re[5][7] = 1;
+    symbol = zero_symbol(make_header('h0301, 2, 0, 1));
+    put_tap(symbol, 7, 9, 10, 0);
+
+    // every K of a search, with the factor and the bits above 11 left out
+    for (int k = 0; k < 16; k++) begin
+      r = model.search('h7_F000 | (k << 8) | ((k * 37) & 'hFF));
+      expect_int($sformatf("search record K %0d", k), r.peak_shift, k);
+    end
+
+    // the K of symbol 0, kept through a write before the last symbol
+    model.set_config(0, 'h940);
+    model.judge(zero_symbol(make_header('h0302, 2, 0, 2)));
+    model.set_config(0, 'h240);
+    model.judge(zero_symbol(make_header('h0302, 2, 1, 2)));
+    r = model.records.pop_front();
+    expect_int("record K of symbol 0", r.peak_shift, 9);
+    model.judge(symbol);
+    r = model.records.pop_front();
+    expect_int("record K of the next UE", r.peak_shift, 2);
+
+    // aborted and discarded UEs give 0 whatever the K in force
+    model.set_config(0, 'hB40);
+    model.judge(zero_symbol(make_header('h0303, 2, 0, 2)));
+    model.disable_engine();
+    r = model.records.pop_front();
+    expect_int("disabled UE aborted", r.aborted, 1);
+    expect_int("disabled UE K", r.peak_shift, 0);
+    bad = zero_symbol(make_header('h0304, 2, 0, 2));
+    void'(bad.samples.pop_back());
+    model.judge(bad);
+    r = model.records.pop_front();
+    expect_int("malformed symbol 0 aborted", r.aborted, 1);
+    expect_int("malformed symbol 0 K", r.peak_shift, 0);
+    model.judge(zero_symbol(make_header('h0305, 2, 0, 2)));
+    model.judge(zero_symbol(make_header('h0306, 2, 0, 1)));
+    r = model.records.pop_front();
+    expect_int("UE left open aborted", r.aborted, 1);
+    expect_int("UE left open K", r.peak_shift, 0);
+    r = model.records.pop_front();
+    expect_int("UE after the abort K", r.peak_shift, 11);
+
+    // a core reset alone keeps THRESH, so the next UE has the K in force
+    model.judge(zero_symbol(make_header('h0307, 2, 0, 2)));
+    model.core_reset();
+    model.judge(symbol);
+    expect_int("core reset records", model.records.size(), 1);
+    r = model.records.pop_front();
+    expect_int("record K after a core reset", r.peak_shift, 11);
+
+    // the reset value of THRESH gives 0
+    model.set_config(GAIN_RESET, THRESH_RESET);
+    model.judge(symbol);
+    r = model.records.pop_front();
+    expect_int("record K at the reset THRESH", r.peak_shift, 0);
+  endtask
+
   // ==========================================================================
   // UE sequencing rules
   // ==========================================================================
@@ -496,6 +565,7 @@ module aoa_model_check;
     check_interpolation();
     check_peak_rules();
     check_peak_shift();
+    check_record_shift();
     check_ue_rules();
     if (errors == 0) begin
       $display("MODEL CHECK PASS");
diff --git a/model/aoa_model_pkg.sv b/model/aoa_model_pkg.sv
index df57bf7..46b8c5e 100644
--- a/model/aoa_model_pkg.sv
+++ b/model/aoa_model_pkg.sv
@@ -33,7 +33,7 @@ package aoa_model_pkg;
     logic [5:0]  peak_delay;
     logic        reserved_39;
     logic [6:0]  peak_beam;
-    logic [3:0]  reserved_31;
+    logic [3:0]  peak_shift;
     logic [3:0]  exponent;
     logic        reserved_23;
     logic [2:0]  symbols;
@@ -67,8 +67,8 @@ package aoa_model_pkg;
   endfunction
 
   function automatic string record_text(record_t r);
-    return $sformatf("ue %04h ab %0d sat %0d fap %0d sym %0d exp %0d beam %0d delay %0d first %0d frac %0d/%0d/%0d P %0d N %0d F %0d",
-                     r.ue_id, r.aborted, r.saturated, r.first_at_peak, r.symbols, r.exponent,
+    return $sformatf("ue %04h ab %0d sat %0d fap %0d sym %0d exp %0d K %0d beam %0d delay %0d first %0d frac %0d/%0d/%0d P %0d N %0d F %0d",
+                     r.ue_id, r.aborted, r.saturated, r.first_at_peak, r.symbols, r.exponent, r.peak_shift,
                      r.peak_beam, r.peak_delay, r.first_delay,
                      $signed(r.frac_delay), $signed(r.frac_az), $signed(r.frac_el),
                      r.peak_power, r.noise_floor, r.first_power);
@@ -448,6 +448,7 @@ package aoa_model_pkg;
       r.peak_beam   = peak_beam[6:0];
       r.peak_delay  = peak_delay[5:0];
       r.first_delay = first[5:0];
+      r.peak_shift  = shift[3:0];
       r.peak_power  = peak[15:0];
       r.noise_floor = noise[15:0];
       r.first_power = map[peak_beam][first][15:0];
diff --git a/model/aoa_model_record_check.sv b/model/aoa_model_record_check.sv
new file mode 100644
index 0000000..c0bd7d5
--- /dev/null
+++ b/model/aoa_model_record_check.sv
@@ -0,0 +1,182 @@
+// ============================================================================
+// aoa_model_record_check.sv   Record peak shift model against release 1.2
+// ============================================================================
+
+// Built beside a copy of the release 1.2 package whose name is changed to
+// aoa_model_threshold_pkg, so that both models take the same symbols.
+module aoa_model_record_check;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int BEAMS    = aoa_model_pkg::BEAMS;
+  localparam int DELAYS   = aoa_model_pkg::DELAYS;
+  localparam int ANTENNAS = aoa_model_pkg::ANTENNAS;
+  localparam int CELL_MAX = aoa_model_pkg::CELL_MAX;
+
+  int errors  = 0;
+  int records = 0;
+  int aborted = 0;
+  int shifted = 0;
+
+  // ==========================================================================
+  // Random numbers
+  // ==========================================================================
+
+  longint unsigned state = 64'h0A0F_4103_5EED_0001;
+
+  function automatic int draw(int low, int high);
+    state ^= state << 13;
+    state ^= state >> 7;
+    state ^= state << 17;
+    return low + int'((state >> 11) % longint'(high - low + 1));
+  endfunction
+
+  function automatic void fail(string message);
+    if (errors < 20) begin
+      $display("MODEL CHECK FAIL %s", message);
+    end
+    errors++;
+  endfunction
+
+  // ==========================================================================
+  // Searches
+  // ==========================================================================
+
+  // Random maps with every K: the record is release 1.2's with K in [31:28]
+  task automatic compare_maps(int count);
+    aoa_model_pkg::aoa_model           record_model;
+    aoa_model_threshold_pkg::aoa_model threshold_model;
+    aoa_model_pkg::record_t            got;
+    aoa_model_threshold_pkg::record_t  want;
+    int                                thresh;
+    int                                value;
+
+    record_model    = new();
+    threshold_model = new();
+    for (int m = 0; m < count; m++) begin
+      for (int i = 0; i < BEAMS * DELAYS; i++) begin
+        value = draw(0, 3) == 0 ? draw(0, CELL_MAX) : draw(0, 255);
+        record_model.map[i / DELAYS][i % DELAYS]    = value;
+        threshold_model.map[i / DELAYS][i % DELAYS] = value;
+      end
+      for (int k = 0; k < 16; k++) begin
+        thresh = (k << 8) | draw(0, 255) | (draw(0, 1) << 12);
+        got    = record_model.search(thresh);
+        want   = threshold_model.search(thresh);
+        want[31:28] = 4'(k);
+        records++;
+        if (got !== aoa_model_pkg::record_t'(want)) begin
+          fail($sformatf("map %0d, THRESH %04h: %s, expected K %0d on %s", m, thresh,
+                         aoa_model_pkg::record_text(got), k, aoa_model_threshold_pkg::record_text(want)));
+        end
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // Whole UEs
+  // ==========================================================================
+
+  // Random UEs of one to four symbols, some cut short by a disable, a
+  // malformed symbol or the next UE, with THRESH written between symbols.
+  // Completed records carry the K of their symbol 0, aborted ones 0.
+  task automatic compare_ues(int count);
+    aoa_model_pkg::aoa_model            record_model;
+    aoa_model_threshold_pkg::aoa_model  threshold_model;
+    aoa_model_pkg::tap_symbol           record_symbol;
+    aoa_model_threshold_pkg::tap_symbol threshold_symbol;
+    aoa_model_pkg::record_t             got;
+    aoa_model_threshold_pkg::record_t   want;
+    logic [63:0]                        header;
+    logic [63:0]                        beat;
+    int                                 symbols;
+    int                                 sent;
+    int                                 thresh;
+    int                                 first_shift;
+    int                                 cut;
+
+    record_model    = new();
+    threshold_model = new();
+    for (int i = 0; i < BEAMS * ANTENNAS; i++) begin
+      record_model.coef_re[i / ANTENNAS][i % ANTENNAS] = 8'(draw(-128, 127));
+      record_model.coef_im[i / ANTENNAS][i % ANTENNAS] = 8'(draw(-128, 127));
+    end
+    for (int line = 0; line < aoa_model_pkg::STEER_LINES; line++) begin
+      threshold_model.line_set(line, record_model.line_get(line));
+    end
+
+    for (int ue = 0; ue < count; ue++) begin
+      symbols = draw(1, 3);
+      cut     = draw(0, 3) == 0 ? draw(0, symbols - 1) : symbols;
+      sent    = 0;
+      first_shift = -1;
+      for (int s = 0; s < symbols && s <= cut; s++) begin
+        thresh = draw(0, 1) == 0 ? draw(0, 'hFFF) : draw(0, 255);
+        record_model.set_config(draw(10, 30), thresh);
+        threshold_model.set_config(record_model.gain, thresh);
+        if (s == 0) begin
+          first_shift = thresh >> 8;
+        end
+        header = aoa_model_pkg::make_header(ue, draw(0, 12), s, symbols);
+        record_symbol    = new(header);
+        threshold_symbol = new(header);
+        for (int b = 0; b < aoa_model_pkg::SAMPLE_BEATS - (s == cut && ue % 2 == 0); b++) begin
+          for (int t = 0; t < 4; t++) begin
+            beat[16 * t +: 16] = 16'(draw(0, 'hFFFF));
+          end
+          record_symbol.samples.push_back(beat);
+          threshold_symbol.samples.push_back(beat);
+        end
+        record_model.judge(record_symbol);
+        threshold_model.judge(threshold_symbol);
+        sent++;
+      end
+      if (cut < symbols && ue % 2 == 1) begin
+        record_model.disable_engine();
+        threshold_model.disable_engine();
+      end
+
+      while (record_model.records.size() > 0 && threshold_model.records.size() > 0) begin
+        got  = record_model.records.pop_front();
+        want = threshold_model.records.pop_front();
+        if (!want.aborted) begin
+          want[31:28] = 4'(first_shift);
+          shifted += first_shift != 0;
+        end
+        records++;
+        aborted += want.aborted;
+        if (got !== aoa_model_pkg::record_t'(want)) begin
+          fail($sformatf("UE %0d: %s, expected K %0d on %s", ue, aoa_model_pkg::record_text(got),
+                         want.aborted ? 0 : first_shift, aoa_model_threshold_pkg::record_text(want)));
+        end
+      end
+      if (record_model.records.size() != threshold_model.records.size()) begin
+        fail($sformatf("UE %0d: %0d records left, release 1.2 %0d", ue, record_model.records.size(),
+                       threshold_model.records.size()));
+      end
+      record_model.records.delete();
+      threshold_model.records.delete();
+    end
+  endtask
+
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  initial begin
+    compare_maps(40);
+    compare_ues(48);
+    $display("%0d records against release 1.2, %0d aborted, %0d UEs with K above 0", records, aborted, shifted);
+    if (aborted == 0 || shifted == 0) begin
+      fail("the UEs reached no aborted record or no K above 0");
+    end
+    if (errors == 0) begin
+      $display("MODEL CHECK PASS");
+    end else begin
+      $display("MODEL CHECK FAIL %0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/model/aoa_model_release_check.sv b/model/aoa_model_release_check.sv
index 52ea28d..b93d697 100644
--- a/model/aoa_model_release_check.sv
+++ b/model/aoa_model_release_check.sv
@@ -111,6 +111,11 @@ module aoa_model_release_check;
           continue;
         end
 
+        // the record's peak shift field is reserved in the release
+        if (shifted.peak_shift != shift) begin
+          fail($sformatf("map %0d, THRESH %03h: record gives K %0d", m, factor | (shift << 8), shifted.peak_shift));
+        end
+        shifted.peak_shift   = 0;
         masked               = shifted;
         masked.first_delay   = released.first_delay;
         masked.first_at_peak = released.first_at_peak;
