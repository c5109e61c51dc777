diff --git a/model/aoa_model_check.sv b/model/aoa_model_check.sv
index 1a7c635..889f56f 100644
--- a/model/aoa_model_check.sv
+++ b/model/aoa_model_check.sv
@@ -280,6 +280,124 @@ module aoa_model_check;
     expect_int("saturated threshold", r.first_at_peak, 1);
   endtask
 
+  // ==========================================================================
+  // Peak shift of the first-path threshold
+  // ==========================================================================
+
+  task automatic expect_first(string what, record_t r, int delay, bit at_peak, int power);
+    expect_int({what, " first delay"}, r.first_delay, delay);
+    expect_int({what, " first at peak"}, r.first_at_peak, at_peak);
+    expect_int({what, " first power"}, r.first_power, power);
+  endtask
+
+  task automatic check_peak_shift();
+    aoa_model  model;
+    tap_symbol symbol;
+    record_t   r;
+    model = new();
+
+    // 8,192 cells of 8 with four changed: sum 66,855, N = 8. The peak beam
+    // holds 100, 125 and 126 before the peak of 1000 at delay 40.
+    clear_map(model, 8);
+    model.map[20][40] = 1000;
+    model.map[20][10] = 100;
+    model.map[20][20] = 125;
+    model.map[20][30] = 126;
+    r = model.search('h020);
+    expect_int("shift noise floor", r.noise_floor, 8);
+    expect_first("K 0, T 16", r, 10, 0, 100);
+    r = model.search('h320);
+    expect_first("K 3, P >> K 125 above T 16", r, 30, 0, 126);
+    r = model.search('h420);
+    expect_first("K 4, P >> K 62 above T 16", r, 10, 0, 100);
+    r = model.search('h220);
+    expect_first("K 2, P >> K 250 above every bin", r, 40, 1, 1000);
+    r = model.search('hF20);
+    expect_first("K 15, P >> K 0 below T 16", r, 10, 0, 100);
+    r = model.search('h3FA);
+    expect_first("K 3, P >> K 125 equal to T", r, 30, 0, 126);
+    r = model.search('h3FC);
+    expect_first("K 3, P >> K 125 below T 126", r, 40, 1, 1000);
+    r = model.search('h4FA);
+    expect_first("K 4, P >> K 62 below T 125", r, 30, 0, 126);
+
+    // F = 0 leaves T at 0, so the cells of 8 before delay 10 count
+    r = model.search('h000);
+    expect_first("K 0, F 0", r, 0, 0, 8);
+    r = model.search('h600);
+    expect_first("K 6, F 0, P >> K 15", r, 10, 0, 100);
+    r = model.search('h800);
+    expect_first("K 8, F 0, P >> K 3", r, 0, 0, 8);
+
+    // bits above the peak shift play no part
+    r = model.search('h7_F320);
+    expect_first("THRESH bits above 11", r, 30, 0, 126);
+
+    // saturated peak: P >> 1 is 0x7FFF, which 0x8000 exceeds; N = 15, T = 15
+    clear_map(model, 0);
+    model.map[45][50] = 'hFFFF;
+    model.map[45][10] = 'h7FFF;
+    model.map[45][20] = 'h8000;
+    r = model.search('h110);
+    expect_int("saturated shift noise floor", r.noise_floor, 15);
+    expect_first("saturated peak, K 1", r, 20, 0, 'h8000);
+    r = model.search('h210);
+    expect_first("saturated peak, K 2", r, 10, 0, 'h7FFF);
+
+    // a saturated threshold stays above every shifted peak
+    clear_map(model, 5000);
+    model.map[3][50] = 'hFFFF;
+    model.map[3][4]  = 'hFFFE;
+    r = model.search('h1FF);
+    expect_first("saturated threshold, K 1", r, 50, 1, 'hFFFF);
+
+    // the smallest peaks: P = 2 with K = 2 lets a cell of 1 through
+    clear_map(model, 0);
+    model.map[7][9] = 1;
+    r = model.search('h110);
+    expect_first("P 1, K 1", r, 9, 1, 1);
+    model.map[7][9] = 2;
+    model.map[7][3] = 1;
+    r = model.search('h110);
+    expect_first("P 2, K 1", r, 9, 1, 2);
+    r = model.search('h210);
+    expect_first("P 2, K 2", r, 3, 0, 1);
+
+    // the register keeps 12 bits
+    model.set_config('hFFFF_FFFF, 'hFFFF_FFFF);
+    expect_int("THRESH width", model.thresh, 'hFFF);
+    expect_int("GAIN width", model.gain, 'h3F);
+
+    // A UE keeps the THRESH of its symbol 0. Beam 5 sees antenna 7, which
+    // gives cells of 100 at delay 9 and 25 at delay 3, and N = 0.
+    model = new();
+    model.coef_re[5][7] = 1;
+    model.set_config(0, 'h100);
+    symbol = zero_symbol(make_header('h0201, 2, 0, 2));
+    put_tap(symbol, 7, 9, 10, 0);
+    put_tap(symbol, 7, 3, 5, 0);
+    model.judge(symbol);
+    model.set_config(0, 'h000);
+    model.judge(zero_symbol(make_header('h0201, 2, 1, 2)));
+    r = model.records.pop_front();
+    expect_first("K 1 latched at symbol 0", r, 9, 1, 100);
+
+    model.judge(symbol);
+    model.set_config(0, 'h100);
+    model.judge(zero_symbol(make_header('h0201, 2, 1, 2)));
+    r = model.records.pop_front();
+    expect_first("K 0 latched at symbol 0", r, 3, 0, 25);
+
+    symbol.header = make_header('h0202, 2, 0, 1);
+    model.judge(symbol);
+    r = model.records.pop_front();
+    expect_first("K 1 at the next UE", r, 9, 1, 100);
+    model.set_config(0, 'h300);
+    model.judge(symbol);
+    r = model.records.pop_front();
+    expect_first("K 3 at the next UE", r, 3, 0, 25);
+  endtask
+
   // ==========================================================================
   // UE sequencing rules
   // ==========================================================================
@@ -377,6 +495,7 @@ module aoa_model_check;
     check_plane_wave(95, 40);
     check_interpolation();
     check_peak_rules();
+    check_peak_shift();
     check_ue_rules();
     if (errors == 0) begin
       $display("MODEL CHECK PASS");
diff --git a/model/aoa_model_pkg.sv b/model/aoa_model_pkg.sv
index f893d9c..df57bf7 100644
--- a/model/aoa_model_pkg.sv
+++ b/model/aoa_model_pkg.sv
@@ -227,9 +227,10 @@ package aoa_model_pkg;
     // Configuration and state events
     // ------------------------------------------------------------------------
 
+    // THRESH holds the threshold factor in [7:0] and the peak shift in [11:8]
     function void set_config(int gain_value, int thresh_value);
       gain   = gain_value & 'h3F;
-      thresh = thresh_value & 'hFF;
+      thresh = thresh_value & 'hFFF;
     endfunction
 
     function void core_reset();
@@ -379,6 +380,7 @@ package aoa_model_pkg;
       longint  sum;
       int      noise;
       int      threshold;
+      int      shift;
       int      first;
       int      az;
       int      el;
@@ -405,11 +407,17 @@ package aoa_model_pkg;
 
       // noise floor and threshold
       noise     = int'(sum >> 13);
-      threshold = (noise * thresh_value) >> 4;
+      threshold = (noise * (thresh_value & 'hFF)) >> 4;
       if (threshold > CELL_MAX) begin
         threshold = CELL_MAX;
       end
 
+      // first-path threshold, raised to the shifted peak
+      shift = (thresh_value >> 8) & 'hF;
+      if (shift != 0 && (peak >> shift) > threshold) begin
+        threshold = peak >> shift;
+      end
+
       // first path, the lowest bin before the peak above the threshold
       first = peak_delay;
       r.first_at_peak = 1;
diff --git a/model/aoa_model_release_check.sv b/model/aoa_model_release_check.sv
new file mode 100644
index 0000000..52ea28d
--- /dev/null
+++ b/model/aoa_model_release_check.sv
@@ -0,0 +1,217 @@
+// ============================================================================
+// aoa_model_release_check.sv   Peak shift model against release 1.1
+// ============================================================================
+
+// Built beside a copy of the release 1.1 package whose name is changed to
+// aoa_model_release_pkg, so that both models run on the same maps.
+module aoa_model_release_check;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int BEAMS    = aoa_model_pkg::BEAMS;
+  localparam int DELAYS   = aoa_model_pkg::DELAYS;
+  localparam int ANTENNAS = aoa_model_pkg::ANTENNAS;
+  localparam int CELL_MAX = aoa_model_pkg::CELL_MAX;
+
+  int errors   = 0;
+  int searches = 0;
+  int moved    = 0;
+
+  // ==========================================================================
+  // Random numbers
+  // ==========================================================================
+
+  longint unsigned state = 64'h0A0F_4102_5EED_0001;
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
+  // Maps
+  // ==========================================================================
+
+  // Noise of a random width, a peak, and a few bins on the peak beam near the
+  // peak shifted by some K, so that the comparisons meet the edges of T'
+  function automatic void random_map(aoa_model_pkg::aoa_model shift_model,
+                                     aoa_model_release_pkg::aoa_model release_model);
+    int width;
+    int level;
+    int peak;
+    int beam;
+    int delay;
+    int bin;
+    int value;
+    width = draw(0, 16);
+    level = draw(0, 3) == 0 ? draw(0, CELL_MAX) : -1;
+    for (int i = 0; i < BEAMS * DELAYS; i++) begin
+      value = level >= 0 ? level : draw(0, (1 << width) - 1);
+      shift_model.map[i / DELAYS][i % DELAYS]   = value;
+      release_model.map[i / DELAYS][i % DELAYS] = value;
+    end
+
+    peak  = draw(0, 3) == 0 ? CELL_MAX : draw(0, CELL_MAX);
+    beam  = draw(0, BEAMS - 1);
+    delay = draw(0, DELAYS - 1);
+    shift_model.map[beam][delay]   = peak;
+    release_model.map[beam][delay] = peak;
+    for (int k = 0; k < 6 && delay > 0; k++) begin
+      value = (peak >> draw(1, 15)) + draw(-1, 1);
+      value = value < 0 ? 0 : value;
+      bin   = draw(0, delay - 1);
+      shift_model.map[beam][bin]   = value;
+      release_model.map[beam][bin] = value;
+    end
+  endfunction
+
+  function automatic int threshold_of(int noise, int factor);
+    int threshold;
+    threshold = (noise * factor) >> 4;
+    return threshold > CELL_MAX ? CELL_MAX : threshold;
+  endfunction
+
+  // With K = 0 the record is the release's. With K from 1 to 15 only the
+  // first path may differ, never earlier, and only when P >> K is above T.
+  task automatic compare_maps(int count);
+    aoa_model_pkg::aoa_model         shift_model;
+    aoa_model_release_pkg::aoa_model release_model;
+    aoa_model_pkg::record_t          shifted;
+    aoa_model_release_pkg::record_t  released;
+    aoa_model_pkg::record_t          masked;
+    int                              factor;
+    int                              shift;
+    int                              threshold;
+
+    shift_model   = new();
+    release_model = new();
+    for (int m = 0; m < count; m++) begin
+      random_map(shift_model, release_model);
+      for (int t = 0; t < 8; t++) begin
+        factor = t == 0 ? 0 : (t == 1 ? 255 : draw(0, 255));
+        shift  = t < 2 ? 0 : draw(0, 15);
+        shifted  = shift_model.search(factor | (shift << 8));
+        released = release_model.search(factor);
+        searches++;
+        if (shift == 0) begin
+          if (shifted !== aoa_model_pkg::record_t'(released)) begin
+            fail($sformatf("map %0d, THRESH %03h: %s, release gives %s", m, factor,
+                           aoa_model_pkg::record_text(shifted), aoa_model_release_pkg::record_text(released)));
+          end
+          continue;
+        end
+
+        masked               = shifted;
+        masked.first_delay   = released.first_delay;
+        masked.first_at_peak = released.first_at_peak;
+        masked.first_power   = released.first_power;
+        threshold = threshold_of(shifted.noise_floor, factor);
+        if (masked !== aoa_model_pkg::record_t'(released)) begin
+          fail($sformatf("map %0d, THRESH %03h: fields other than the first path differ", m, factor | (shift << 8)));
+        end else if ((shifted.peak_power >> shift) <= threshold && shifted !== aoa_model_pkg::record_t'(released)) begin
+          fail($sformatf("map %0d, THRESH %03h: first path moved with P >> K at or below T", m, factor | (shift << 8)));
+        end else if (shifted.first_delay < released.first_delay) begin
+          fail($sformatf("map %0d, THRESH %03h: first path earlier than with T alone", m, factor | (shift << 8)));
+        end
+        moved += shifted.first_delay != released.first_delay;
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // Whole UEs
+  // ==========================================================================
+
+  // Random steering and taps through both models with K = 0, over UEs of one
+  // to four symbols: the maps and records are the release's
+  task automatic compare_ues(int count);
+    aoa_model_pkg::aoa_model         shift_model;
+    aoa_model_release_pkg::aoa_model release_model;
+    aoa_model_pkg::tap_symbol        shift_symbol;
+    aoa_model_release_pkg::tap_symbol release_symbol;
+    logic [63:0]                     header;
+    logic [63:0]                     beat;
+    int                              symbols;
+    int                              gain;
+    int                              factor;
+    int                              exponent;
+
+    shift_model   = new();
+    release_model = new();
+    for (int i = 0; i < BEAMS * ANTENNAS; i++) begin
+      shift_model.coef_re[i / ANTENNAS][i % ANTENNAS] = 8'(draw(-128, 127));
+      shift_model.coef_im[i / ANTENNAS][i % ANTENNAS] = 8'(draw(-128, 127));
+    end
+    for (int line = 0; line < aoa_model_pkg::STEER_LINES; line++) begin
+      release_model.line_set(line, shift_model.line_get(line));
+    end
+
+    for (int ue = 0; ue < count; ue++) begin
+      symbols  = draw(1, 4);
+      gain     = draw(10, 30);
+      factor   = draw(0, 255);
+      exponent = draw(0, 12);
+      shift_model.set_config(gain, factor);
+      release_model.set_config(gain, factor);
+      for (int s = 0; s < symbols; s++) begin
+        header = aoa_model_pkg::make_header(ue, exponent + draw(0, 3), s, symbols);
+        shift_symbol   = new(header);
+        release_symbol = new(header);
+        for (int b = 0; b < aoa_model_pkg::SAMPLE_BEATS; b++) begin
+          for (int t = 0; t < 4; t++) begin
+            beat[16 * t +: 16] = 16'(draw(0, 'hFFFF));
+          end
+          shift_symbol.samples.push_back(beat);
+          release_symbol.samples.push_back(beat);
+        end
+        shift_model.judge(shift_symbol);
+        release_model.judge(release_symbol);
+      end
+      for (int i = 0; i < BEAMS * DELAYS; i++) begin
+        if (shift_model.map[i / DELAYS][i % DELAYS] != release_model.map[i / DELAYS][i % DELAYS]) begin
+          fail($sformatf("UE %0d: map cell %0d differs from the release", ue, i));
+          break;
+        end
+      end
+      if (shift_model.records.size() != 1 || release_model.records.size() != 1) begin
+        fail($sformatf("UE %0d: %0d records, release %0d", ue, shift_model.records.size(),
+                       release_model.records.size()));
+      end else if (shift_model.records[0] !== aoa_model_pkg::record_t'(release_model.records[0])) begin
+        fail($sformatf("UE %0d: %s, release gives %s", ue, aoa_model_pkg::record_text(shift_model.records[0]),
+                       aoa_model_release_pkg::record_text(release_model.records[0])));
+      end
+      shift_model.records.delete();
+      release_model.records.delete();
+    end
+  endtask
+
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  initial begin
+    compare_maps(300);
+    compare_ues(4);
+    $display("%0d searches on random maps, %0d with a shift that moved the first path", searches, moved);
+    if (moved == 0) begin
+      fail("no shift moved the first path, so the maps do not reach the new rule");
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
