diff --git a/rtl/lpl.sv b/rtl/lpl.sv
--- a/rtl/lpl.sv
+++ b/rtl/lpl.sv
@@ -164,6 +164,7 @@ module lpl #(
   logic [5:0]   gamma_rd_index;
   logic [31:0]  gamma_rd_data;
   logic         cfg_enable;
+  logic         cfg_fast_fall;
   logic [10:0]  cfg_zone_w;
   logic [9:0]   cfg_zone_h;
   logic [11:0]  cfg_hstep;
@@ -204,6 +205,7 @@ module lpl #(
     .gamma_rd_index      (gamma_rd_index),
     .gamma_rd_data       (gamma_rd_data),
     .cfg_enable          (cfg_enable),
+    .cfg_fast_fall       (cfg_fast_fall),
     .cfg_zone_w          (cfg_zone_w),
     .cfg_zone_h          (cfg_zone_h),
     .cfg_hstep           (cfg_hstep),
@@ -336,6 +338,7 @@ module lpl #(
     .scan_en        (scan_en),
     .frame_start    (frame_start),
     .cfg_step       (cfg_step),
+    .cfg_fast_fall  (cfg_fast_fall),
     .seq_running    (seq_running),
     .sweep_start    (sweep_start),
     .sweep_fallback (sweep_fallback),
diff --git a/rtl/lpl_rate.sv b/rtl/lpl_rate.sv
--- a/rtl/lpl_rate.sv
+++ b/rtl/lpl_rate.sv
@@ -4,6 +4,7 @@ module lpl_rate (
   input  logic        scan_en,
   input  logic        frame_start,
   input  logic [11:0] cfg_step,
+  input  logic        cfg_fast_fall,
   input  logic        seq_running,
   input  logic        sweep_start,
   input  logic [11:0] sweep_fallback,
@@ -165,7 +166,7 @@ module lpl_rate (
     limit_target <= target_gain;
     limit_slot <= bank_word[15:0];
     limit_up <= {1'b0, gain_old} + {1'b0, cfg_step};
-    limit_down <= {2'b00, gain_old} - {2'b00, cfg_step};
+    limit_down <= ({2'b00, gain_old} - {2'b00, cfg_step}) | {cfg_fast_fall, 13'd0};
   end
 
   always_comb begin
diff --git a/rtl/lpl_regs.sv b/rtl/lpl_regs.sv
--- a/rtl/lpl_regs.sv
+++ b/rtl/lpl_regs.sv
@@ -30,6 +30,7 @@ module lpl_regs #(
   input  logic [31:0]  gamma_rd_data,
 
   output logic         cfg_enable,
+  output logic         cfg_fast_fall,
   output logic [10:0]  cfg_zone_w,
   output logic [9:0]   cfg_zone_h,
   output logic [11:0]  cfg_hstep,
@@ -182,6 +183,17 @@ module lpl_regs #(
       enable <= access_wdata[0];
   end
 
+  // FAST_FALL runs on the ungated clock, so it holds through its own enable
+  // and clears with the core reset.
+  logic fast_fall;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      fast_fall <= 1'b0;
+    else if (scalar_write[0])
+      fast_fall <= access_wdata[2];
+  end
+
   logic [6:2] scalar_clk;
 
   for (genvar k = 2; k <= 6; k++) begin : g_scalar_gate
@@ -364,6 +376,13 @@ module lpl_regs #(
     cfg_step <= step;
   end
 
+  always_ff @(posedge clk) begin
+    if (rst)
+      cfg_fast_fall <= 1'b0;
+    else if (active_enable)
+      cfg_fast_fall <= fast_fall;
+  end
+
   always_ff @(posedge active_clk[1]) begin
     for (int i = 0; i < 8; i++)
       cfg_rail_limit[32*i +: 32] <= rail_limit[i];
@@ -403,7 +422,7 @@ module lpl_regs #(
   always_comb begin
     for (int i = 0; i < 64; i++)
       low_word[i] = '0;
-    low_word[0] = {30'd0, update_pending, enable};
+    low_word[0] = {29'd0, fast_fall, update_pending, enable};
     low_word[1] = {28'd0, ready, status};
     low_word[2] = {6'd0, zone_h, 5'd0, zone_w, 3'd0};
     low_word[3] = {4'd0, vstep, 4'd0, hstep};
