diff -ruN a/model/carrier_sync_model_pkg.sv b/model/carrier_sync_model_pkg.sv
--- a/model/carrier_sync_model_pkg.sv	2026-12-21 09:47:22.116954381 +0000
+++ b/model/carrier_sync_model_pkg.sv	2026-12-21 09:47:26.323484701 +0000
@@ -125,6 +125,7 @@
     bit  fill_loop_en;
     bit  timing_loop_en;
     bit  hold_acquire;
+    int  unlock_misses;
     int  freq_init  [CARRIERS];
     int  ratio_init [CARRIERS];
 
@@ -201,6 +202,8 @@
     int     locks_seen   [CARRIERS];
     int     peaks_seen   [CARRIERS];
     int     unlocks_seen [CARRIERS];
+    int     misses_seen  [CARRIERS];
+    int     unlock_count [CARRIERS];
 
     function new();
       reset_registers();
@@ -221,6 +224,7 @@
       fill_loop_en    = 1;
       timing_loop_en  = 1;
       hold_acquire    = 0;
+      unlock_misses   = 3;
       for (int c = 0; c < CARRIERS; c++) begin
         freq_init[c]  = 0;
         ratio_init[c] = 0;
@@ -274,6 +278,8 @@
         locks_seen[c]        = 0;
         peaks_seen[c]        = 0;
         unlocks_seen[c]      = 0;
+        misses_seen[c]       = 0;
+        unlock_count[c]      = 0;
       end
     endfunction
 
@@ -288,6 +294,7 @@
       fill_loop_en   = value[1];
       timing_loop_en = value[2];
       hold_acquire   = value[3];
+      unlock_misses  = (value >> 4) & 7;
       for (int c = 0; c < CARRIERS; c++) begin
         if (!freq_loop_en) freq_word[c] = freq_init[c];
         if (fill_loop_en) data_exact[c] = 0;
@@ -584,7 +591,7 @@
       end
       if (rel == 16) begin
         if (!window_open[c]) begin
-          if (miss_count[c] == 3) note_ambiguity(c, "fourth miss decided by a window that did not open");
+          if (miss_count[c] >= unlock_misses) note_ambiguity(c, "unlocking miss decided by a window that did not open");
           miss_uncertain[c] = 1;
           return;
         end
@@ -597,14 +604,19 @@
           peak_update(c, error, window_position[c], window_metric[c], window_freq_error[c]);
         end else begin
           miss_count[c]++;
-          if (miss_uncertain[c] && miss_count[c] == 3) begin
+          misses_seen[c]++;
+          if (miss_uncertain[c] && miss_count[c] == unlock_misses) begin
             note_ambiguity(c, "miss count differs by one after a window that did not open");
           end
           state_changed = 1;
-          if (miss_count[c] == 4) begin
-            locked[c]    = 0;
-            searching[c] = 0;
+
+          // A lowered UNLOCK_MISSES can leave the count above it, so the
+          // comparison is at least, never equal.
+          if (miss_count[c] >= unlock_misses + 1) begin
+            locked[c]       = 0;
+            searching[c]    = 0;
             unlocks_seen[c]++;
+            unlock_count[c] = miss_count[c];
           end
         end
       end
diff -ruN a/tb/carrier_sync_tb.sv b/tb/carrier_sync_tb.sv
--- a/tb/carrier_sync_tb.sv	2026-12-21 09:47:22.116507553 +0000
+++ b/tb/carrier_sync_tb.sv	2026-12-21 10:37:56.484974815 +0000
@@ -47,6 +47,11 @@
     return offset + 'h20 * c;
   endfunction
 
+  // UNLOCK_MISSES in CONTROL[6:4] holds the misses minus one
+  function automatic int unlock_field(int misses);
+    return ((misses - 1) & 7) << 4;
+  endfunction
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -972,7 +977,7 @@
 
     watchdog(400000.0);
     reset_all();
-    config_write(REG_CONTROL, 0);
+    config_write(REG_CONTROL, unlock_field(4));
     config_write(REG_DECIM_SHIFT, 16);
     config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
     config_write(REG_STROBE_OFFSET, 64);
@@ -1087,9 +1092,9 @@
     logic [31:0] freq;
     int first_freq [CARRIERS];
 
-    watchdog(1500000.0);
+    watchdog(2500000.0);
     reset_all();
-    config_write(REG_CONTROL, TIMING_LOOP_EN);
+    config_write(REG_CONTROL, TIMING_LOOP_EN | unlock_field(4));
     config_write(REG_HALF_FRAME, half);
     config_write(REG_STROBE_OFFSET, half / 2);
     config_write(REG_LOOP_GAIN, 'h0206);
@@ -1133,7 +1138,7 @@
       first_freq[c] = sign_extend24(int'(freq));
     end
     quiet_begin();
-    config_write(REG_CONTROL, TIMING_LOOP_EN | FREQ_LOOP_EN);
+    config_write(REG_CONTROL, TIMING_LOOP_EN | FREQ_LOOP_EN | unlock_field(4));
     config_write(REG_STROBE_OFFSET, 32'h0007_0008);
     quiet_end();
 
@@ -1188,11 +1193,289 @@
       end
     end
     final_events();
+    unlock_counts();
   endtask
 
   int acquire_widths [4] = '{1, 2, 8, 7};
 
   // ==========================================================================
+  // Unlock count against its setting
+  // ==========================================================================
+
+  // The carriers of the mask take one sample a cycle between them, so a
+  // half-frame of 128 results passes in 2,048 cycles for each carrier. Their
+  // FIFOs overflow, so their words are not checked.
+  task automatic feed_fast(int mask);
+    for (int c = 0; c < CARRIERS; c++) begin
+      traffic.paused[c] = !mask[c];
+      if (mask[c]) begin
+        transmit.check_data[c]   = 0;
+        transmit.timing_known[c] = 0;
+        allow_overflow[c]        = 1;
+      end
+    end
+    start_traffic(TRAFFIC_ROTATE);
+  endtask
+
+  // A PSS in each of the carrier's next count half-frames, but for a gap of
+  // gap_count from half-frame gap_first. A lock and a found peak come
+  // before every fade, so that the window after the lock, which never
+  // opened, leaves no doubt about the count.
+  function automatic void fade_signal(int c, int count, int gap_first, int gap_count);
+    pss_signal(c, c % 3, traffic.signal[c].index + 300 + 16 * c, SHORT_HALF_FRAME * 16, count, 0.0);
+    traffic.signal[c].pss_gap_first = gap_first;
+    traffic.signal[c].pss_gap_count = gap_count;
+    traffic.signal[c].tone_rms      = 0.0;
+    traffic.signal[c].dc            = 0.0;
+    traffic.signal[c].full_scale    = 0;
+  endfunction
+
+  task automatic wait_misses(int c, int count);
+    longint start;
+    start = cycle;
+    while (model.misses_seen[c] < count) begin
+      if (cycle - start > 60000) begin
+        report_error($sformatf("stimulus: carrier %0d has %0d of %0d misses in the model", c, model.misses_seen[c], count));
+        return;
+      end
+      wait_cycles(1);
+    end
+  endtask
+
+  task automatic wait_peaks(int c, int count);
+    longint start;
+    start = cycle;
+    while (model.peaks_seen[c] < count) begin
+      if (cycle - start > 60000) begin
+        report_error($sformatf("stimulus: carrier %0d has %0d of %0d found peaks in the model", c, model.peaks_seen[c], count));
+        return;
+      end
+      wait_cycles(1);
+    end
+  endtask
+
+  // LOCKED of one carrier, read once the model has been still for 300
+  // cycles, against the state that the test expects. The model must agree,
+  // so that the count is checked by a fixed number as well as by the model.
+  task automatic expect_locked(int c, bit expected, string when);
+    logic [31:0] state;
+    longint first;
+    for (int attempt = 0; attempt < 6; attempt++) begin
+      if (cycle - model_change_cycle[c] < 300) begin
+        wait_cycles(300 - (cycle - model_change_cycle[c]));
+        continue;
+      end
+      first = cycle;
+      reg_read(carrier_register(c, REG_STATE), state);
+      if (first - model_change_cycle[c] < 300) continue;
+      if (model.locked[c] != expected) report_error($sformatf("stimulus: carrier %0d locked %0d in the model %s", c, model.locked[c], when));
+      if (state[0] !== expected) report_error($sformatf("carrier %0d LOCKED %b %s, expected %0d", c, state[0], when, expected));
+      return;
+    end
+    report_error($sformatf("carrier %0d STATE could not be read while the model was still", c));
+  endtask
+
+  // UNLOCK_MISSES written while the carriers' inputs are held, so that the
+  // write lands between two results of every carrier
+  task automatic unlock_setting(int misses);
+    quiet_begin();
+    config_write(REG_CONTROL, unlock_field(misses));
+    quiet_end();
+  endtask
+
+  // At a setting of 8, carrier 0 misses every window after its first peak
+  // and carrier 1 misses 7 and then finds the next. Carrier 2 then misses
+  // once at a setting of 1. Carrier 4 has a count of 5 when the setting
+  // falls to 3, and carrier 5 a count of 2 when it rises to 6.
+  task automatic unlock_counts();
+    report_note("unlock after 8 misses and after 1, a peak after 7, and settings written in fades");
+    reset_all();
+    wait_clear_seen();
+    forget_events();
+    traffic.tag_error_period = 0;
+    config_write(REG_CONTROL, unlock_field(8));
+    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
+    config_write(REG_STROBE_OFFSET, 64);
+
+    // eight misses, and a peak after seven
+    fade_signal(0, 2, 0, 0);
+    fade_signal(1, 10, 2, 7);
+    feed_fast(6'h03);
+    for (int k = 1; k <= 7; k++) begin
+      wait_misses(0, k);
+      wait_misses(1, k);
+      expect_locked(0, 1, $sformatf("after %0d of 8 misses", k));
+      expect_locked(1, 1, $sformatf("after %0d of 8 misses", k));
+    end
+    wait_misses(0, 8);
+    expect_locked(0, 0, "after 8 of 8 misses");
+    if (model.unlock_count[0] != 8) report_error($sformatf("stimulus: carrier 0 unlocked at a count of %0d in the model", model.unlock_count[0]));
+    wait_peaks(1, 2);
+    expect_locked(1, 1, "after a peak found after 7 of 8 misses");
+    wait_misses(1, 8);
+    expect_locked(1, 1, "at the first miss after that peak");
+    if (model.miss_count[1] != 1 || model.locks_seen[1] != 1) report_error("stimulus: carrier 1 did not start its count again in the model");
+
+    // one miss
+    fade_signal(2, 2, 0, 0);
+    feed_fast(6'h04);
+    wait_peaks(2, 1);
+    unlock_setting(1);
+    expect_locked(2, 1, "at a setting of 1 before its first miss");
+    wait_misses(2, 1);
+    expect_locked(2, 0, "after 1 of 1 miss");
+    if (model.unlock_count[2] != 1) report_error($sformatf("stimulus: carrier 2 unlocked at a count of %0d in the model", model.unlock_count[2]));
+
+    // the setting lowered below one count and raised in another fade
+    unlock_setting(8);
+    fade_signal(4, 2, 0, 0);
+    fade_signal(5, 6, 0, 4);
+    feed_fast(6'h30);
+    wait_misses(4, 5);
+    wait_misses(5, 1);
+    if (model.miss_count[4] != 5 || model.miss_count[5] != 1) report_error("stimulus: carriers 4 and 5 not at counts of 5 and 1 in the model");
+    expect_locked(4, 1, "after 5 of 8 misses");
+    unlock_setting(3);
+    expect_locked(4, 1, "once the setting fell to 3 below its count of 5");
+    wait_misses(4, 6);
+    expect_locked(4, 0, "at its first miss after the setting fell below its count");
+    if (model.unlock_count[4] != 6) report_error($sformatf("stimulus: carrier 4 unlocked at a count of %0d in the model", model.unlock_count[4]));
+    wait_misses(5, 2);
+    expect_locked(5, 1, "after 2 of 3 misses");
+    unlock_setting(6);
+    for (int k = 3; k <= 5; k++) begin
+      wait_misses(5, k);
+      expect_locked(5, 1, $sformatf("after %0d misses, the setting raised from 3 to 6 after the second", k));
+    end
+    wait_misses(5, 6);
+    expect_locked(5, 0, "after 6 of 6 misses");
+    if (model.unlock_count[5] != 6) report_error($sformatf("stimulus: carrier 5 unlocked at a count of %0d in the model", model.unlock_count[5]));
+    final_events();
+  endtask
+
+  // A core reset at a count of 3 of 8 returns the setting to 4 misses,
+  // which the next fade shows with CONTROL left at its reset value.
+  task automatic unlock_core_reset();
+    logic [31:0] rdata;
+    bit slverr;
+    bit completed;
+    report_note("core reset in a fade at a setting of 8, then 4 misses at the reset value");
+    reset_all();
+    wait_clear_seen();
+    forget_events();
+    traffic.tag_error_period = 0;
+    config_write(REG_CONTROL, unlock_field(8));
+    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
+    config_write(REG_STROBE_OFFSET, 64);
+    fade_signal(0, 2, 0, 0);
+    feed_fast(6'h01);
+    wait_misses(0, 3);
+    expect_locked(0, 1, "after 3 of 8 misses");
+    core_reset_pulse(5.0 * core_period);
+    apb_access(0, REG_CONTROL, 0, rdata, slverr, completed);
+    if (!completed || !slverr) report_error("CONTROL read in the first cycle after a core reset in a fade not answered with PSLVERR");
+    wait_cleared();
+    reg_expect(REG_CONTROL, 32'h0000_0037, "CONTROL after a core reset in a fade");
+
+    // Every loop is on at the reset value, so the model no longer predicts
+    // the strobes, and LOCKED is judged against the count alone.
+    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
+    config_write(REG_STROBE_OFFSET, 64);
+    fade_signal(0, 2, 0, 0);
+    feed_fast(6'h01);
+    for (int k = 1; k <= 3; k++) begin
+      wait_misses(0, k);
+      expect_locked(0, 1, $sformatf("after %0d of 4 misses at the reset value", k));
+    end
+    wait_misses(0, 4);
+    expect_locked(0, 0, "after 4 of 4 misses at the reset value");
+    if (model.unlock_count[0] != 4) report_error($sformatf("stimulus: carrier 0 unlocked at a count of %0d in the model", model.unlock_count[0]));
+    final_events();
+  endtask
+
+  // An APB reset at a count of 3 of 6 leaves the setting, and the count
+  // goes on.
+  task automatic unlock_apb_reset();
+    logic [31:0] value;
+    bit slverr;
+    bit completed;
+    int restarts_before;
+    report_note("APB reset in a fade at a setting of 6");
+    reset_all();
+    wait_clear_seen();
+    forget_events();
+    traffic.tag_error_period = 0;
+    config_write(REG_CONTROL, unlock_field(6));
+    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
+    config_write(REG_STROBE_OFFSET, 64);
+    fade_signal(2, 2, 0, 0);
+    feed_fast(6'h04);
+    wait_misses(2, 3);
+    expect_locked(2, 1, "after 3 of 6 misses");
+    restarts_before = restarts;
+    @(negedge apb_clk);
+    #4.1;
+    apb_rst_n = 1'b0;
+    #45.0;
+    apb_rst_n = 1'b1;
+    apb_access(0, REG_CONTROL, 0, value, slverr, completed);
+    if (!completed || slverr) report_error("CONTROL read in the first cycle after an APB reset in a fade not served");
+    else if (value !== 32'h0000_0050) report_error($sformatf("CONTROL reads %08h after an APB reset in a fade, expected 00000050", value));
+    for (int k = 4; k <= 5; k++) begin
+      wait_misses(2, k);
+      expect_locked(2, 1, $sformatf("after %0d of 6 misses, an APB reset after the third", k));
+    end
+    wait_misses(2, 6);
+    expect_locked(2, 0, "after 6 of 6 misses, an APB reset after the third");
+    if (model.unlock_count[2] != 6) report_error($sformatf("stimulus: carrier 2 unlocked at a count of %0d in the model", model.unlock_count[2]));
+    if (restarts != restarts_before) report_error("the datapath restarted in an APB reset in a fade");
+    final_events();
+  endtask
+
+  // BIST entry at a count of 1 of 2. The setting stays through BIST and the
+  // exit's memory clear, and the count starts again from the next lock.
+  task automatic unlock_bist();
+    logic [31:0] rdata;
+    bit slverr;
+    bit completed;
+    int restarts_before;
+    report_note("BIST entry in a fade at a setting of 2");
+    reset_all();
+    wait_clear_seen();
+    forget_events();
+    traffic.tag_error_period = 0;
+    config_write(REG_CONTROL, unlock_field(2));
+    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
+    config_write(REG_STROBE_OFFSET, 64);
+    fade_signal(3, 2, 0, 0);
+    feed_fast(6'h08);
+    wait_misses(3, 1);
+    expect_locked(3, 1, "after 1 of 2 misses");
+    restarts_before = restarts;
+    bist_request(1, 1.37);
+    wait_cycles(60);
+    if (datapath_running) report_error("datapath still running in BIST");
+    reg_expect(REG_CONTROL, 32'h0000_0010, "CONTROL in BIST");
+    bist_request(0, 0.9);
+    wait_cycles(40);
+    apb_access(0, REG_CONTROL, 0, rdata, slverr, completed);
+    if (!completed || !slverr) report_error("CONTROL read in the memory clear after BIST not answered with PSLVERR");
+    bist_requested = 0;
+    wait_running(600);
+    wait_clear_seen();
+    reg_expect(REG_CONTROL, 32'h0000_0010, "CONTROL after BIST and its memory clear");
+    if (restarts != restarts_before + 1) report_error("BIST entry in a fade did not restart the datapath once");
+    fade_signal(3, 2, 0, 0);
+    feed_fast(6'h08);
+    wait_misses(3, 1);
+    expect_locked(3, 1, "after 1 of 2 misses, after BIST");
+    wait_misses(3, 2);
+    expect_locked(3, 0, "after 2 of 2 misses, after BIST");
+    if (model.unlock_count[3] != 2 || model.locks_seen[3] != 1) report_error("stimulus: carrier 3 did not lock once and unlock at a count of 2 in the model");
+    final_events();
+  endtask
+
+  // ==========================================================================
   // Run: correlator queue under the review's burst
   // ==========================================================================
 
@@ -1202,7 +1485,7 @@
 
     watchdog(1000000.0);
     reset_all();
-    config_write(REG_CONTROL, TIMING_LOOP_EN);
+    config_write(REG_CONTROL, TIMING_LOOP_EN | unlock_field(4));
     config_write(REG_HALF_FRAME, half);
     config_write(REG_STROBE_OFFSET, 70);
     config_write(REG_DECIM_SHIFT, 19);
@@ -1370,7 +1653,7 @@
 
   task automatic restart_open_loop();
     wait_running(400);
-    config_write(REG_CONTROL, 0);
+    config_write(REG_CONTROL, unlock_field(4));
     config_write(REG_LOOP_GAIN, 'h0305);
     start_traffic(TRAFFIC_NOMINAL);
   endtask
@@ -1573,6 +1856,7 @@
     wait_cycles(500);
     check_carrier(0, 1);
     final_events();
+    unlock_core_reset();
   endtask
 
   task automatic test_apb_reset();
@@ -1653,6 +1937,7 @@
     wait_cycles(500);
     for (int c = 0; c < CARRIERS; c++) check_carrier(c, 1);
     final_events();
+    unlock_apb_reset();
   endtask
 
   // ==========================================================================
@@ -1752,7 +2037,7 @@
     watchdog(600000.0);
     reset_all();
     for (int c = 0; c < CARRIERS; c++) traffic.signal[c].noise_rms = 2500.0;
-    config_write(REG_CONTROL, 0);
+    config_write(REG_CONTROL, unlock_field(4));
     config_write(REG_THRESHOLD, 'h77);
     config_write(carrier_register(2, REG_FREQ_INIT), 'h0ABCDE);
     config_write(carrier_register(5, REG_RATIO_INIT), 'hFFC0);
@@ -1873,6 +2158,7 @@
     wait_cycles(800);
     for (int c = 0; c < CARRIERS; c++) check_carrier(c, 1);
     final_events();
+    unlock_bist();
   endtask
 
   longint bist_release_cycle;
@@ -1898,6 +2184,7 @@
 
   task automatic test_registers();
     logic [31:0] value;
+    logic [31:0] written;
     logic [31:0] rdata;
     bit slverr;
     bit completed;
@@ -1910,7 +2197,7 @@
 
     // reset values
     reg_expect(REG_ID, ID_VALUE, "ID");
-    reg_expect(REG_CONTROL, 32'h7, "CONTROL");
+    reg_expect(REG_CONTROL, 32'h37, "CONTROL");
     reg_expect(REG_THRESHOLD, 64, "THRESHOLD");
     reg_expect(REG_HALF_FRAME, 4800, "half_FRAME");
     reg_expect(REG_STROBE_OFFSET, 3632, "STROBE_OFFSET");
@@ -1926,9 +2213,22 @@
 
     // fields and reserved bits
     config_write(REG_CONTROL, 32'hFFFF_FFF0);
-    reg_expect(REG_CONTROL, 0, "CONTROL");
+    reg_expect(REG_CONTROL, 32'h70, "CONTROL");
+
+    // each CONTROL bit alone set and alone clear, then every UNLOCK_MISSES
+    for (int b = 0; b < 32; b++) begin
+      config_write(REG_CONTROL, 32'h1 << b);
+      reg_expect(REG_CONTROL, (32'h1 << b) & 32'h7F, $sformatf("CONTROL with bit %0d alone set", b));
+      config_write(REG_CONTROL, ~(32'h1 << b));
+      reg_expect(REG_CONTROL, ~(32'h1 << b) & 32'h7F, $sformatf("CONTROL with bit %0d alone clear", b));
+    end
+    for (int u = 0; u < 8; u++) begin
+      written = 32'hFFFF_FF80 | (u << 4) | (u % 2 ? 32'h5 : 32'hA);
+      config_write(REG_CONTROL, written);
+      reg_expect(REG_CONTROL, written & 32'h7F, $sformatf("CONTROL with UNLOCK_MISSES %0d", u));
+    end
     config_write(REG_CONTROL, 32'hFFFF_FFFF);
-    reg_expect(REG_CONTROL, 32'hF, "CONTROL");
+    reg_expect(REG_CONTROL, 32'h7F, "CONTROL");
     config_write(REG_THRESHOLD, 32'hFFFF_FFA5);
     reg_expect(REG_THRESHOLD, 32'hA5, "THRESHOLD");
     config_write(REG_HALF_FRAME, 32'hFFFF_FFFF);
@@ -2202,7 +2502,7 @@
   // every register after a core reset
   task automatic check_cleared_registers();
     reg_expect(REG_ID, ID_VALUE, "ID after a core reset");
-    reg_expect(REG_CONTROL, 32'h7, "CONTROL after a core reset");
+    reg_expect(REG_CONTROL, 32'h37, "CONTROL after a core reset");
     reg_expect(REG_THRESHOLD, 64, "THRESHOLD after a core reset");
     reg_expect(REG_HALF_FRAME, 4800, "HALF_FRAME after a core reset");
     reg_expect(REG_STROBE_OFFSET, 3632, "STROBE_OFFSET after a core reset");
@@ -2222,7 +2522,7 @@
 
   // carrier 1 alone, from its next PSS to lock and tracking
   task automatic lock_carrier_one();
-    config_write(REG_CONTROL, 0);
+    config_write(REG_CONTROL, unlock_field(4));
     config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
     config_write(REG_STROBE_OFFSET, 64);
     pss_signal(1, 1, traffic.signal[1].index + 40, 4096, -1, 0.0);
diff -ruN a/tb/carrier_sync_tb_pkg.sv b/tb/carrier_sync_tb_pkg.sv
--- a/tb/carrier_sync_tb_pkg.sv	2026-12-21 09:47:22.116671139 +0000
+++ b/tb/carrier_sync_tb_pkg.sv	2026-12-21 09:47:33.350394647 +0000
@@ -107,6 +107,8 @@
     longint pss_first;
     int     pss_period;
     int     pss_count;
+    int     pss_gap_first;
+    int     pss_gap_count;
     real    offset_cycles;
     real    tone_rms;
     real    tone_cycles;
@@ -124,6 +126,8 @@
       pss_first     = 0;
       pss_period    = 1 << 30;
       pss_count     = -1;
+      pss_gap_first = 0;
+      pss_gap_count = 0;
       offset_cycles = 0.0;
       tone_rms      = 0.0;
       tone_cycles   = 0.0;
@@ -173,7 +177,8 @@
       if (pss_root >= 0 && index >= pss_first) begin
         occurrence = (index - pss_first) / pss_period;
         offset     = (index - pss_first) % pss_period;
-        if (offset < 1024 && (pss_count < 0 || occurrence < pss_count)) begin
+        if (offset < 1024 && (pss_count < 0 || occurrence < pss_count) &&
+            (occurrence < pss_gap_first || occurrence >= pss_gap_first + pss_gap_count)) begin
           re += pss_rms * pss_wave_real[pss_root][offset];
           im += pss_rms * pss_wave_imag[pss_root][offset];
         end
@@ -196,7 +201,8 @@
     TRAFFIC_NOMINAL,
     TRAFFIC_FULL,
     TRAFFIC_REVIEW_BURST,
-    TRAFFIC_OVERDRIVE
+    TRAFFIC_OVERDRIVE,
+    TRAFFIC_ROTATE
   } traffic_mode_t;
 
   class traffic_source;
@@ -209,6 +215,7 @@
     int            order [$];
     int            run_max;
     int            overdrive_carrier;
+    int            rotate_carrier;
     int            tag_error_period;
     int            tag_errors_sent;
     int            review_position;
@@ -226,6 +233,7 @@
       pattern_start     = 0;
       run_max           = 16;
       overdrive_carrier = 0;
+      rotate_carrier    = 0;
       tag_error_period  = 0;
       tag_errors_sent   = 0;
       review_position   = 0;
@@ -351,6 +359,14 @@
             else c = next_carrier(overdrive_carrier);
           end
         end
+        // one sample every cycle, the carriers not paused in turn
+        TRAFFIC_ROTATE: begin
+          at_boundary = 1;
+          for (int k = 0; k < CARRIERS && c < 0 && !stop_at_boundary; k++) begin
+            rotate_carrier = (rotate_carrier + 1) % CARRIERS;
+            if (!paused[rotate_carrier]) c = rotate_carrier;
+          end
+        end
         TRAFFIC_REVIEW_BURST: begin
           if (review_position == 0) begin
             at_boundary = 1;
