diff -ru a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -20,6 +20,7 @@
   input  logic             error_drop,
   output logic [11:0]      tot_max,
   output logic [11:0]      beta_scale,
+  output logic             veto_off,
   output logic [4:0]       min_hits,
   output logic [13:0]      mean_threshold,
   output logic [3:0]       stream_enable,
@@ -77,8 +78,10 @@
   always_ff @(posedge beta_scale_clk or negedge rst_n) begin
     if (!rst_n) begin
       beta_scale <= 12'd256;
+      veto_off <= 1'b0;
     end else begin
       beta_scale <= reg_wdata[11:0];
+      veto_off <= reg_wdata[15];
     end
   end
 
@@ -246,7 +249,7 @@
           case (reg_raddr)
             ADDR_ID: reg_rdata = {12'hded, 2'd0, 2'(ENGINES)};
             ADDR_TOT_MAX: reg_rdata = 16'(tot_max);
-            ADDR_BETA_SCALE: reg_rdata = 16'(beta_scale);
+            ADDR_BETA_SCALE: reg_rdata = {veto_off, 3'd0, beta_scale};
             ADDR_MIN_HITS: reg_rdata = 16'(min_hits);
             ADDR_MEAN_THRESHOLD: reg_rdata = 16'(mean_threshold);
             ADDR_STREAM_ENABLE: reg_rdata = 16'(stream_enable);
diff -ru a/rtl/dedx_trigger.sv b/rtl/dedx_trigger.sv
--- a/rtl/dedx_trigger.sv
+++ b/rtl/dedx_trigger.sv
@@ -125,6 +125,7 @@
   logic [15:0]             reg_rdata;
   logic [11:0]             tot_max;
   logic [11:0]             beta_scale;
+  logic                    veto_off;
   logic [4:0]              min_hits;
   logic [13:0]             mean_threshold;
   logic [3:0]              stream_enable;
@@ -596,6 +597,7 @@
       .track_lost     (track_lost),
       .track_charges  (track_charges),
       .beta_scale     (beta_scale),
+      .veto_off       (veto_off),
       .min_hits       (min_hits),
       .mean_threshold (mean_threshold),
       .result_taken   (result_taken[e]),
@@ -680,6 +682,7 @@
     .error_drop     (error_drop),
     .tot_max        (tot_max),
     .beta_scale     (beta_scale),
+    .veto_off       (veto_off),
     .min_hits       (min_hits),
     .mean_threshold (mean_threshold),
     .stream_enable  (stream_enable),
diff -ru a/rtl/sort_engine.sv b/rtl/sort_engine.sv
--- a/rtl/sort_engine.sv
+++ b/rtl/sort_engine.sv
@@ -13,6 +13,7 @@
   input  logic             track_lost,
   input  logic [16*14-1:0] track_charges,
   input  logic [11:0]      beta_scale,
+  input  logic             veto_off,
   input  logic [4:0]       min_hits,
   input  logic [13:0]      mean_threshold,
   input  logic             result_taken,
@@ -353,8 +354,9 @@
     .gclk        (result_clk)
   );
 
+  // flag still takes the veto, so a fast track is never flagged
   always_ff @(posedge result_clk) begin
-    result_fields <= {sum_tag, sum_veto, flag, sum_overflow, sum_count, sum_lost, mean};
+    result_fields <= {sum_tag, sum_veto && !veto_off, flag, sum_overflow, sum_count, sum_lost, mean};
   end
 
   assign result_word = {TYPE_TRACK, result_fields[29:14], 8'd0, result_fields[13:0]};
