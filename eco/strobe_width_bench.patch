diff -ruN a/model/carrier_sync_model_pkg.sv b/model/carrier_sync_model_pkg.sv
--- a/model/carrier_sync_model_pkg.sv	2026-12-20 22:00:46.475210970 +0000
+++ b/model/carrier_sync_model_pkg.sv	2026-12-20 22:00:46.479984317 +0000
@@ -116,6 +116,7 @@
     int  threshold;
     int  half_frame;
     int  strobe_offset;
+    int  strobe_width;
     int  decim_shift;
     int  fill_target;
     int  freq_step_shift;
@@ -189,6 +190,7 @@
     int     decimated_q;
     bit     strobe;
     bit     strobe_uncertain;
+    int     strobe_cycles;
     bit     result;
     longint metric     [ROOTS];
     longint freq_error [ROOTS];
@@ -210,6 +212,7 @@
       threshold       = 64;
       half_frame      = 4800;
       strobe_offset   = 3632;
+      strobe_width    = 0;
       decim_shift     = 20;
       fill_target     = 64;
       freq_step_shift = 4;
@@ -293,6 +296,12 @@
       end
     endfunction
 
+    // STROBE_WIDTH shares the register and its write with STROBE_OFFSET
+    function void write_strobe_offset(int value);
+      strobe_offset = value & 'h1FFF;
+      strobe_width  = (value >> 16) & 7;
+    endfunction
+
     function void write_freq_init(int c, int value);
       freq_init[c] = sign_extend24(value);
       if (!freq_loop_en) freq_word[c] = freq_init[c];
@@ -625,6 +634,7 @@
       result           = 0;
       strobe           = 0;
       strobe_uncertain = 0;
+      strobe_cycles    = 0;
       state_changed    = 0;
       if (c < 0 || c >= CARRIERS) return;
       samples[c]++;
@@ -638,6 +648,7 @@
       strobe = locked[c] && m == boundary[c];
       alternative = previous_locked[c] && m == previous_boundary[c];
       strobe_uncertain = alternative != strobe;
+      strobe_cycles = strobe_width + 1;
       decimated_count[c] = (m + 1) % half_frame;
 
       correlate(c);
diff -ruN a/tb/carrier_sync_tb.sv b/tb/carrier_sync_tb.sv
--- a/tb/carrier_sync_tb.sv	2026-12-20 22:00:46.474761300 +0000
+++ b/tb/carrier_sync_tb.sv	2026-12-20 22:00:46.479760572 +0000
@@ -235,6 +235,7 @@
   // A core reset clears the datapath at once, and the samples in flight are lost.
   always @(negedge core_rst_n) begin
     if (model != null) datapath_clear();
+    if (strobes != null) strobes.reset_width();
     #0.01;
     if (armed) begin
       if (rx_tready !== 1'b0) report_error("rx_tready not low at once in a core reset");
@@ -275,6 +276,34 @@
     if (model != null && armed) monitor_cycle();
   end
 
+  // Every stretch that no reset, BIST entry or memory clear cuts runs for
+  // the width last written, whatever the model predicts for the carrier.
+  // A fall is judged one cycle later, when rx_tready shows whether a BIST
+  // entry cut the stretch.
+  int strobe_run  [CARRIERS];
+  int fallen_run  [CARRIERS];
+  int run_lengths [CARRIERS][9];
+
+  always @(negedge core_clk) begin
+    if (model != null && armed) begin
+      for (int c = 0; c < CARRIERS; c++) begin
+        if (fallen_run[c] > 0 && rx_tready === 1'b1 && core_rst_n === 1'b1) begin
+          if (fallen_run[c] <= 8) run_lengths[c][fallen_run[c]]++;
+          assert (strobes.width_allowed(fallen_run[c], cycle))
+          else report_error($sformatf("carrier %0d frame strobe high for %0d cycles up to cycle %0d, STROBE_WIDTH gives %0d",
+                                      c, fallen_run[c], cycle - 1, strobes.width_after));
+        end
+        fallen_run[c] = 0;
+        if (frame_strobe[c] === 1'b1) begin
+          strobe_run[c]++;
+        end else begin
+          if (rx_tready === 1'b1 && core_rst_n === 1'b1) fallen_run[c] = strobe_run[c];
+          strobe_run[c] = 0;
+        end
+      end
+    end
+  end
+
   function automatic void monitor_cycle();
     bit          accepted;
     bit          transfer;
@@ -293,9 +322,11 @@
       draining         = 1;
       drop_cycle       = cycle;
       transmit.running = 0;
+      if (frame_strobe !== 6'b0) report_error($sformatf("frame strobes %b in the cycle in which rx_tready fell", frame_strobe));
       if (!bist_requested) report_error("rx_tready fell with no reset or BIST");
       else if (cycle - bist_request_cycle > 6) report_error($sformatf("rx_tready fell %0d cycles after mbist_en", cycle - bist_request_cycle));
     end
+    if (draining && cycle != drop_cycle && frame_strobe !== 6'b0) report_error("frame strobes high after rx_tready fell");
     if (draining && (tx_tvalid === 1'b0 || cycle - drop_cycle > 2)) begin
       if (tx_tvalid !== 1'b0) report_error("tx_tvalid still high two cycles after rx_tready fell");
       datapath_clear();
@@ -392,8 +423,11 @@
     end
   endfunction
 
+  longint unlock_strobe_accept [CARRIERS];
+
   function automatic void accept_sample(int carrier, logic [31:0] data);
     int ambiguities;
+    int unlocks;
     accepted_total++;
     if (first_accept_cycle < 0) first_accept_cycle = cycle;
     last_accept_cycle = cycle;
@@ -402,7 +436,9 @@
       return;
     end
     ambiguities = model.ambiguities;
+    unlocks     = model.unlocks_seen[carrier];
     model.process(carrier, data);
+    if (model.unlocks_seen[carrier] != unlocks && model.strobe && !model.strobe_uncertain) unlock_strobe_accept[carrier] = cycle;
     if (model.ambiguities != ambiguities) report_note($sformatf("stimulus ambiguity, %s", model.ambiguity_text));
     if (model.data_exact[carrier]) begin
       transmit.add_outputs(carrier, cycle, model.outputs, model.output_word);
@@ -412,7 +448,7 @@
     end
     if (!model.sync_exact[carrier]) strobes.ignored[carrier] = 1;
     if (model.decimated && model.sync_exact[carrier] && (model.strobe || model.strobe_uncertain)) begin
-      strobes.expect_strobe(carrier, cycle, model.strobe_uncertain);
+      strobes.expect_strobe(carrier, cycle, model.strobe_uncertain, model.strobe_cycles);
     end
     if (model.state_changed) model_change_cycle[carrier] = cycle;
   endfunction
@@ -560,8 +596,10 @@
   // ==========================================================================
 
   task automatic config_write(int address, logic [31:0] value);
+    if (address == REG_STROBE_OFFSET) strobes.width_write_begin(cycle, model.strobe_width + 1, int'(value[18:16]) + 1);
     reg_write(address, value);
     config_apply(address, value);
+    if (address == REG_STROBE_OFFSET) strobes.width_write_end(cycle);
   endtask
 
   function automatic void config_apply(int address, logic [31:0] value);
@@ -570,7 +608,7 @@
       REG_CONTROL:       model.write_control(int'(value));
       REG_THRESHOLD:     model.threshold     = int'(value[7:0]);
       REG_HALF_FRAME:    model.half_frame    = int'(value[12:0]);
-      REG_STROBE_OFFSET: model.strobe_offset = int'(value[12:0]);
+      REG_STROBE_OFFSET: model.write_strobe_offset(int'(value));
       REG_DECIM_SHIFT:   model.decim_shift   = int'(value[4:0]);
       REG_FILL_TARGET: begin
         model.fill_target    = int'(value[7:0]);
@@ -996,6 +1034,46 @@
     end while (!done);
   endtask
 
+  // ==========================================================================
+  // Strobe stretches placed against other events
+  // ==========================================================================
+
+  // true when the carrier's next sample gives a certain frame strobe
+  function automatic bit strobe_sample_next(int c);
+    return model.locked[c] && model.previous_locked[c] && model.count[c] == 15 &&
+           model.decimated_count[c] == model.boundary[c] && model.previous_boundary[c] == model.boundary[c] &&
+           model.sync_exact[c] && !strobes.ignored[c] && pending_of(c) == 0;
+  endfunction
+
+  // The first carrier whose next sample gives a strobe is held, so that the
+  // bench can send that sample in a cycle of its choice.
+  task automatic hold_strobe_sample(output int held);
+    longint start;
+    start = cycle;
+    held  = -1;
+    forever begin
+      for (int c = 0; c < CARRIERS; c++) if (held < 0 && strobe_sample_next(c)) held = c;
+      if (held >= 0) break;
+      if (cycle - start > 40000) begin
+        report_error("stimulus: no carrier came to a strobe sample in 40000 cycles");
+        return;
+      end
+      wait_cycles(1);
+    end
+    traffic.paused[held] = 1;
+  endtask
+
+  function automatic void release_strobe_sample(int c);
+    offered_carrier.push_back(c);
+    offered_data.push_back(traffic.signal[c].next());
+    offered_tag.push_back(c[2:0]);
+  endfunction
+
+  task automatic wait_strobe_high(int c);
+    for (int k = 0; k < 60 && frame_strobe[c] !== 1'b1; k++) wait_cycles(1);
+    if (frame_strobe[c] !== 1'b1) report_error($sformatf("stimulus: carrier %0d strobe did not rise within 60 cycles of its sample", c));
+  endtask
+
   task automatic test_acquire();
     int half = SHORT_HALF_FRAME;
     logic [31:0] freq;
@@ -1023,6 +1101,13 @@
     end
     check_all_carriers();
 
+    // Strobes of two cycles from here. The boundary moves to the window's
+    // last result, so that carrier 4 unlocks on the sample of its own strobe.
+    report_note("strobe widths: 1 cycle from reset, then 8, 2 and 7");
+    quiet_begin();
+    config_write(REG_STROBE_OFFSET, 32'h0000_0008);
+    quiet_end();
+
     // tracked peaks, with carrier 0 drifting eight samples earlier each time
     // and carrier 3 eight samples later, to the edges of the window
     wait_results(half + 112);
@@ -1030,6 +1115,9 @@
     wait_results(2 * half + 112);
     check_all_carriers();
     if (model.timing_error[0] != -8 || model.timing_error[3] != 8) report_error("stimulus: carriers 0 and 3 do not drift in the model");
+    for (int c = 0; c < CARRIERS; c++) begin
+      if (run_lengths[c][1] == 0) report_error($sformatf("carrier %0d gave no strobe of one cycle at the reset value of STROBE_WIDTH", c));
+    end
 
     // frequency loop closed: the word steps toward the residual offset
     for (int c = 0; c < CARRIERS; c++) begin
@@ -1038,6 +1126,12 @@
     end
     quiet_begin();
     config_write(REG_CONTROL, TIMING_LOOP_EN | FREQ_LOOP_EN);
+    config_write(REG_STROBE_OFFSET, 32'h0007_0008);
+    quiet_end();
+
+    wait_results(3 * half + 112);
+    quiet_begin();
+    config_write(REG_STROBE_OFFSET, 32'h0001_0008);
     quiet_end();
 
     // carrier 4 lost its PSS after two: still locked after three misses,
@@ -1045,6 +1139,9 @@
     wait_results(4 * half + 112);
     if (model.locked[4] != 1 || model.miss_count[4] != 3) report_error("stimulus: carrier 4 has not missed three peaks in the model");
     check_carrier(4, 1);
+    quiet_begin();
+    config_write(REG_STROBE_OFFSET, 32'h0006_0008);
+    quiet_end();
     wait_results(6 * half + 112);
     if (model.unlocks_seen[4] != 1 || model.locked[4]) report_error("stimulus: carrier 4 did not unlock in the model");
     check_carrier(4, 1);
@@ -1061,9 +1158,32 @@
     for (int c = 0; c < CARRIERS; c++) begin
       if (strobes.seen[c] == 0 && c != 4) report_error($sformatf("carrier %0d gave no frame strobe", c));
     end
+
+    // each width on several carriers
+    foreach (acquire_widths[i]) begin
+      int carriers;
+      carriers = 0;
+      for (int c = 0; c < CARRIERS; c++) if (run_lengths[c][acquire_widths[i]] > 0) carriers++;
+      report_note($sformatf("stretches of %0d cycles on %0d carriers", acquire_widths[i], carriers));
+      if (carriers < 3) report_error($sformatf("stretches of %0d cycles seen on %0d carriers, expected 3 or more", acquire_widths[i], carriers));
+    end
+
+    // The unlocking result belongs to the strobe's own sample and arrives
+    // after the strobe started. The stretch still runs its 7 cycles.
+    if (unlock_strobe_accept[4] < 0) begin
+      report_error("stimulus: carrier 4 did not unlock on the sample of a strobe");
+    end else begin
+      report_note($sformatf("carrier 4 unlocked on the sample accepted in cycle %0d, its strobe rose in cycle %0d for %0d cycles",
+                            unlock_strobe_accept[4], strobes.last_rise[4], strobes.last_length[4]));
+      if (strobes.last_rise[4] != unlock_strobe_accept[4] + strobes.delay || strobes.last_length[4] != 7) begin
+        report_error("carrier 4 strobe at its unlock did not run 7 cycles");
+      end
+    end
     final_events();
   endtask
 
+  int acquire_widths [4] = '{1, 2, 8, 7};
+
   // ==========================================================================
   // Run: correlator queue under the review's burst
   // ==========================================================================
@@ -1247,6 +1367,116 @@
     start_traffic(TRAFFIC_NOMINAL);
   endtask
 
+  // Writes of STROBE_WIDTH against one carrier's strobe, which rises from
+  // before the access to after the write has landed. A stretch that the
+  // write lands in keeps the width it started with, and later strobes take
+  // the new one. Widths alternate between 8 and 3 cycles.
+  task automatic strobe_write_sweep();
+    int widths [2] = '{8, 3};
+    int held;
+    int rises;
+    int lead;
+    longint offset;
+    longint kept_last;
+    longint taken_first;
+    longint kept_offset [$];
+    int     kept_width  [$];
+    bit     landed;
+    report_note("STROBE_WIDTH written during stretches");
+    config_write(REG_STROBE_OFFSET, 32'h0007_0040);
+    hold_strobe_sample(held);
+    if (held < 0) return;
+    release_strobe_sample(held);
+    wait_strobe_high(held);
+    wait_cycles(10);
+    traffic.paused[held] = 0;
+    if (strobes.delay < 0) begin
+      report_error("stimulus: no frame strobe before the write sweep");
+      return;
+    end
+    kept_last   = -100;
+    taken_first = 100;
+    for (int k = 0; k < 5; k++) begin
+      hold_strobe_sample(held);
+      if (held < 0) return;
+      rises = strobes.rises[held];
+      release_strobe_sample(held);
+      lead = strobes.delay - 3 * k + 1;
+      if (lead > 0) wait_cycles(lead);
+      config_write(REG_STROBE_OFFSET, {13'd0, 3'(widths[(k + 1) % 2] - 1), 3'd0, 13'd64});
+      for (int t = 0; t < 60 && (strobes.rises[held] == rises || strobes.stretch_length[held] != 0); t++) wait_cycles(1);
+      traffic.paused[held] = 0;
+      if (strobes.rises[held] == rises) begin
+        report_error($sformatf("carrier %0d strobe not seen in the write sweep", held));
+        continue;
+      end
+      offset = strobes.last_rise[held] - apb_start_cycle;
+      report_note($sformatf("carrier %0d strobe rose %0d cycles after the write's setup cycle and ran %0d cycles (width %0d before the write, %0d after)",
+                            held, offset, strobes.last_length[held], widths[k % 2], widths[(k + 1) % 2]));
+      if (strobes.last_length[held] == widths[k % 2]) begin
+        if (offset > kept_last) kept_last = offset;
+        kept_offset.push_back(offset);
+        kept_width.push_back(widths[k % 2]);
+      end else if (offset < taken_first) begin
+        taken_first = offset;
+      end
+    end
+
+    // The write landed after the last kept start and by the first taken
+    // one, so it fell inside every kept stretch that lasted past that.
+    landed = 0;
+    foreach (kept_offset[i]) begin
+      if (!landed && kept_offset[i] < taken_first && taken_first - kept_offset[i] < kept_width[i]) begin
+        landed = 1;
+        report_note($sformatf("the write landed inside the %0d-cycle stretch that rose %0d cycles after the setup, which kept its width",
+                              kept_width[i], kept_offset[i]));
+      end
+    end
+    if (kept_last > taken_first + 1) report_error($sformatf("a strobe rising %0d cycles after the setup kept the old width, one at %0d took the new", kept_last, taken_first));
+    else if (!landed) report_error($sformatf("no write landed inside a stretch: kept up to %0d, taken from %0d", kept_last, taken_first));
+  endtask
+
+  // core reset in the third cycle of a stretch of eight, then the register
+  // read and written from the first cycle after the reset
+  task automatic strobe_core_reset();
+    int held;
+    int seen_before;
+    logic [31:0] rdata;
+    bit slverr;
+    bit completed;
+    report_note("core reset during a stretch");
+    config_write(REG_STROBE_OFFSET, 32'h0007_0040);
+    hold_strobe_sample(held);
+    if (held < 0) return;
+    release_strobe_sample(held);
+    wait_strobe_high(held);
+    wait_cycles(2);
+    if (frame_strobe[held] !== 1'b1) report_error($sformatf("stimulus: carrier %0d stretch not running at the core reset", held));
+    #1.0;
+    core_rst_n = 1'b0;
+    forget_events();
+    #0.01;
+    if (frame_strobe !== 6'b0) report_error($sformatf("frame strobes %b at once in a core reset during a stretch", frame_strobe));
+    #(5.0 * core_period);
+    core_rst_n = 1'b1;
+    traffic.paused[held] = 0;
+    model.reset_registers();
+    model.clear();
+    seen_before = strobes.seen[0] + strobes.seen[1] + strobes.seen[2] + strobes.seen[3] + strobes.seen[4] + strobes.seen[5];
+    apb_access(0, REG_STROBE_OFFSET, 0, rdata, slverr, completed);
+    if (!completed || !slverr) report_error("STROBE_OFFSET read in the first cycle after a core reset not answered with PSLVERR");
+    apb_access(1, REG_STROBE_OFFSET, 32'h0005_1234, rdata, slverr, completed);
+    if (!completed || !slverr) report_error("STROBE_OFFSET write in the memory clear not answered with PSLVERR");
+    wait_running(400);
+    wait_clear_seen();
+    reg_expect(REG_STROBE_OFFSET, 32'h0000_0E30, "STROBE_OFFSET after a core reset and a write in the memory clear");
+    restart_open_loop();
+    wait_primed(6'h3F, 3000);
+    if (strobes.seen[0] + strobes.seen[1] + strobes.seen[2] + strobes.seen[3] + strobes.seen[4] + strobes.seen[5] != seen_before) begin
+      report_error("frame strobe after a core reset that cut a stretch");
+    end
+  endtask
+
   task automatic test_core_reset();
     reset_case_t cases [$];
     logic [31:0] rdata;
@@ -1265,6 +1495,8 @@
     restart_open_loop();
     wait_locked(6'h3F, 20000);
     check_all_carriers();
+    strobe_write_sweep();
+    strobe_core_reset();
     reset_cases(cases);
     foreach (cases[i]) begin
       wait_cycles(300);
@@ -1389,6 +1621,26 @@
       reg_expect(REG_CONTROL, 32'h0, "CONTROL after an APB reset");
       reg_expect(carrier_register(3, REG_FREQ_INIT), 'h4000, "FREQ_INIT after an APB reset");
     end
+
+    // STROBE_WIDTH over APB resets: a read, then a write, in the first cycle after each
+    report_note("STROBE_WIDTH across APB resets");
+    config_write(REG_STROBE_OFFSET, 32'h0005_0E30);
+    @(negedge apb_clk);
+    #4.1;
+    apb_rst_n = 1'b0;
+    #45.0;
+    apb_rst_n = 1'b1;
+    apb_access(0, REG_STROBE_OFFSET, 0, value, slverr, completed);
+    if (!completed || slverr) report_error("STROBE_OFFSET read in the first cycle after an APB reset not served");
+    else if (value !== 32'h0005_0E30) report_error($sformatf("STROBE_OFFSET reads %08h after an APB reset, expected 00050e30", value));
+    @(negedge apb_clk);
+    #7.3;
+    apb_rst_n = 1'b0;
+    #45.0;
+    apb_rst_n = 1'b1;
+    config_write(REG_STROBE_OFFSET, 32'h0002_0E30);
+    reg_expect(REG_STROBE_OFFSET, 32'h0002_0E30, "STROBE_OFFSET written in the first cycle after an APB reset");
+
     if (restarts != restarts_before) report_error("the datapath restarted during APB resets");
     wait_cycles(500);
     for (int c = 0; c < CARRIERS; c++) check_carrier(c, 1);
@@ -1409,6 +1661,43 @@
     end
   endtask
 
+  // BIST entry in a stretch of eight: the strobe falls with rx_tready, and
+  // none rises again after the exit's memory clear
+  task automatic strobe_bist_entry();
+    int held;
+    int seen_before;
+    int restarts_before;
+    longint rise;
+    report_note("BIST entry during a stretch");
+    config_write(REG_STROBE_OFFSET, 32'h0007_0040);
+    hold_strobe_sample(held);
+    if (held < 0) return;
+    release_strobe_sample(held);
+    wait_strobe_high(held);
+    rise = cycle;
+    restarts_before = restarts;
+    bist_request(1, 1.21);
+    for (int k = 0; k < 12 && datapath_running; k++) wait_cycles(1);
+    if (datapath_running) report_error("rx_tready still high 12 cycles after mbist_en");
+    else if (drop_cycle - rise >= 8) report_error($sformatf("stimulus: ports dropped %0d cycles after the strobe rose, after its stretch", drop_cycle - rise));
+    else report_note($sformatf("carrier %0d strobe rose in cycle %0d, ports dropped in cycle %0d", held, rise, drop_cycle));
+    seen_before = strobes.seen[0] + strobes.seen[1] + strobes.seen[2] + strobes.seen[3] + strobes.seen[4] + strobes.seen[5];
+    wait_cycles(3);
+    bist_request(0, 0.83);
+    wait_cycles(30);
+    bist_requested = 0;
+    traffic.paused[held] = 0;
+    wait_running(600);
+    wait_clear_seen();
+    if (restarts != restarts_before + 1) report_error("BIST entry during a stretch did not restart the datapath once");
+    reg_expect(REG_STROBE_OFFSET, 32'h0007_0040, "STROBE_OFFSET after BIST");
+    start_traffic(TRAFFIC_NOMINAL);
+    wait_primed(6'h3F, 3000);
+    if (strobes.seen[0] + strobes.seen[1] + strobes.seen[2] + strobes.seen[3] + strobes.seen[4] + strobes.seen[5] != seen_before) begin
+      report_error("frame strobe after a BIST entry that cut a stretch");
+    end
+  endtask
+
   task automatic test_mbist();
     localparam int BIST_DONE_EDGE = 2570;
     logic [31:0] value;
@@ -1439,6 +1728,7 @@
     if (!expect_tag_error) report_error("no sample with a bad tag was accepted");
     check_events(32'h0000_0002, 0);
     reg_expect(REG_BIST, 32'h0, "BIST before any BIST");
+    strobe_bist_entry();
 
     // full march
     bist_request(1, 1.37);
@@ -1600,7 +1890,15 @@
     config_write(REG_HALF_FRAME, 32'hFFFF_E080);
     reg_expect(REG_HALF_FRAME, 128, "half_FRAME");
     config_write(REG_STROBE_OFFSET, 32'hA5A5_B555);
-    reg_expect(REG_STROBE_OFFSET, 32'h1555, "STROBE_OFFSET");
+    reg_expect(REG_STROBE_OFFSET, 32'h0005_1555, "STROBE_OFFSET");
+
+    // every STROBE_WIDTH, written together with the offset
+    for (int w = 0; w < 8; w++) begin
+      config_write(REG_STROBE_OFFSET, 32'hFFF8_E000 | (w << 16) | (32'h0101 * w + 3));
+      reg_expect(REG_STROBE_OFFSET, (w << 16) | (32'h0101 * w + 3), "STROBE_OFFSET with STROBE_WIDTH");
+    end
+    config_write(REG_STROBE_OFFSET, 32'h0000_0ABC);
+    reg_expect(REG_STROBE_OFFSET, 32'h0000_0ABC, "STROBE_OFFSET written without STROBE_WIDTH");
     config_write(REG_DECIM_SHIFT, 32'hFFFF_FFF8);
     reg_expect(REG_DECIM_SHIFT, 24, "DECIM_SHIFT");
     config_write(REG_DECIM_SHIFT, 32'h0000_0010);
@@ -2062,7 +2360,11 @@
     mbist_en           = 1'b0;
     forget_events();
     for (int c = 0; c < CARRIERS; c++) begin
-      model_change_cycle[c] = 0;
+      model_change_cycle[c]   = 0;
+      unlock_strobe_accept[c] = -1;
+      strobe_run[c]           = 0;
+      fallen_run[c]           = 0;
+      for (int w = 0; w < 9; w++) run_lengths[c][w] = 0;
     end
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     build_tables();
diff -ruN a/tb/carrier_sync_tb_pkg.sv b/tb/carrier_sync_tb_pkg.sv
--- a/tb/carrier_sync_tb_pkg.sv	2026-12-20 22:00:46.474968340 +0000
+++ b/tb/carrier_sync_tb_pkg.sv	2026-12-20 22:00:46.479616815 +0000
@@ -406,6 +406,7 @@
     longint      transfer_cycle  [$];
     longint      strobe_cycle    [$];
     bit          strobe_optional [$];
+    int          strobe_width    [$];
 
     function void clear_words();
       expected_word.delete();
@@ -432,16 +433,19 @@
     function void clear_strobes();
       strobe_cycle.delete();
       strobe_optional.delete();
+      strobe_width.delete();
     endfunction
 
-    function void push_strobe(longint cycle, bit optional);
+    function void push_strobe(longint cycle, bit optional, int width);
       strobe_cycle.push_back(cycle);
       strobe_optional.push_back(optional);
+      strobe_width.push_back(width);
     endfunction
 
     function void pop_strobe();
       void'(strobe_cycle.pop_front());
       void'(strobe_optional.pop_front());
+      void'(strobe_width.pop_front());
     endfunction
   endclass
 
@@ -780,28 +784,121 @@
     int     delay;
     int     seen [CARRIERS];
 
+    // stretch in progress: cycles high so far and the lengths it may have
+    int     stretch_length [CARRIERS];
+    int     stretch_short  [CARRIERS];
+    int     stretch_long   [CARRIERS];
+    longint stretch_rise   [CARRIERS];
+    string  early_fall     [CARRIERS];
+
+    // finished stretches
+    int     rises          [CARRIERS];
+    longint last_rise      [CARRIERS];
+    int     last_length    [CARRIERS];
+    int     full_stretches [CARRIERS][9];
+
+    // A write of STROBE_WIDTH is in flight from write_first to write_last.
+    // A strobe that starts in between may take either width.
+    bit     write_known;
+    longint write_first;
+    longint write_last;
+    int     width_before;
+    int     width_after;
+
     function new();
       delay = -1;
       for (int c = 0; c < CARRIERS; c++) begin
         record[c] = new();
         seen[c]   = 0;
-      end
+        rises[c]  = 0;
+        last_rise[c]   = -1;
+        last_length[c] = 0;
+        for (int w = 0; w < 9; w++) full_stretches[c][w] = 0;
+      end
+      write_known  = 0;
+      width_before = 1;
+      width_after  = 1;
       clear();
     endfunction
 
     function void clear();
       for (int c = 0; c < CARRIERS; c++) begin
         record[c].clear_strobes();
-        ignored[c] = 0;
+        ignored[c]        = 0;
+        stretch_length[c] = 0;
+        early_fall[c]     = "";
+      end
+    endfunction
+
+    // the core reset returns STROBE_WIDTH to one cycle
+    function void reset_width();
+      write_known  = 0;
+      width_before = 1;
+      width_after  = 1;
+    endfunction
+
+    function void width_write_begin(longint cycle, int old_width, int new_width);
+      write_known  = 1;
+      write_first  = cycle;
+      write_last   = 64'h7FFF_FFFF_FFFF_FFFF;
+      width_before = old_width;
+      width_after  = new_width;
+    endfunction
+
+    function void width_write_end(longint cycle);
+      write_last = cycle;
+    endfunction
+
+    // lengths that a stretch rising in this cycle may have
+    function void stretch_bounds(int c, longint rise, output int low, output int high);
+      longint start;
+      low   = record[c].strobe_width[0];
+      high  = low;
+      start = rise - 1;
+      if (write_known && start >= write_first) begin
+        if (start > write_last) begin
+          low  = width_after;
+          high = width_after;
+        end else begin
+          low  = width_before < width_after ? width_before : width_after;
+          high = width_before < width_after ? width_after : width_before;
+        end
       end
     endfunction
 
-    function void expect_strobe(int c, longint accept_cycle, bit optional);
-      record[c].push_strobe(accept_cycle, optional);
+    // a stretch whose strobe fell in this cycle, independent of the model
+    function bit width_allowed(int length, longint cycle);
+      if (length == width_after) return 1;
+      return write_known && length == width_before && cycle - write_last <= 40;
+    endfunction
+
+    function void expect_strobe(int c, longint accept_cycle, bit optional, int width);
+      record[c].push_strobe(accept_cycle, optional, width);
+    endfunction
+
+    function void begin_stretch(int c, longint cycle);
+      int low;
+      int high;
+      stretch_bounds(c, cycle, low, high);
+      stretch_length[c] = 1;
+      stretch_short[c]  = low;
+      stretch_long[c]   = high;
+      stretch_rise[c]   = cycle;
+      rises[c]++;
+      last_rise[c] = cycle;
+      if (high == 1) end_stretch(c);
+    endfunction
+
+    function void end_stretch(int c);
+      last_length[c] = stretch_length[c];
+      full_stretches[c][stretch_length[c]]++;
+      stretch_length[c] = 0;
     endfunction
 
     function void step(longint cycle, logic [CARRIERS-1:0] strobes);
       for (int c = 0; c < CARRIERS; c++) begin
+        if (early_fall[c] != "") report_error(early_fall[c]);
+        early_fall[c] = "";
         while (record[c].strobe_cycle.size() > 0) begin
           longint limit;
           limit = record[c].strobe_cycle[0] + (delay >= 0 ? delay : 24);
@@ -811,6 +908,24 @@
           end
           record[c].pop_strobe();
         end
+
+        // a stretch runs on, high in every cycle until its width
+        if (stretch_length[c] > 0) begin
+          if (strobes[c] === 1'b1) begin
+            seen[c]++;
+            stretch_length[c]++;
+            if (stretch_length[c] == stretch_long[c]) end_stretch(c);
+            continue;
+          end
+          // The ports drop at BIST entry in this cycle or the next, so the
+          // error waits one cycle for rx_tready to fall.
+          if (stretch_length[c] != stretch_short[c]) begin
+            early_fall[c] = ($sformatf("carrier %0d frame strobe fell in cycle %0d after %0d of %0d cycles (rose in cycle %0d)",
+                                   c, cycle, stretch_length[c], stretch_long[c], stretch_rise[c]));
+          end
+          end_stretch(c);
+        end
+
         if (strobes[c] === 1'b1) begin
           seen[c]++;
           if (ignored[c]) begin
@@ -822,8 +937,10 @@
             if (delay < 0 && distance >= 1 && distance <= 24) begin
               delay = int'(distance);
               report_note($sformatf("frame strobe %0d cycles after the accept of the last input sample", delay));
+              begin_stretch(c, cycle);
               record[c].pop_strobe();
             end else if (distance == delay) begin
+              begin_stretch(c, cycle);
               record[c].pop_strobe();
             end else begin
               report_error($sformatf("carrier %0d frame strobe in cycle %0d, %0d cycles after the accept in cycle %0d (delay %0d)",
