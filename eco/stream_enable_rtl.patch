--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -22,6 +22,7 @@
   output logic [11:0]      beta_scale,
   output logic [4:0]       min_hits,
   output logic [13:0]      mean_threshold,
+  output logic [3:0]       stream_enable,
   output logic [4*84-1:0]  breakpoints,
   output logic [4*80-1:0]  slopes,
   output logic [4*112-1:0] offsets
@@ -32,6 +33,7 @@
   localparam logic [6:0] ADDR_BETA_SCALE = 7'h02;
   localparam logic [6:0] ADDR_MIN_HITS = 7'h03;
   localparam logic [6:0] ADDR_MEAN_THRESHOLD = 7'h04;
+  localparam logic [6:0] ADDR_STREAM_ENABLE = 7'h05;
   localparam logic [6:0] ADDR_COUNTERS = 7'h08;
   localparam int COUNTERS = 10;
 
@@ -103,6 +105,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stream_enable <= 4'hf;
+    end else if (reg_we && reg_waddr == ADDR_STREAM_ENABLE) begin
+      stream_enable <= reg_wdata[3:0];
+    end
+  end
+
   // event counters
   always_comb begin
     for (int s = 0; s < 4; s++) begin
@@ -239,6 +249,7 @@
             ADDR_BETA_SCALE: reg_rdata = 16'(beta_scale);
             ADDR_MIN_HITS: reg_rdata = 16'(min_hits);
             ADDR_MEAN_THRESHOLD: reg_rdata = 16'(mean_threshold);
+            ADDR_STREAM_ENABLE: reg_rdata = 16'(stream_enable);
             default: reg_rdata = '0;
           endcase
         end
--- a/rtl/dedx_trigger.sv
+++ b/rtl/dedx_trigger.sv
@@ -127,6 +127,7 @@
   logic [11:0]             beta_scale;
   logic [4:0]              min_hits;
   logic [13:0]             mean_threshold;
+  logic [3:0]              stream_enable;
   logic [3:0][83:0]        breakpoints;
   logic [3:0][79:0]        slopes;
   logic [3:0][111:0]       offsets;
@@ -179,6 +180,7 @@
     .clk          (hit_clk),
     .rst_n        (hit_rst_n),
     .ready        (pairing_ready[0]),
+    .enable       (stream_enable[0]),
     .hit_valid    (hit_valid[0]),
     .hit_data     (hit_data[0]),
     .edge_valid   (edge_valid[0]),
@@ -245,6 +247,7 @@
     .clk          (hit_clk),
     .rst_n        (hit_rst_n),
     .ready        (pairing_ready[1]),
+    .enable       (stream_enable[1]),
     .hit_valid    (hit_valid[1]),
     .hit_data     (hit_data[1]),
     .edge_valid   (edge_valid[1]),
@@ -311,6 +314,7 @@
     .clk          (hit_clk),
     .rst_n        (hit_rst_n),
     .ready        (pairing_ready[2]),
+    .enable       (stream_enable[2]),
     .hit_valid    (hit_valid[2]),
     .hit_data     (hit_data[2]),
     .edge_valid   (edge_valid[2]),
@@ -377,6 +381,7 @@
     .clk          (hit_clk),
     .rst_n        (hit_rst_n),
     .ready        (pairing_ready[3]),
+    .enable       (stream_enable[3]),
     .hit_valid    (hit_valid[3]),
     .hit_data     (hit_data[3]),
     .edge_valid   (edge_valid[3]),
@@ -658,6 +663,7 @@
     .beta_scale     (beta_scale),
     .min_hits       (min_hits),
     .mean_threshold (mean_threshold),
+    .stream_enable  (stream_enable),
     .breakpoints    (breakpoints),
     .slopes         (slopes),
     .offsets        (offsets)
--- a/rtl/hit_input.sv
+++ b/rtl/hit_input.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        ready,
+  input  logic        enable,
   input  logic        hit_valid,
   input  logic [31:0] hit_data,
   output logic        edge_valid,
@@ -22,15 +23,19 @@
   logic        word_valid;
   logic [31:0] word;
   logic        config_word;
+  logic        config_input;
 
   // input register
   // The wire decode stays behind the register because the hit ports leave little
-  // of the cycle inside the block.
+  // of the cycle inside the block. Only a masked stream 0 decodes the wire ahead of
+  // it, so that configuration words still pass.
+  assign config_input = CONFIG_STREAM && (hit_data[31:24] == CONFIG_WIRE);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       word_valid <= 1'b0;
     end else begin
-      word_valid <= hit_valid & ready;
+      word_valid <= hit_valid & ready & (enable | config_input);
     end
   end
 
