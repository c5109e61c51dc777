diff --git a/rtl/aoa_ahb_regs.sv b/rtl/aoa_ahb_regs.sv
index edb14b1..068619f 100644
--- a/rtl/aoa_ahb_regs.sv
+++ b/rtl/aoa_ahb_regs.sv
@@ -47,7 +47,7 @@ module aoa_ahb_regs (
   input  logic [7:0]   fab_status_saturated
 );
 
-  localparam logic [31:0] ID_VALUE        = 32'h414F_4102;
+  localparam logic [31:0] ID_VALUE        = 32'h414F_4103;
   localparam logic [5:0]  GAIN_RESET      = 6'd24;
   localparam logic [11:0] THRESH_RESET    = 12'd64;
 
diff --git a/rtl/aoa_peak.sv b/rtl/aoa_peak.sv
index 6abac25..7cef75a 100644
--- a/rtl/aoa_peak.sv
+++ b/rtl/aoa_peak.sv
@@ -689,6 +689,7 @@ module aoa_peak (
   always_comb begin
     hold_next = '0;
     if (start_abort) begin
+      // no search ran, so the peak shift field stays 0
       hold_next[15:0]  = job_ue_id;
       hold_next[16]    = 1'b1;
       hold_next[22:20] = job_symbols;
@@ -699,6 +700,7 @@ module aoa_peak (
       hold_next[18]      = !first_found;
       hold_next[22:20]   = ue_symbols;
       hold_next[27:24]   = ue_exponent;
+      hold_next[31:28]   = ue_thresh[11:8];
       hold_next[38:32]   = peak_beam;
       hold_next[45:40]   = peak_delay;
       hold_next[53:48]   = result_first_delay;
