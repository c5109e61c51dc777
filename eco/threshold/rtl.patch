diff --git a/rtl/aoa_ahb_regs.sv b/rtl/aoa_ahb_regs.sv
index 57be8e1..edb14b1 100644
--- a/rtl/aoa_ahb_regs.sv
+++ b/rtl/aoa_ahb_regs.sv
@@ -27,7 +27,7 @@ module aoa_ahb_regs (
   output logic         fab_cfg_send,
   output logic         fab_cfg_enable,
   output logic [5:0]   fab_cfg_gain,
-  output logic [7:0]   fab_cfg_thresh,
+  output logic [11:0]  fab_cfg_thresh,
   input  logic         fab_cfg_busy,
 
   output logic         fab_line_start,
@@ -47,9 +47,9 @@ module aoa_ahb_regs (
   input  logic [7:0]   fab_status_saturated
 );
 
-  localparam logic [31:0] ID_VALUE        = 32'h414F_4101;
+  localparam logic [31:0] ID_VALUE        = 32'h414F_4102;
   localparam logic [5:0]  GAIN_RESET      = 6'd24;
-  localparam logic [7:0]  THRESH_RESET    = 8'd64;
+  localparam logic [11:0] THRESH_RESET    = 12'd64;
 
   localparam logic [3:0]  REG_ID          = 4'd0;
   localparam logic [3:0]  REG_CTRL        = 4'd1;
@@ -362,7 +362,7 @@ module aoa_ahb_regs (
         fab_cfg_gain <= hwdata[5:0];
       end
       if (data_index == REG_THRESH) begin
-        fab_cfg_thresh <= hwdata[7:0];
+        fab_cfg_thresh <= hwdata[11:0];
       end
       if (data_index == REG_IRQ_ENABLE) begin
         irq_enable <= hwdata[4:0];
@@ -445,7 +445,7 @@ module aoa_ahb_regs (
         REG_ID:         hrdata = ID_VALUE;
         REG_CTRL:       hrdata = {31'd0, fab_cfg_enable};
         REG_GAIN:       hrdata = {26'd0, fab_cfg_gain};
-        REG_THRESH:     hrdata = {24'd0, fab_cfg_thresh};
+        REG_THRESH:     hrdata = {20'd0, fab_cfg_thresh};
         REG_STATUS:     hrdata = {28'd0, fab_cfg_busy, status_idle, status_enabled, fab_core_reset};
         REG_IRQ_STATUS: hrdata = {27'd0, irq_status};
         REG_IRQ_ENABLE: hrdata = {27'd0, irq_enable};
diff --git a/rtl/aoa_cdc.sv b/rtl/aoa_cdc.sv
index 84c5949..a27e576 100644
--- a/rtl/aoa_cdc.sv
+++ b/rtl/aoa_cdc.sv
@@ -12,7 +12,7 @@ module aoa_cdc (
   output logic         cfg_valid,
   output logic         cfg_enable,
   output logic [5:0]   cfg_gain,
-  output logic [7:0]   cfg_thresh,
+  output logic [11:0]  cfg_thresh,
 
   output logic         line_cmd_valid,
   output logic         line_cmd_write,
@@ -34,7 +34,7 @@ module aoa_cdc (
   input  logic         fab_cfg_send,
   input  logic         fab_cfg_enable,
   input  logic [5:0]   fab_cfg_gain,
-  input  logic [7:0]   fab_cfg_thresh,
+  input  logic [11:0]  fab_cfg_thresh,
   output logic         fab_cfg_busy,
 
   input  logic         fab_line_start,
@@ -55,7 +55,7 @@ module aoa_cdc (
 );
 
   localparam logic [5:0] GAIN_RESET   = 6'd24;
-  localparam logic [7:0] THRESH_RESET = 8'd64;
+  localparam logic [11:0] THRESH_RESET = 12'd64;
   localparam logic [7:0] COUNT_FULL   = 8'hFF;
 
   // ==========================================================================
@@ -120,7 +120,7 @@ module aoa_cdc (
   logic       config_raise;
   logic       config_held_enable;
   logic [5:0] config_held_gain;
-  logic [7:0] config_held_thresh;
+  logic [11:0] config_held_thresh;
   logic       config_request_seen;
   logic       config_armed;
   logic       config_take;
diff --git a/rtl/aoa_peak.sv b/rtl/aoa_peak.sv
index 7fcd15f..6abac25 100644
--- a/rtl/aoa_peak.sv
+++ b/rtl/aoa_peak.sv
@@ -14,7 +14,7 @@ module aoa_peak (
   input  logic [2:0]   job_symbols,
   input  logic [3:0]   job_exponent,
   input  logic         job_saturated,
-  input  logic [7:0]   job_thresh,
+  input  logic [11:0]  job_thresh,
   output logic         job_ready,
   output logic         map_done,
   output logic         busy,
@@ -57,7 +57,7 @@ module aoa_peak (
   logic [2:0]    ue_symbols;
   logic [3:0]    ue_exponent;
   logic          ue_saturated;
-  logic [7:0]    ue_thresh;
+  logic [11:0]   ue_thresh;
 
   // Read issue, edge 0
   logic          read_valid;
@@ -131,6 +131,7 @@ module aoa_peak (
   logic [19:0]   product_high;
   logic [19:0]   product;
   logic [15:0]   threshold;
+  logic [15:0]   peak_floor;
 
   // First path and neighbours
   logic          first_found;
@@ -528,7 +529,7 @@ module aoa_peak (
         first_found <= 1'b0;
       end else if (compare_valid && !compare_scan) begin
         if (compare_tag == TAG_WALK) begin
-          if (cell_value > threshold) begin
+          if ((cell_value > threshold) && (cell_value > peak_floor)) begin
             first_found <= 1'b1;
             first_delay <= compare_address;
             first_power <= cell_value;
@@ -579,6 +580,12 @@ module aoa_peak (
   // Two stages: the halves of N x THRESH, then their sum and the clamp, with
   // (N x THRESH) >> 4 = N x THRESH[7:4] + ((N x THRESH[3:0]) >> 4). The walk
   // compares its first cell four edges after it starts, when both have settled.
+  //
+  // The threshold relative to the peak, P >> K with K = THRESH[11:8], is the
+  // floor that a first path must also exceed: a cell above max(T, P >> K) is
+  // one above both. With K = 0 the floor is 0, which every cell above T
+  // exceeds, so the walk is that of the noise threshold alone. It settles one
+  // edge after the peak, ahead of the threshold.
   assign noise = total[28:13];
 
   always_ff @(posedge work_clk) begin
@@ -586,10 +593,12 @@ module aoa_peak (
       product_low  <= '0;
       product_high <= '0;
       threshold    <= '0;
+      peak_floor   <= '0;
     end else begin
       product_low  <= 16'((noise * 20'(ue_thresh[3:0])) >> 4);
       product_high <= noise * 20'(ue_thresh[7:4]);
       threshold    <= (product[19:16] != 4'd0) ? 16'hFFFF : product[15:0];
+      peak_floor   <= (ue_thresh[11:8] == 4'd0) ? 16'd0 : (peak_value >> ue_thresh[11:8]);
     end
   end
 
diff --git a/rtl/aoa_seq.sv b/rtl/aoa_seq.sv
index 5b6f2bf..ef0490b 100644
--- a/rtl/aoa_seq.sv
+++ b/rtl/aoa_seq.sv
@@ -13,7 +13,7 @@ module aoa_seq #(
   input  logic        cfg_valid,
   input  logic        cfg_enable,
   input  logic [5:0]  cfg_gain,
-  input  logic [7:0]  cfg_thresh,
+  input  logic [11:0] cfg_thresh,
 
   // Command queue
   input  logic        command_valid,
@@ -71,7 +71,7 @@ module aoa_seq #(
   output logic [2:0]  job_symbols,
   output logic [3:0]  job_exponent,
   output logic        job_saturated,
-  output logic [7:0]  job_thresh,
+  output logic [11:0] job_thresh,
   input  logic        job_ready,
   input  logic        map_done,
   input  logic        peak_busy,
@@ -96,7 +96,7 @@ module aoa_seq #(
   logic        enable_applied;
   logic        enable_requested;
   logic [5:0]  gain_requested;
-  logic [7:0]  thresh_requested;
+  logic [11:0] thresh_requested;
 
   // Pass state
   logic        active;
@@ -116,7 +116,7 @@ module aoa_seq #(
   logic [2:0]  ue_symbols;
   logic        ue_saturated;
   logic [5:0]  ue_gain;
-  logic [7:0]  ue_thresh;
+  logic [11:0] ue_thresh;
   logic [2:0]  ue_tag;
   logic        discard_mode;
   logic        abort_done;
@@ -171,7 +171,7 @@ module aoa_seq #(
     if (rst) begin
       enable_requested <= 1'b0;
       gain_requested   <= 6'd24;
-      thresh_requested <= 8'd64;
+      thresh_requested <= 12'd64;
     end else if (cfg_valid) begin
       enable_requested <= cfg_enable;
       gain_requested   <= cfg_gain;
diff --git a/rtl/aoa_top.sv b/rtl/aoa_top.sv
index e490adb..08db96d 100644
--- a/rtl/aoa_top.sv
+++ b/rtl/aoa_top.sv
@@ -124,7 +124,7 @@ module aoa_top #(
   logic [2:0]           job_symbols;
   logic [3:0]           job_exponent;
   logic                 job_saturated;
-  logic [7:0]           job_thresh;
+  logic [11:0]          job_thresh;
   logic                 job_ready;
   logic                 map_done;
   logic                 peak_busy;
@@ -136,7 +136,7 @@ module aoa_top #(
   logic                 cfg_valid;
   logic                 cfg_enable;
   logic [5:0]           cfg_gain;
-  logic [7:0]           cfg_thresh;
+  logic [11:0]          cfg_thresh;
   logic                 line_cmd_valid;
   logic                 line_cmd_write;
   logic [8:0]           line_cmd_line;
@@ -160,7 +160,7 @@ module aoa_top #(
   logic                 fab_cfg_send;
   logic                 fab_cfg_enable;
   logic [5:0]           fab_cfg_gain;
-  logic [7:0]           fab_cfg_thresh;
+  logic [11:0]          fab_cfg_thresh;
   logic                 fab_cfg_busy;
   logic                 fab_line_start;
   logic                 fab_line_write;
