diff --git a/design.json b/design.json
index 72466ea..a398132 100644
--- a/design.json
+++ b/design.json
@@ -64,7 +64,7 @@
       "+test=core_reset",
       "+test=steering",
       "+test=fabric_reset",
-      "+test=disable",
+      "+test=disable +then=record_shift",
       "+test=malformed",
       "+test=exponent",
       "+test=backpressure",
diff --git a/tb/aoa_tb.sv b/tb/aoa_tb.sv
index 68c4f50..1c36917 100644
--- a/tb/aoa_tb.sv
+++ b/tb/aoa_tb.sv
@@ -314,6 +314,7 @@ module aoa_tb;
       "backpressure": return 135;
       "peaks":        return 300;
       "peak_shift":   return 880;
+      "record_shift": return 490;
       "streaming":    return 150;
       "midgroup":     return 115;
       "map":          return 120;
diff --git a/tb/aoa_tb_env.sv b/tb/aoa_tb_env.sv
index a66048b..f3edf48 100644
--- a/tb/aoa_tb_env.sv
+++ b/tb/aoa_tb_env.sv
@@ -26,7 +26,7 @@ package aoa_tb_env_pkg;
   localparam logic [15:0] ADDR_DISCARDS   = 16'h0020;
   localparam logic [15:0] ADDR_ABORTS     = 16'h0024;
   localparam logic [15:0] ADDR_WINDOW     = 16'h4000;
-  localparam logic [31:0] ID_VALUE        = 32'h414F_4102;
+  localparam logic [31:0] ID_VALUE        = 32'h414F_4103;
 
   localparam logic [1:0] TRANS_IDLE   = 2'd0;
   localparam logic [1:0] TRANS_BUSY   = 2'd1;
@@ -831,6 +831,7 @@ package aoa_tb_env_pkg;
         "exponent":     run_exponent();
         "peaks":        run_peaks();
         "peak_shift":   run_peak_shift();
+        "record_shift": run_record_shift();
         "steering":     run_steering();
         "core_reset":   run_core_reset();
         "fabric_reset": run_fabric_reset();
diff --git a/tb/aoa_tb_runs.svh b/tb/aoa_tb_runs.svh
index 2a26699..718d839 100644
--- a/tb/aoa_tb_runs.svh
+++ b/tb/aoa_tb_runs.svh
@@ -1220,6 +1220,180 @@
       end
     endtask
 
+    // ========================================================================
+    // Peak shift in the record
+    // ========================================================================
+
+    // THRESH written and applied, with the model taking it at once
+    task record_thresh(int value);
+      reg_write(ADDR_THRESH, value);
+      model.set_config(20, value);
+      wait_config_applied();
+    endtask
+
+    function tap_symbol record_symbol(int ue, int index, int count);
+      return make_symbol(ue, rng.range(3, 7), index, count, scene_field(rng, 60));
+    endfunction
+
+    // Every record's K against the model, the model judging each symbol at
+    // the start of its pass. A symbol's pass lasts about 29,000 core cycles,
+    // so a THRESH write applied within a few hundred cycles of a pass start
+    // lands well inside that pass.
+    task run_record_shift();
+      ahb_xfer_t xfer;
+      tap_symbol symbol;
+      int        thresh_id;
+      int        id_id;
+      int        arrived;
+
+      use_antennas(16);
+      steer_array(model, rng, 8);
+      bring_up();
+      set_config(0, 20, 'h348);
+      store_load();
+      counters_mark();
+      auto_judge = 0;
+
+      // K changed between queued UEs. Two UEs wait in the tap buffer of the
+      // disabled engine, the first starts under K 3 with the enable, and K 12
+      // is applied in its pass. The third arrives in the second's pass, and
+      // K 1 follows. The records are held, so the second waits in the peak
+      // unit while the third is computed and waits for its search.
+      rec_hold = 1;
+      push_symbol(record_symbol(16'h1401, 0, 1));
+      push_symbol(record_symbol(16'h1402, 0, 1));
+      wait_arrivals(2);
+      set_enable(1);
+      wait_config_applied();
+      judge_next();
+      record_thresh('hC48);
+      judge_next();
+      push_symbol(record_symbol(16'h1403, 0, 1));
+      wait_arrivals(3);
+      record_thresh('h148);
+      judge_next();
+      wait_core(40000);
+      if (vif.rec_valid !== 1'b1 || records_taken != 0) begin
+        fail("records of the queued UEs not held back");
+      end
+      rec_hold = 0;
+      wait_records();
+
+      // THRESH written in the pass of a two-symbol UE's symbol 0, which keeps
+      // K 1; the next UE takes K 15
+      arrived = symbols_arrived;
+      push_symbol(record_symbol(16'h1404, 0, 2));
+      push_symbol(record_symbol(16'h1404, 1, 2));
+      wait_arrivals(arrived + 1);
+      judge_next();
+      wait_core(3000);
+      record_thresh('hF48);
+      judge_next();
+      push_symbol(record_symbol(16'h1405, 0, 1));
+      judge_next();
+      wait_records();
+
+      // Aborted UEs under K 15, after a record of K 15: by the engine
+      // disable, by a malformed symbol 0 and by the next UE's symbol 0
+      arrived = symbols_arrived;
+      push_symbol(record_symbol(16'h1406, 0, 2));
+      wait_arrivals(arrived + 1);
+      judge_next();
+      wait_core(3000);
+      set_enable(0);
+      model.disable_engine();
+      wait_records(60000);
+      wait_status(0, 1);
+      push_symbol(record_symbol(16'h1406, 1, 2));
+      symbol = record_symbol(16'h1407, 0, 1);
+      void'(symbol.samples.pop_back());
+      push_symbol(symbol);
+      push_symbol(record_symbol(16'h1408, 0, 2));
+      push_symbol(record_symbol(16'h1409, 0, 1));
+      set_enable(1);
+      repeat (4) begin
+        judge_next();
+      end
+      wait_records();
+      counters_check();
+
+      // K 7 in force through a long bus reset. One record waits in the slice,
+      // the next UE starts in the reset, and both records keep K 7. THRESH and
+      // ID are read in the first cycle after the release, and the waiting
+      // record is taken at the second core edge after it.
+      record_thresh('h748);
+      rec_hold = 1;
+      push_symbol(record_symbol(16'h140A, 0, 1));
+      judge_next();
+      wait_record_valid();
+      fabric_reset_begin(1 << 30);
+      push_symbol(record_symbol(16'h140B, 0, 1));
+      judge_next();
+      wait_core(36000);
+      thresh_id = ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, ADDR_THRESH, 0);
+      id_id     = ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, ADDR_ID, 0);
+      fabric_reset_cycles = 0;
+      take_record_after_bus_release(2);
+      model.disable_engine();
+      ahb_wait(thresh_id, xfer);
+      if (xfer.error || xfer.address_cycle != fabric_release_cycle || xfer.rdata !== THRESH_RESET) begin
+        fail($sformatf("THRESH read in the first cycle after the bus reset gives %08h", xfer.rdata));
+      end
+      ahb_wait(id_id, xfer);
+      if (xfer.error || xfer.rdata !== ID_VALUE) begin
+        fail($sformatf("ID read in the second cycle after the bus reset gives %08h", xfer.rdata));
+      end
+      rec_hold = 0;
+      wait_records();
+      wait_status(0, 1);
+
+      // K 9 in force at a core reset in mid-traffic, with a record in the
+      // slice and a UE in its pass. THRESH is written with K 13 and ID read
+      // in the first cycle after the release, when no record is presented;
+      // the next UE takes K 13.
+      set_config(1, 20, 'h948);
+      wait_config_applied();
+      rec_hold = 1;
+      arrived = symbols_arrived;
+      push_symbol(record_symbol(16'h140C, 0, 1));
+      push_symbol(record_symbol(16'h140D, 0, 1));
+      judge_next();
+      judge_next();
+      wait_record_valid();
+      wait_core(5000);
+      core_reset_assert();
+      wait_core(9);
+      core_reset_release();
+      thresh_id = ahb_issue(1, TRANS_NONSEQ, 1, 3'd2, ADDR_THRESH, 'hD48);
+      id_id     = ahb_issue(1, TRANS_NONSEQ, 0, 3'd2, ADDR_ID, 0);
+      model.set_config(20, 'hD48);
+      wait_core_release();
+      if (vif.rec_valid !== 1'b0 || vif.rec_data[31:28] !== 4'd0) begin
+        fail($sformatf("rec_valid %b and peak shift %0d in the first cycle after the core reset", vif.rec_valid,
+                       vif.rec_data[31:28]));
+      end
+      rec_hold = 0;
+      ahb_wait(thresh_id, xfer);
+      if (xfer.error || xfer.cycles != 1) begin
+        fail("THRESH write in the first cycle after the core reset not taken at once");
+      end
+      ahb_wait(id_id, xfer);
+      if (xfer.error || xfer.rdata !== ID_VALUE) begin
+        fail($sformatf("ID read right after the core reset gives %08h", xfer.rdata));
+      end
+      wait_core_up();
+      wait_config_applied();
+      reg_check(ADDR_THRESH, 'hD48);
+      counters_mark();
+      push_symbol(record_symbol(16'h140E, 0, 1));
+      judge_next();
+      finish_run();
+      counters_check();
+      if (symbols_arrived < arrived + 2 || records_dropped == 0) begin
+        fail("the core reset came before the UEs it was to cut");
+      end
+    endtask
+
     // ========================================================================
     // Steering window rules and the race against engine enable
     // ========================================================================
