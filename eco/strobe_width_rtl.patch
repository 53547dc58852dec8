diff -ruN a/rtl/carrier_sync.sv b/rtl/carrier_sync.sv
--- a/rtl/carrier_sync.sv	2026-12-20 21:47:46.478508291 +0000
+++ b/rtl/carrier_sync.sv	2026-12-20 21:47:53.091426176 +0000
@@ -158,6 +158,7 @@
   logic [7:0]         threshold;
   logic [12:0]        half_frame;
   logic [12:0]        strobe_offset;
+  logic [2:0]         strobe_width;
   logic [4:0]         decim_shift;
   logic [7:0]         fill_target;
   logic [3:0]         freq_step_shift;
@@ -440,6 +441,7 @@
     .hold_acquire      (hold_acquire),
     .half_frame        (half_frame),
     .strobe_offset     (strobe_offset),
+    .strobe_width      (strobe_width),
     .fill_target       (fill_target),
     .freq_step_shift   (freq_step_shift),
     .fill_gain_shift   (fill_gain_shift),
@@ -757,6 +759,7 @@
     .threshold       (threshold),
     .half_frame      (half_frame),
     .strobe_offset   (strobe_offset),
+    .strobe_width    (strobe_width),
     .decim_shift     (decim_shift),
     .fill_target     (fill_target),
     .freq_step_shift (freq_step_shift),
diff -ruN a/rtl/control_regs.sv b/rtl/control_regs.sv
--- a/rtl/control_regs.sv	2026-12-20 21:47:46.478727217 +0000
+++ b/rtl/control_regs.sv	2026-12-20 21:53:04.236132813 +0000
@@ -33,6 +33,7 @@
   output logic [7:0]      threshold,
   output logic [12:0]     half_frame,
   output logic [12:0]     strobe_offset,
+  output logic [2:0]      strobe_width,
   output logic [4:0]      decim_shift,
   output logic [7:0]      fill_target,
   output logic [3:0]      freq_step_shift,
@@ -250,8 +251,10 @@
   always_ff @(posedge strobe_offset_clk or negedge rst_n) begin
     if (!rst_n) begin
       strobe_offset <= STROBE_OFFSET_RESET;
+      strobe_width  <= 3'd0;
     end else begin
       strobe_offset <= req_wdata[12:0];
+      strobe_width  <= req_wdata[18:16];
     end
   end
 
@@ -350,9 +353,10 @@
   // Read data
   // ==========================================================================
 
+  // read_data is kept as a net for the same reason as the strobe start.
   logic [31:0] global_data;
   logic [31:0] carrier_data;
-  logic [31:0] read_data;
+  (* keep *) logic [31:0] read_data;
 
   always_comb begin
     case (word)
@@ -409,8 +413,13 @@
     .gated_clk   (response_clk)
   );
 
+  // STROBE_WIDTH shares word 4 with STROBE_OFFSET
+  logic [31:0] width_data;
+
+  assign width_data = {13'd0, (global_space && word == 6'd4) ? strobe_width : 3'd0, 16'd0};
+
   always_ff @(posedge response_clk) begin
-    resp_rdata <= read_data;
+    resp_rdata <= read_data | width_data;
     resp_error <= !mapped;
   end
 
diff -ruN a/rtl/loop_controller.sv b/rtl/loop_controller.sv
--- a/rtl/loop_controller.sv	2026-12-20 21:47:46.478935752 +0000
+++ b/rtl/loop_controller.sv	2026-12-20 21:53:04.235314454 +0000
@@ -16,6 +16,7 @@
   input  logic            hold_acquire,
   input  logic [12:0]     half_frame,
   input  logic [12:0]     strobe_offset,
+  input  logic [2:0]      strobe_width,
   input  logic [7:0]      fill_target,
   input  logic [3:0]      freq_step_shift,
   input  logic [3:0]      fill_gain_shift,
@@ -651,13 +652,38 @@
     assign sample_count[c] = sample_count_q;
   end
 
+  // A strobe stays high for strobe_width more cycles after its first. The
+  // width is taken at the start, and a clear ends the stretch at once. The
+  // start is kept as a net, so that the change can be patched into a routed
+  // layout that already builds it.
+  (* keep *) logic [5:0] strobe_start;
+  logic [5:0] stretching;
+
+  for (genvar c = 0; c < 6; c++) begin : g_strobe
+    logic [2:0] stretch_q;
+
+    assign strobe_start[c] = strobe_due & (dec_carrier == 3'(c));
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        stretch_q <= 3'd0;
+      end else if (clear) begin
+        stretch_q <= 3'd0;
+      end else if (strobe_start[c]) begin
+        stretch_q <= strobe_width;
+      end else if (stretch_q != 3'd0) begin
+        stretch_q <= stretch_q - 3'd1;
+      end
+    end
+
+    assign stretching[c] = (stretch_q != 3'd0) & ~clear;
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       frame_strobe <= 6'd0;
     end else begin
-      for (int c = 0; c < 6; c++) begin
-        frame_strobe[c] <= strobe_due & (dec_carrier == 3'(c));
-      end
+      frame_strobe <= strobe_start | stretching;
     end
   end
 
