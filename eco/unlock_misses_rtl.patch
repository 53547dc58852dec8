diff -ru a/rtl/carrier_sync.sv b/rtl/carrier_sync.sv
--- a/rtl/carrier_sync.sv
+++ b/rtl/carrier_sync.sv
@@ -155,6 +155,7 @@
   logic               fill_loop_en;
   logic               timing_loop_en;
   logic               hold_acquire;
+  logic [2:0]         unlock_misses;
   logic [7:0]         threshold;
   logic [12:0]        half_frame;
   logic [12:0]        strobe_offset;
@@ -439,6 +440,7 @@
     .fill_loop_en      (fill_loop_en),
     .timing_loop_en    (timing_loop_en),
     .hold_acquire      (hold_acquire),
+    .unlock_misses     (unlock_misses),
     .half_frame        (half_frame),
     .strobe_offset     (strobe_offset),
     .strobe_width      (strobe_width),
@@ -756,6 +758,7 @@
     .fill_loop_en    (fill_loop_en),
     .timing_loop_en  (timing_loop_en),
     .hold_acquire    (hold_acquire),
+    .unlock_misses   (unlock_misses),
     .threshold       (threshold),
     .half_frame      (half_frame),
     .strobe_offset   (strobe_offset),
diff -ru a/rtl/control_regs.sv b/rtl/control_regs.sv
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -30,6 +30,7 @@
   output logic            fill_loop_en,
   output logic            timing_loop_en,
   output logic            hold_acquire,
+  output logic [2:0]      unlock_misses,
   output logic [7:0]      threshold,
   output logic [12:0]     half_frame,
   output logic [12:0]     strobe_offset,
@@ -224,11 +225,13 @@
       fill_loop_en   <= 1'b1;
       timing_loop_en <= 1'b1;
       hold_acquire   <= 1'b0;
+      unlock_misses  <= 3'd3;
     end else begin
       freq_loop_en   <= req_wdata[0];
       fill_loop_en   <= req_wdata[1];
       timing_loop_en <= req_wdata[2];
       hold_acquire   <= req_wdata[3];
+      unlock_misses  <= req_wdata[6:4];
     end
   end
 
@@ -360,7 +363,7 @@
   always_comb begin
     case (word)
       6'd0    : global_data = 32'h4353_0100;
-      6'd1    : global_data = {28'd0, hold_acquire, timing_loop_en, fill_loop_en, freq_loop_en};
+      6'd1    : global_data = {25'd0, unlock_misses, hold_acquire, timing_loop_en, fill_loop_en, freq_loop_en};
       6'd2    : global_data = {24'd0, threshold};
       6'd3    : global_data = {19'd0, half_frame};
       6'd4    : global_data = {19'd0, strobe_offset};
diff -ru a/rtl/loop_controller.sv b/rtl/loop_controller.sv
--- a/rtl/loop_controller.sv
+++ b/rtl/loop_controller.sv
@@ -14,6 +14,7 @@
   input  logic            fill_loop_en,
   input  logic            timing_loop_en,
   input  logic            hold_acquire,
+  input  logic [2:0]      unlock_misses,
   input  logic [12:0]     half_frame,
   input  logic [12:0]     strobe_offset,
   input  logic [2:0]      strobe_width,
@@ -62,7 +63,6 @@
   localparam logic [1:0] TRACK_WINDOW   = 2'd3;
 
   localparam logic [3:0] SEARCH_LENGTH  = 4'd8;
-  localparam logic [3:0] MISS_LIMIT     = 4'd4;
   localparam logic [4:0] WINDOW_CENTRE  = 5'd8;
   localparam logic [4:0] WINDOW_LAST    = 5'd16;
 
@@ -355,12 +355,14 @@
           if (relative_zero) begin
             decide_mode = TRACK_WINDOW;
           end
+          // The miss count is compared as at least, not equal, so that a
+          // lowered UNLOCK_MISSES unlocks a carrier in a fade at its next miss.
           if (in_window && relative_last) begin
             decide_mode = TRACK_WAIT;
             if (better || metric_now != 30'd0) begin
               decide_found = 1'b1;
               decide_count = 4'd0;
-            end else if (count_state_now == MISS_LIMIT - 4'd1) begin
+            end else if (count_state_now >= {1'b0, unlock_misses}) begin
               decide_mode  = ACQUIRE_IDLE;
               decide_count = 4'd0;
             end else begin
