// ----------------------------------------------------------------------------
// carrier_sync_tb.sv
// Self-checking top-level testbench of the carrier synchronizer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module carrier_sync_tb;

  import carrier_sync_model_pkg::*;
  import carrier_sync_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int REG_ID            = 'h000;
  localparam int REG_CONTROL       = 'h004;
  localparam int REG_THRESHOLD     = 'h008;
  localparam int REG_HALF_FRAME    = 'h00C;
  localparam int REG_STROBE_OFFSET = 'h010;
  localparam int REG_DECIM_SHIFT   = 'h014;
  localparam int REG_FILL_TARGET   = 'h018;
  localparam int REG_LOOP_GAIN     = 'h01C;
  localparam int REG_STATUS        = 'h020;
  localparam int REG_EVENTS        = 'h024;
  localparam int REG_BIST          = 'h028;
  localparam int REG_TX_SLOT_PERIOD = 'h02C;
  localparam int REG_FREQ_INIT     = 'h100;
  localparam int REG_RATIO_INIT    = 'h104;
  localparam int REG_FREQ          = 'h108;
  localparam int REG_RATIO         = 'h10C;
  localparam int REG_STATE         = 'h110;
  localparam int REG_TIMING        = 'h114;
  localparam int REG_METRIC        = 'h118;
  localparam int REG_FREQ_ERROR    = 'h11C;

  localparam logic [31:0] ID_VALUE = 32'h4353_0100;

  localparam int STROBE_OFFSET_RESET = 3633;

  localparam int FREQ_LOOP_EN   = 1;
  localparam int FILL_LOOP_EN   = 2;
  localparam int TIMING_LOOP_EN = 4;
  localparam int HOLD_ACQUIRE   = 8;

  localparam int SHORT_HALF_FRAME = 128;

  function automatic int carrier_register(int c, int offset);
    return offset + 'h20 * c;
  endfunction

  // UNLOCK_MISSES in CONTROL[6:4] holds the misses minus one
  function automatic int unlock_field(int misses);
    return ((misses - 1) & 7) << 4;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The core clock is given as an exact frequency in kHz (+core_khz). Each
  // edge is placed from its own count, so the mean period is exact although
  // one edge may be a picosecond early. A period alone, as the sign-off
  // command passes it, is taken to the nearest 100 kHz.
  longint core_khz;
  int     grade_period;
  real    core_period;
  logic   core_clk;
  logic   apb_clk;

  function automatic longint frequency_argument();
    longint khz;
    real    period;
    bit     has_period;
    khz = 0;
    has_period = $value$plusargs("period_ns=%f", period);
    void'($value$plusargs("core_khz=%d", khz));
    if (khz == 0) khz = has_period ? 100 * longint'($rtoi(1.0e4 / period + 0.5)) : 137500;
    return khz;
  endfunction

  initial begin
    longint edge_count;
    longint now_ps;
    longint next_ps;
    core_khz     = frequency_argument();
    grade_period = int'(core_khz / 20);
    core_period  = 1.0e6 / real'(core_khz);
    core_clk     = 1'b0;
    edge_count   = 0;
    now_ps       = 0;
    forever begin
      edge_count++;
      next_ps = edge_count * 64'd1_000_000_000 / (2 * core_khz);
      #(real'(next_ps - now_ps) / 1000.0);
      now_ps   = next_ps;
      core_clk = ~core_clk;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #3.1;
    forever #10.0 apb_clk = ~apb_clk;
  end

  // rate in M per second of a count over whole core cycles
  function automatic real rate_of(longint count, longint cycles);
    return real'(count) * real'(core_khz) / (real'(cycles) * 1000.0);
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        rx_tvalid;
  logic        rx_tready;
  logic [31:0] rx_tdata;
  logic [2:0]  rx_tuser;
  logic        tx_tvalid;
  logic        tx_tready;
  logic [31:0] tx_tdata;
  logic [2:0]  tx_tuser;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [5:0]  frame_strobe;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;

  carrier_sync dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (rx_tready),
    .rx_tdata     (rx_tdata),
    .rx_tuser     (rx_tuser),
    .tx_tvalid    (tx_tvalid),
    .tx_tready    (tx_tready),
    .tx_tdata     (tx_tdata),
    .tx_tuser     (tx_tuser),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .frame_strobe (frame_strobe),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (mbist_en),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string           test_name;
  bit              test_started;
  longint          cycle;
  sync_model       model;
  transmit_checker transmit;
  strobe_checker   strobes;
  traffic_source   traffic;

  // receive side
  int          offered_carrier [$];
  logic [31:0] offered_data    [$];
  logic [2:0]  offered_tag     [$];
  bit          traffic_enabled;
  longint      accepted_total;
  longint      first_accept_cycle;
  longint      last_accept_cycle;
  longint      stall_cycles;
  longint      model_change_cycle [CARRIERS];

  // datapath state seen at the ports
  bit          datapath_running;
  bit          draining;
  longint      drop_cycle;
  longint      ready_cycle;
  int          restarts;

  // transmit side
  bit          backpressure;
  int          backpressure_left;
  bit          tready_held_low;

  // expected sticky flags
  bit          expect_tag_error;
  bit          expect_underflow [CARRIERS];
  bit          allow_overflow   [CARRIERS];
  bit          expect_overflow  [CARRIERS];

  // memory BIST
  bit          bist_requested;
  bit          done_without_bist;
  longint      bist_request_cycle;
  longint      bist_done_cycle;

  random_source bench_random;

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic finish_run();
    if (model.ambiguities > 0) begin
      report_error($sformatf("the stimulus met %0d ambiguous cases of the loop controller, last: %s",
                             model.ambiguities, model.ambiguity_text));
    end
    $display("cycles %0d, samples accepted %0d, words sent %0d, words checked %0d, strobes %0d, errors %0d",
             cycle, accepted_total, transmit.transfers_total, transmit.words_checked,
             strobes.seen[0] + strobes.seen[1] + strobes.seen[2] + strobes.seen[3] + strobes.seen[4] + strobes.seen[5], error_count);
    $display("model locks %0d %0d %0d %0d %0d %0d, found peaks %0d %0d %0d %0d %0d %0d",
             model.locks_seen[0], model.locks_seen[1], model.locks_seen[2], model.locks_seen[3], model.locks_seen[4], model.locks_seen[5],
             model.peaks_seen[0], model.peaks_seen[1], model.peaks_seen[2], model.peaks_seen[3], model.peaks_seen[4], model.peaks_seen[5]);
    $display("slots judged %0d, slot period writes %0d, read latency %0d to %0d, priming delay %0d to %0d, transmit waits held %0d",
             transmit.slots_judged, transmit.period_changes, transmit.latency_low, transmit.latency_high,
             transmit.prime_delay_low, transmit.prime_delay_high, tx_waits_held);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  task automatic watchdog(real limit_ns);
    fork
      begin
        #(limit_ns);
        report_error($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
        finish_run();
      end
    join_none
  endtask

  task automatic wait_cycles(longint count);
    repeat (count) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Per-cycle monitor and drivers, all at the falling edge of core_clk
  // ==========================================================================

  always @(posedge core_clk) cycle <= cycle + 1;

  // A core reset clears the datapath at once, and the samples in flight are lost.
  always @(negedge core_rst_n) begin
    if (model != null) datapath_clear();
    if (strobes != null) strobes.reset_width();
    #0.01;
    if (armed) begin
      if (rx_tready !== 1'b0) report_error("rx_tready not low at once in a core reset");
      if (tx_tvalid !== 1'b0) report_error("tx_tvalid not low at once in a core reset");
      if (frame_strobe !== 6'b0) report_error("frame strobes not low at once in a core reset");
    end
  end

  function automatic void datapath_clear();
    model.clear();
    transmit.clear();
    strobes.clear();
    datapath_running = 0;
    draining         = 0;
    traffic_enabled  = 0;
    backpressure     = 0;
    offered_carrier.delete();
    offered_data.delete();
    offered_tag.delete();
    for (int c = 0; c < CARRIERS; c++) model_change_cycle[c] = cycle;
  endfunction

  function automatic void restart_checkers();
    for (int c = 0; c < CARRIERS; c++) begin
      transmit.check_data[c] = model.data_exact[c];
    end
    transmit.fill_target = model.fill_target;
    for (int c = 0; c < CARRIERS; c++) transmit.timing_known[c] = model.data_exact[c];
  endfunction

  // Outputs are judged only once the first reset has acted, since the
  // registers may start at any value.
  bit armed;
  bit idle_watched;

  // The strobes of the cycle before, since a BIST entry's clear ends every
  // stretch one cycle ahead of rx_tready
  logic [5:0] strobe_before;

  always @(negedge core_clk) begin
    current_cycle = cycle;
    if (model != null && armed) monitor_cycle();
    strobe_before = frame_strobe;
  end

  // Every stretch that no reset, BIST entry or memory clear cuts runs for
  // the width last written, whatever the model predicts for the carrier.
  // A fall is judged one cycle later, when rx_tready shows whether a BIST
  // entry cut the stretch.
  int strobe_run  [CARRIERS];
  int fallen_run  [CARRIERS];
  int run_lengths [CARRIERS][9];

  always @(negedge core_clk) begin
    if (model != null && armed) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (fallen_run[c] > 0 && rx_tready === 1'b1 && core_rst_n === 1'b1) begin
          if (fallen_run[c] <= 8) run_lengths[c][fallen_run[c]]++;
          assert (strobes.width_allowed(fallen_run[c], cycle))
          else report_error($sformatf("carrier %0d frame strobe high for %0d cycles up to cycle %0d, STROBE_WIDTH gives %0d",
                                      c, fallen_run[c], cycle - 1, strobes.width_after));
        end
        fallen_run[c] = 0;
        if (frame_strobe[c] === 1'b1) begin
          strobe_run[c]++;
        end else begin
          if (rx_tready === 1'b1 && core_rst_n === 1'b1) fallen_run[c] = strobe_run[c];
          strobe_run[c] = 0;
        end
      end
    end
  end

  // ==========================================================================
  // Transmit stream rule
  // ==========================================================================

  // Outside a core reset, a word that tx_tvalid presents without tx_tready
  // stays presented, with tx_tdata and tx_tuser unchanged, until it is
  // taken. It is judged at every rising edge of every run, BIST entry
  // included, and a core reset between two edges releases the word.
  bit          tx_waiting;
  bit          tx_reset_between;
  logic [34:0] tx_waiting_word;
  longint      tx_waits_held;
  int          stop_waits;
  int          stop_transfers;
  longint      stop_transfer_cycle;
  longint      free_drop_delay;

  always @(negedge core_rst_n) tx_reset_between = 1;

  always @(posedge core_clk) begin
    if (tx_waiting && !tx_reset_between && core_rst_n === 1'b1) begin
      tx_valid_held : assert (tx_tvalid === 1'b1 && {tx_tuser, tx_tdata} === tx_waiting_word)
      else report_error($sformatf("tx_tvalid %b with %0d:%08h withdrew or changed the presented word %0d:%08h before its transfer",
                                  tx_tvalid, tx_tuser, tx_tdata, tx_waiting_word[34:32], tx_waiting_word[31:0]));
      tx_waits_held++;
    end
    tx_waiting       = armed && core_rst_n === 1'b1 && tx_tvalid === 1'b1 && tx_tready !== 1'b1;
    tx_waiting_word  = {tx_tuser, tx_tdata};
    tx_reset_between = 0;
  end

  function automatic void monitor_cycle();
    bit          accepted;
    bit          transfer;
    int          carrier;
    logic [31:0] data;
    logic [2:0]  tag;

    // reset and drop
    if (core_rst_n !== 1'b1 && cycle > 2) begin
      if (rx_tready !== 1'b0) report_error("rx_tready high in a core reset");
      if (tx_tvalid !== 1'b0) report_error("tx_tvalid high in a core reset");
      if (frame_strobe !== 6'b0) report_error("frame strobes high in a core reset");
    end
    // At a BIST entry the transmit port stops first, and rx_tready, tx_tvalid
    // and the strobes drop together in the cycle after the stop ends.
    if (datapath_running && rx_tready !== 1'b1 && core_rst_n === 1'b1) begin
      datapath_running = 0;
      draining         = 1;
      drop_cycle       = cycle;
      transmit.running = 0;
      if (frame_strobe !== 6'b0) report_error($sformatf("frame strobes %b in the cycle in which rx_tready fell", frame_strobe));
      if (tx_tvalid !== 1'b0) report_error("tx_tvalid high in the cycle in which rx_tready fell");
      if (bist_requested && strobe_before !== 6'b0) begin
        report_error($sformatf("frame strobes %b in the last cycle before rx_tready fell at a BIST entry", strobe_before));
      end
      if (bist_requested && stop_waits == 0) begin
        if (free_drop_delay < 0) free_drop_delay = cycle - bist_request_cycle;
        else if (cycle - bist_request_cycle != free_drop_delay) begin
          report_error($sformatf("rx_tready fell %0d cycles after mbist_en with no transmit wait, %0d at an earlier entry", cycle - bist_request_cycle, free_drop_delay));
        end
      end
      if (!bist_requested) report_error("rx_tready fell with no reset or BIST");
      else if (cycle - bist_request_cycle > 6 + stop_waits) begin
        report_error($sformatf("rx_tready fell %0d cycles after mbist_en, with %0d cycles of transmit wait", cycle - bist_request_cycle, stop_waits));
      end
    end
    if (draining && cycle != drop_cycle && frame_strobe !== 6'b0) report_error("frame strobes high after rx_tready fell");
    if (draining) begin
      if (tx_tvalid !== 1'b0 && cycle != drop_cycle) report_error("tx_tvalid high after rx_tready fell");
      datapath_clear();
    end
    if (!datapath_running && !draining && rx_tready === 1'b1) begin
      datapath_running = 1;
      ready_cycle      = cycle;
      restarts++;
      transmit.start(cycle);
      restart_checkers();
    end
    if (idle_watched && !datapath_running && !draining) begin
      if (tx_tvalid !== 1'b0 || frame_strobe !== 6'b0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0 || (rx_tready !== 1'b0 && rx_tready !== 1'b1)) begin
        report_error($sformatf("control outputs in a reset or clear: rx_tready %b, tx_tvalid %b, frame_strobe %b, mbist_done %b, mbist_fail %b",
                               rx_tready, tx_tvalid, frame_strobe, mbist_done, mbist_fail));
      end
    end
    if (!datapath_running && !draining) begin
      if (tx_tvalid === 1'b1) report_error("tx_tvalid high while the datapath is not running");
      if (frame_strobe !== 6'b0 && core_rst_n === 1'b1) report_error("frame strobe while the datapath is not running");
    end
    if (rx_tready !== 1'b0 && rx_tready !== 1'b1 && core_rst_n === 1'b1 && restarts > 0) report_error("rx_tready unknown");

    // receive
    if (traffic_enabled && datapath_running) begin
      carrier = traffic.offer(cycle, data, tag);
      if (carrier >= 0) begin
        offered_carrier.push_back(carrier);
        offered_data.push_back(data);
        offered_tag.push_back(tag);
      end
    end
    accepted = 0;
    if (offered_carrier.size() > 0) begin
      rx_tvalid = 1'b1;
      rx_tdata  = offered_data[0];
      rx_tuser  = offered_tag[0];
      accepted  = rx_tready === 1'b1;
      if (!accepted && first_accept_cycle >= 0) stall_cycles++;
    end else begin
      rx_tvalid = 1'b0;
      rx_tdata  = bench_random.next();
      rx_tuser  = bench_random.range(0, 7);
    end
    if (accepted) begin
      accept_sample(offered_carrier[0], offered_data[0]);
      void'(offered_carrier.pop_front());
      void'(offered_data.pop_front());
      void'(offered_tag.pop_front());
    end

    // transmit
    if (backpressure && transmit.locked) begin
      if (backpressure_left > 0) begin
        backpressure_left--;
        tx_tready = 1'b0;
      end else if (bench_random.range(0, 47) == 0) begin
        backpressure_left = bench_random.range(0, 11);
        tx_tready = 1'b0;
      end else begin
        tx_tready = 1'b1;
      end
    end else begin
      tx_tready = 1'b1;
    end
    if (tready_held_low) tx_tready = 1'b0;
    if (cycle >= stall_from && cycle <= stall_to) tx_tready = 1'b0;
    if (tx_tvalid !== 1'b0 && tx_tvalid !== 1'b1 && core_rst_n === 1'b1 && restarts > 0) report_error("tx_tvalid unknown");
    transfer = tx_tvalid === 1'b1 && tx_tready === 1'b1;
    if (bist_requested && datapath_running && tx_tvalid === 1'b1 && tx_tready !== 1'b1) stop_waits++;
    if (bist_requested && transfer) begin
      stop_transfers++;
      stop_transfer_cycle = cycle;
    end
    if (datapath_running || draining) begin
      int earlier [CARRIERS];
      for (int c = 0; c < CARRIERS; c++) earlier[c] = transmit.underflows[c];
      transmit.step(cycle, tx_tvalid === 1'b1, tx_tready === 1'b1, tx_tdata, int'(tx_tuser));
      for (int c = 0; c < CARRIERS; c++) begin
        if (transmit.underflows[c] != earlier[c]) expect_underflow[c] = 1;
      end
    end

    // frame strobes
    if (datapath_running) strobes.step(cycle, frame_strobe);

    // memory BIST status
    if (!bist_requested && mbist_done !== 1'b0 && restarts > 0) begin
      if (!done_without_bist) report_error("mbist_done high with no BIST");
      done_without_bist = 1;
    end else begin
      done_without_bist = 0;
    end
  endfunction

  longint unlock_strobe_accept [CARRIERS];

  // A carrier's samples are held back for this many cycles after one that
  // steps its frequency word, well past the close's decision, so that the
  // model knows the first sample of the new word.
  localparam int STEP_HOLD = 240;

  function automatic void accept_sample(int carrier, logic [31:0] data);
    int ambiguities;
    int unlocks;
    accepted_total++;
    if (first_accept_cycle < 0) first_accept_cycle = cycle;
    grid_accept(carrier);
    last_accept_cycle = cycle;
    if (carrier >= CARRIERS) begin
      expect_tag_error = 1;
      return;
    end
    ambiguities = model.ambiguities;
    unlocks     = model.unlocks_seen[carrier];
    if (cycle < traffic.hold_until[carrier]) begin
      model.sync_exact[carrier] = 0;
      model.data_exact[carrier] = 0;
    end
    model.process(carrier, data);
    if (model.stepped && model.steps_held) begin
      traffic.hold_until[carrier] = cycle + STEP_HOLD;
      for (int i = 1; i < offered_carrier.size(); i++) begin
        if (offered_carrier[i] == carrier) begin
          model.sync_exact[carrier] = 0;
          model.data_exact[carrier] = 0;
        end
      end
    end
    if (model.unlocks_seen[carrier] != unlocks && model.strobe && !model.strobe_uncertain) unlock_strobe_accept[carrier] = cycle;
    if (model.ambiguities != ambiguities) report_note($sformatf("stimulus ambiguity, %s", model.ambiguity_text));
    if (model.data_exact[carrier]) begin
      transmit.add_outputs(carrier, cycle, model.outputs, model.output_word);
    end else begin
      transmit.check_data[carrier]   = 0;
      transmit.timing_known[carrier] = 0;
    end
    if (!model.sync_exact[carrier]) strobes.ignored[carrier] = 1;
    if (model.decimated && model.sync_exact[carrier] && (model.strobe || model.strobe_uncertain)) begin
      strobes.expect_strobe(carrier, cycle, model.strobe_uncertain, model.strobe_cycles);
    end
    if (model.state_changed) model_change_cycle[carrier] = cycle;
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS, APB_WAIT, APB_DONE} apb_phase_t;

  apb_phase_t apb_phase;
  int         apb_wait_count;
  longint     apb_start_cycle;
  longint     apb_start_edge;
  bit         apb_master_reset;

  // The master is reset together with the bridge. A reset that ends between
  // two edges of apb_clk is remembered until the access sees it.
  always @(negedge apb_rst_n) begin
    apb_psel         = 1'b0;
    apb_penable      = 1'b0;
    apb_master_reset = 1;
  end

  always @(negedge apb_clk) begin
    if (armed && apb_rst_n === 1'b0 && apb_pready !== 1'b0) report_error("apb_pready high in an APB reset");
    if (idle_watched && $isunknown({apb_pready, apb_pslverr, apb_prdata})) report_error("APB response unknown");
  end

  // One process drives every access, so that its body is built once.
  bit          apb_request;
  bit          apb_request_write;
  int          apb_request_address;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_response_rdata;
  bit          apb_response_slverr;
  bit          apb_response_completed;

  initial begin
    apb_request = 0;
    forever begin
      wait (apb_request);
      apb_drive(apb_request_write, apb_request_address, apb_request_wdata,
                apb_response_rdata, apb_response_slverr, apb_response_completed);
      apb_request = 0;
    end
  end

  task automatic apb_access(input bit write, input int address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit completed);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_wdata   = wdata;
    apb_request         = 1;
    wait (!apb_request);
    rdata     = apb_response_rdata;
    slverr    = apb_response_slverr;
    completed = apb_response_completed;
  endtask

  task automatic apb_drive(input bit write, input int address, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit slverr, output bit completed);
    int waited;
    completed = 0;
    slverr    = 0;
    rdata     = 0;
    @(negedge apb_clk);
    apb_master_reset = 0;
    if (apb_rst_n !== 1'b1) return;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address[11:0];
    apb_pwdata  = write ? wdata : bench_random.next();
    apb_phase   = APB_SETUP;
    apb_start_cycle = cycle;
    apb_start_edge  = apb_edge_now();
    @(negedge apb_clk);
    if (apb_rst_n !== 1'b1 || apb_master_reset) begin
      apb_phase = APB_IDLE;
      return;
    end
    apb_penable = 1'b1;
    apb_phase   = APB_ACCESS;
    waited      = 0;
    forever begin
      if (apb_rst_n !== 1'b1 || apb_master_reset) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_phase   = APB_IDLE;
        return;
      end
      if (apb_pready === 1'b1) begin
        rdata     = apb_prdata;
        slverr    = apb_pslverr === 1'b1;
        completed = 1;
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) report_error("apb_pslverr unknown at completion");
        break;
      end
      if (apb_pready !== 1'b0) report_error("apb_pready unknown in an access");
      @(negedge apb_clk);
      waited++;
      apb_phase = APB_WAIT;
      if (waited > 400) begin
        report_error($sformatf("APB access to %03h not completed after %0d cycles", address, waited));
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_phase   = APB_IDLE;
        return;
      end
    end
    apb_wait_count = waited;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = bench_random.range(0, 1);
    apb_paddr   = bench_random.next();
    apb_pwdata  = bench_random.next();
    apb_phase   = APB_DONE;
  endtask

  task automatic reg_write(int address, logic [31:0] value);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_access(1, address, value, rdata, slverr, completed);
    if (!completed) report_error($sformatf("write of %03h not completed", address));
    else if (slverr) report_error($sformatf("write of %03h answered with PSLVERR", address));
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    bit slverr;
    bit completed;
    apb_access(0, address, 0, value, slverr, completed);
    if (!completed) report_error($sformatf("read of %03h not completed", address));
    else if (slverr) report_error($sformatf("read of %03h answered with PSLVERR", address));
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) report_error($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value, expected));
  endtask

  // ==========================================================================
  // Configuration, mirrored in the model
  // ==========================================================================

  task automatic config_write(int address, logic [31:0] value);
    if (address == REG_STROBE_OFFSET) strobes.width_write_begin(cycle, model.strobe_width + 1, int'(value[18:16]) + 1);
    if (address == REG_TX_SLOT_PERIOD) transmit.period_write_begin(int'(value[12:0]));
    reg_write(address, value);
    config_apply(address, value);
    if (address == REG_STROBE_OFFSET) strobes.width_write_end(cycle);
    if (address == REG_TX_SLOT_PERIOD) transmit.period_write_end(cycle, 1);
  endtask

  function automatic void config_apply(int address, logic [31:0] value);
    int c;
    case (address)
      REG_CONTROL:       model.write_control(int'(value));
      REG_THRESHOLD:     model.threshold     = int'(value[7:0]);
      REG_HALF_FRAME:    model.half_frame    = int'(value[12:0]);
      REG_STROBE_OFFSET: model.write_strobe_offset(int'(value));
      REG_DECIM_SHIFT:   model.decim_shift   = int'(value[4:0]);
      REG_FILL_TARGET: begin
        model.fill_target    = int'(value[7:0]);
        transmit.fill_target = int'(value[7:0]);
      end
      REG_LOOP_GAIN:     model.write_loop_gain(int'(value));
      REG_TX_SLOT_PERIOD: model.write_slot_period(int'(value));
      default: begin
        if (address >= 'h100 && address < 'h1C0) begin
          c = (address - 'h100) / 'h20;
          case ((address - 'h100) % 'h20)
            'h00: model.write_freq_init(c, int'(value));
            'h04: model.write_ratio_init(c, int'(value));
            default: ;
          endcase
        end
      end
    endcase
    for (int k = 0; k < CARRIERS; k++) begin
      if (!model.data_exact[k]) begin
        transmit.check_data[k]   = 0;
        transmit.timing_known[k] = 0;
      end else if (address == REG_CONTROL && model.samples[k] == 0) begin
        transmit.check_data[k]   = 1;
        transmit.timing_known[k] = 1;
      end
    end
  endfunction

  // Stop the receive stream at a round boundary and let the correlator and
  // loop controller drain, so that a setting of the synchronization branch
  // takes effect at a known sample.
  task automatic quiet_begin();
    traffic.stop_at_boundary = 1;
    wait_cycles(1);
    while (!traffic.at_boundary || offered_carrier.size() > 0) wait_cycles(1);
    wait_cycles(220);
  endtask

  task automatic quiet_end();
    wait_cycles(4);
    traffic.stop_at_boundary = 0;
  endtask

  // one carrier's input held while its own settings change
  task automatic carrier_pause(int c);
    traffic.paused[c] = 1;
    wait_cycles(1);
    while (pending_of(c) > 0) wait_cycles(1);
    wait_cycles(4);
  endtask

  task automatic carrier_resume(int c);
    wait_cycles(4);
    traffic.paused[c] = 0;
  endtask

  function automatic int pending_of(int c);
    int count;
    count = 0;
    foreach (offered_carrier[i]) if (offered_carrier[i] == c) count++;
    return count;
  endfunction

  // ==========================================================================
  // Resets and start of traffic
  // ==========================================================================

  // both resets, then the slot period of the clock
  task automatic reset_all();
    reset_both();
    start_period();
  endtask

  // Both resets overlap, so TX_SLOT_PERIOD returns to 6,875.
  task automatic reset_both();
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    wait_cycles(12);
    armed = 1;
    #1.3;
    apb_rst_n = 1'b1;
    wait_cycles(3);
    #2.1;
    core_rst_n = 1'b1;
    model.reset_both();
    model.clear();
    transmit.set_period(model.slot_period);
    traffic.pace(model.slot_period);
    wait_running(400);
    wait_clear_seen();
  endtask

  // TX_SLOT_PERIOD is written only where the clock needs another value than
  // the one that both resets give. The accumulator has then run for some
  // cycles at 6,875, so a core reset alone, which keeps the register,
  // starts it again from zero at the new period before any traffic.
  task automatic start_period();
    if (model.slot_period != grade_period) begin
      wait_clear_seen();
      config_write(REG_TX_SLOT_PERIOD, grade_period);
      restart_slots();
    end
    traffic.pace(model.slot_period);
  endtask

  // A core reset alone starts the slot accumulator again from zero, with
  // the period kept.
  task automatic restart_slots();
    #1.0;
    core_rst_n = 1'b0;
    #(5.0 * core_period);
    core_rst_n = 1'b1;
    model.reset_registers();
    model.clear();
    wait_running(400);
    wait_clear_seen();
  endtask

  task automatic wait_running(int limit);
    longint start;
    start = cycle;
    while (!datapath_running) begin
      wait_cycles(1);
      if (cycle - start > limit) begin
        report_error($sformatf("rx_tready not high %0d cycles after the datapath was released", limit));
        finish_run();
      end
    end
  endtask

  // The end of the memory clear reaches the APB side through a synchronizer,
  // so accesses are served a few apb_clk cycles after rx_tready rises.
  task automatic wait_clear_seen();
    repeat (4) @(negedge apb_clk);
  endtask

  task automatic start_traffic(traffic_mode_t mode);
    traffic.start(mode, cycle);
    traffic_enabled = 1;
  endtask

  task automatic wait_locked(int mask, int limit);
    longint start;
    bit all;
    start = cycle;
    do begin
      wait_cycles(10);
      all = 1;
      for (int c = 0; c < CARRIERS; c++) if (mask[c] && !model.locked[c]) all = 0;
      if (cycle - start > limit) begin
        report_error($sformatf("stimulus: carriers %02h not locked in the model after %0d cycles", mask, limit));
        return;
      end
    end while (!all);
    wait_cycles(400);
  endtask

  task automatic wait_primed(int mask, int limit);
    longint start;
    bit all;
    start = cycle;
    do begin
      wait_cycles(1);
      all = 1;
      for (int c = 0; c < CARRIERS; c++) if (mask[c] && !transmit.primed[c]) all = 0;
      if (!transmit.locked) all = 0;
      if (cycle - start > limit) begin
        report_error($sformatf("carriers %02h not primed after %0d cycles (%s)", mask, limit, transmit.describe()));
        return;
      end
    end while (!all);
  endtask

  // ==========================================================================
  // Register checks against the model
  // ==========================================================================

  // Reads one carrier's status and compares it with the model. The model
  // runs ahead of the design by the correlator's latency, so a read counts
  // only if the model has been still for 300 cycles around it.
  task automatic check_carrier(int c, bit check_sync);
    logic [31:0] state;
    logic [31:0] timing;
    logic [31:0] metric;
    logic [31:0] freq_error;
    logic [31:0] freq;
    logic [31:0] ratio;
    longint first;
    longint last;
    int low;
    int high;
    int fill;
    for (int attempt = 0; attempt < 6; attempt++) begin
      if (cycle - model_change_cycle[c] < 300) begin
        wait_cycles(300 - (cycle - model_change_cycle[c]));
        continue;
      end
      first = cycle;
      reg_read(carrier_register(c, REG_STATE), state);
      reg_read(carrier_register(c, REG_TIMING), timing);
      reg_read(carrier_register(c, REG_METRIC), metric);
      reg_read(carrier_register(c, REG_FREQ_ERROR), freq_error);
      reg_read(carrier_register(c, REG_FREQ), freq);
      reg_read(carrier_register(c, REG_RATIO), ratio);
      last = cycle;
      if (first - model_change_cycle[c] < 300) continue;
      if (check_sync && model.sync_exact[c]) begin
        if (state[0] !== model.locked[c]) report_error($sformatf("carrier %0d LOCKED %0d, model %0d", c, state[0], model.locked[c]));
        if (model.locked[c] && state[5:4] !== model.root[c][1:0]) report_error($sformatf("carrier %0d ROOT %0d, model %0d", c, state[5:4], model.root[c]));
        if (timing[12:0] !== model.peak_position[c][12:0]) report_error($sformatf("carrier %0d PEAK_POSITION %0d, model %0d", c, timing[12:0], model.peak_position[c]));
        if ($signed(timing[29:16]) != model.timing_error[c]) report_error($sformatf("carrier %0d TIMING_ERROR %0d, model %0d", c, $signed(timing[29:16]), model.timing_error[c]));
        if (timing[15:13] !== 3'b0 || timing[31:30] !== 2'b0) report_error($sformatf("carrier %0d TIMING reserved bits set: %08h", c, timing));
        if (metric !== 32'(model.peak_metric[c])) report_error($sformatf("carrier %0d METRIC %0d, model %0d", c, metric, model.peak_metric[c]));
        if (freq_error !== 32'(model.peak_freq_error[c])) report_error($sformatf("carrier %0d FREQ_ERROR %0d, model %0d", c, $signed(freq_error), model.peak_freq_error[c]));
      end
      if (model.sync_exact[c] && freq !== {8'h00, model.freq_word[c][23:0]}) report_error($sformatf("carrier %0d FREQ %06h, model %06h", c, freq, model.freq_word[c][23:0]));
      if (model.data_exact[c] && ratio !== {16'h0000, model.ratio_init[c][15:0]}) report_error($sformatf("carrier %0d RATIO %04h, model %04h", c, ratio, model.ratio_init[c][15:0]));
      if (state[3:2] !== 2'b0 || state[15:6] !== 10'b0 || state[31:25] !== 7'b0) report_error($sformatf("carrier %0d STATE reserved bits set: %08h", c, state));
      fill = int'(state[24:16]);
      if (transmit.timing_known[c] && transmit.locked) begin
        transmit.fill_bounds(c, first, last, low, high);
        if (fill < low - 1 || fill > high + 1) report_error($sformatf("carrier %0d FIFO_FILL %0d, expected %0d to %0d", c, fill, low, high));
      end
      if (transmit.locked && !transmit.blind && (transmit.primed_cycle[c] < first - 40) && (transmit.underflow_cycle[c] < first - 40) && state[1] !== transmit.primed[c]) begin
        report_error($sformatf("carrier %0d PRIMED %0d, transmit port shows %0d", c, state[1], transmit.primed[c]));
      end
      return;
    end
    report_error($sformatf("carrier %0d registers could not be read while the model was still", c));
  endtask

  task automatic check_events(logic [31:0] must, logic [31:0] may);
    logic [31:0] events;
    logic [31:0] expected;
    expected = must;
    reg_read(REG_EVENTS, events);
    if ((events & ~may) !== (expected & ~may)) begin
      report_error($sformatf("EVENTS reads %08h, expected %08h (don't care %08h)", events, expected, may));
    end
  endtask

  // events that the bench has seen cause for
  function automatic logic [31:0] expected_events();
    logic [31:0] value;
    value = 0;
    value[1] = expect_tag_error;
    for (int c = 0; c < CARRIERS; c++) begin
      value[8 + c]  = expect_overflow[c];
      value[16 + c] = expect_underflow[c];
    end
    return value;
  endfunction

  function automatic logic [31:0] allowed_events();
    logic [31:0] value;
    value = 0;
    for (int c = 0; c < CARRIERS; c++) value[8 + c] = allow_overflow[c] && !expect_overflow[c];
    return value;
  endfunction

  task automatic final_events();
    check_events(expected_events(), allowed_events());
  endtask

  task automatic clear_events(logic [31:0] bits);
    reg_write(REG_EVENTS, bits);
    if (bits[1]) expect_tag_error = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (bits[8 + c]) begin
        expect_overflow[c] = 0;
        allow_overflow[c]  = 0;
      end
      if (bits[16 + c]) expect_underflow[c] = 0;
    end
  endtask

  function automatic void forget_events();
    expect_tag_error = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      expect_underflow[c] = 0;
      expect_overflow[c]  = 0;
      allow_overflow[c]   = 0;
    end
  endfunction

  // ==========================================================================
  // Signals
  // ==========================================================================

  function automatic real cycles_of_hz(real hz);
    return hz / 15.36e6;
  endfunction

  function automatic int word_of_hz(real hz);
    return int'(hz / 15.36e6 * 16777216.0);
  endfunction

  function automatic void pss_signal(int c, int pss_root, longint first, int period, int count, real offset_hz);
    traffic.signal[c].noise_rms     = 300.0;
    traffic.signal[c].pss_rms       = 1200.0;
    traffic.signal[c].pss_root      = pss_root;
    traffic.signal[c].pss_first     = first;
    traffic.signal[c].pss_period    = period;
    traffic.signal[c].pss_count     = count;
    traffic.signal[c].offset_cycles = cycles_of_hz(offset_hz);
  endfunction

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  task automatic test_workload();
    longint window_cycles;
    longint accepted_start;
    longint sent_start;
    longint sent_carrier [CARRIERS];
    longint accepted_window;
    longint sent_window;
    real    window_start_ns;
    real    window_end_ns;
    real    rx_msps;
    real    tx_msps;
    logic [31:0] status;
    int     ratio_setting [CARRIERS] = '{200, -200, 0, 150, -97, 256};

    watchdog(400000.0);
    reset_all();
    config_write(REG_CONTROL, HOLD_ACQUIRE);
    config_write(REG_HALF_FRAME, 256);
    for (int c = 0; c < CARRIERS; c++) begin
      config_write(carrier_register(c, REG_FREQ_INIT), word_of_hz(1500.0 * (c - 2.5)));
      config_write(carrier_register(c, REG_RATIO_INIT), ratio_setting[c]);
      pss_signal(c, c % 3, 300 + 211 * c, 256 * 16, -1, 1200.0 - 450.0 * c);
      traffic.signal[c].noise_rms = 2000.0;
      traffic.signal[c].pss_rms   = 3000.0;
      traffic.signal[c].tone_rms  = 1500.0;
      traffic.signal[c].tone_cycles = 0.013 * (c + 1);
    end
    traffic.run_max = 16;
    start_traffic(TRAFFIC_NOMINAL);
    wait_primed(6'h3F, 3000);
    wait_cycles(500);

    // steady six-carrier window over whole slot periods
    window_cycles   = 3 * model.slot_period;
    accepted_start  = accepted_total;
    sent_start      = transmit.transfers_total;
    for (int c = 0; c < CARRIERS; c++) sent_carrier[c] = transmit.record[c].transfer_cycle.size();
    window_start_ns = $realtime;
    wait_cycles(window_cycles);
    window_end_ns   = $realtime;
    accepted_window = accepted_total - accepted_start;
    sent_window     = transmit.transfers_total - sent_start;
    for (int c = 0; c < CARRIERS; c++) begin
      longint count;
      count = transmit.record[c].transfer_cycle.size() - sent_carrier[c];
      if (count != 3 * 768) report_error($sformatf("carrier %0d sent %0d words in three slot periods, expected %0d", c, count, 3 * 768));
    end
    rx_msps = rate_of(accepted_window, window_cycles);
    tx_msps = rate_of(sent_window, window_cycles);

    // one sample per cycle
    start_traffic(TRAFFIC_FULL);
    wait_cycles(2200);
    start_traffic(TRAFFIC_NOMINAL);
    wait_cycles(100);
    for (int c = 0; c < CARRIERS; c++) check_carrier(c, 1);
    reg_read(REG_STATUS, status);
    if (status[13:8] !== 6'b0) report_error($sformatf("a carrier left acquisition: STATUS %08h", status));
    if (status[21:16] !== 6'h3F) report_error($sformatf("not every carrier primed: STATUS %08h", status));
    final_events();
    if (stall_cycles != 0) report_error($sformatf("%0d stall cycles", stall_cycles));
    // 92.16 Msps or more, exactly from the counts
    if (accepted_window * core_khz < 64'd92160 * window_cycles) report_error($sformatf("receive rate %0.4f Msps, under 92.16", rx_msps));
    if (sent_window * core_khz < 64'd92160 * window_cycles) report_error($sformatf("transmit rate %0.4f Msps, under 92.16", tx_msps));

    $display("FIGURE rx_msps %0.4f", rx_msps);
    $display("FIGURE tx_msps %0.4f", tx_msps);
    $display("FIGURE rx_stall_cycles %0d", stall_cycles);
    $display("FIGURE power_from_ns %0.1f", window_start_ns);
    $display("FIGURE power_to_ns %0.1f", window_end_ns);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Slot period
  // ==========================================================================

  // The period in use when a run tests one that no reset gives: the value
  // for 150 MHz, which a reset of one domain alone must keep.
  localparam int KEPT_PERIOD = 7500;

  // TX_SLOT_PERIOD written in mid-traffic, and the receive stream paced to
  // the new slot rate
  task automatic slot_period_write(logic [31:0] value);
    config_write(REG_TX_SLOT_PERIOD, value);
    traffic.pace(int'(value[12:0]));
  endtask

  function automatic longint transfers_of(int c);
    return transmit.record[c].transfer_cycle.size();
  endfunction

  // Every carrier primed and tx_tready high: each carrier sends 768 words
  // in each whole period, or one word in six cycles at 4,608 or less.
  task automatic check_slot_rate(int periods, string when);
    longint window;
    longint total;
    longint expected;
    int     period;
    longint first;
    period = model.slot_period;
    window = period > SLOT_STEP ? longint'(periods) * period : longint'(periods) * 6 * 400;
    expected = period > SLOT_STEP ? longint'(periods) * (SLOT_STEP / CARRIERS) : window / CARRIERS;
    first = cycle + 2;
    while (cycle < first + window + 2) wait_cycles(1);
    total = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      longint count;
      count = 0;
      foreach (transmit.record[c].transfer_cycle[i]) begin
        if (transmit.record[c].transfer_cycle[i] >= first && transmit.record[c].transfer_cycle[i] < first + window) count++;
      end
      total += count;
      if (count != expected) report_error($sformatf("carrier %0d sent %0d words in %0d cycles at TX_SLOT_PERIOD %0d %s, expected %0d",
                                                    c, count, window, period, when, expected));
    end
    report_note($sformatf("TX_SLOT_PERIOD %0d %s: %0d slots in %0d cycles, %0.4f M slots/s at %0d kHz",
                          period, when, total, window, rate_of(total, window), core_khz));
  endtask

  // An access in the first cycle after a reset ends
  task automatic first_access(bit write, int address, logic [31:0] value, output logic [31:0] rdata, output bit slverr);
    bit completed;
    apb_access(write, address, value, rdata, slverr, completed);
    if (!completed) report_error($sformatf("%s of %03h in the first cycle after a reset not completed", write ? "write" : "read", address));
  endtask

  // ==========================================================================
  // Run: open-loop datapath, every word against the model
  // ==========================================================================

  task automatic test_datapath();
    int freq_setting  [CARRIERS] = '{0, 'h012345, 'hFEDCBA, 'h7FFFFF, 'h800000, 'h400000};
    int ratio_setting [CARRIERS] = '{256, -256, 0, 1, -1, 100};

    watchdog(900000.0);
    reset_all();
    config_write(REG_CONTROL, unlock_field(4));
    config_write(REG_DECIM_SHIFT, 16);
    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
    config_write(REG_STROBE_OFFSET, 64);
    for (int c = 0; c < CARRIERS; c++) begin
      config_write(carrier_register(c, REG_FREQ_INIT), freq_setting[c]);
      config_write(carrier_register(c, REG_RATIO_INIT), ratio_setting[c]);
    end
    pss_signal(0, 1, 500, SHORT_HALF_FRAME * 16, -1, 900.0);
    traffic.signal[1].noise_rms  = 6000.0;
    traffic.signal[1].tone_rms   = 20000.0;
    traffic.signal[1].tone_cycles = 0.031;
    traffic.signal[2].full_scale = 1;
    traffic.signal[3].full_scale = 1;
    traffic.signal[4].noise_rms  = 200.0;
    traffic.signal[4].tone_rms   = 31000.0;
    traffic.signal[4].tone_cycles = -0.207;
    traffic.signal[5].noise_rms  = 9000.0;
    traffic.run_max = 24;
    traffic.tag_error_period = 97;
    start_traffic(TRAFFIC_NOMINAL);
    wait_primed(6'h3F, 3000);
    wait_cycles(3000);

    // transmit backpressure
    backpressure = 1;
    wait_cycles(5000);
    backpressure = 0;
    wait_cycles(300);

    // settings changed while the carrier's input is held
    carrier_pause(1);
    config_write(carrier_register(1, REG_FREQ_INIT), 'hF00001);
    config_write(carrier_register(1, REG_RATIO_INIT), 'hFF80);
    carrier_resume(1);
    carrier_pause(4);
    config_write(carrier_register(4, REG_FREQ_INIT), 'h000100);
    config_write(carrier_register(4, REG_RATIO_INIT), 255);
    carrier_resume(4);
    wait_cycles(2500);

    // one sample per cycle, with wraps and skips in same-carrier bursts
    traffic.run_max = 32;
    start_traffic(TRAFFIC_FULL);
    wait_cycles(1500);
    start_traffic(TRAFFIC_NOMINAL);
    wait_cycles(600);
    for (int c = 0; c < CARRIERS; c++) check_carrier(c, 1);
    if (traffic.tag_errors_sent == 0) report_error("no sample with a bad tag was sent");
    final_events();
    stall_sweep();
  endtask

  // ==========================================================================
  // Stalls of the transmit port counted in slots
  // ==========================================================================

  // Cycles in which tx_tready is held low, planned from the slot account
  longint stall_from = -1;
  longint stall_to   = -1;

  // tx_tready falls in the cycle after a slot and stays low while exactly
  // count slots come, then stays high for 400 cycles. Every slot of that
  // span, as the transmit checker's account gives it, must be served in it.
  task automatic stall_slots(int count);
    slot_account ahead;
    longint start;
    longint last;
    longint finish;
    longint slots;
    longint sent;
    int     seen;
    start = cycle;
    while (!transmit.locked || transmit.broken || transmit.write_open || transmit.backlog || transmit.owed_cycle.size() > 0) begin
      if (cycle - start > 3000) begin
        report_error($sformatf("the transmit checker lost the slot phase before a stall of %0d slots at TX_SLOT_PERIOD %0d", count, model.slot_period));
        return;
      end
      wait_cycles(1);
    end
    @(negedge core_clk);
    #0.01;
    ahead = transmit.account.copy();
    start = cycle;
    do start++; while (ahead.advance(start) < 0);
    last = start;
    seen = 0;
    while (seen < count) begin
      last++;
      if (ahead.advance(last) >= 0) seen++;
    end
    finish = last + 400;
    slots  = count;
    for (longint t = last + 1; t <= finish; t++) if (ahead.advance(t) >= 0) slots++;
    stall_from = start + 1;
    stall_to   = last;
    while (cycle <= finish + 1) wait_cycles(1);
    sent = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      foreach (transmit.record[c].transfer_cycle[i]) begin
        if (transmit.record[c].transfer_cycle[i] > start && transmit.record[c].transfer_cycle[i] <= finish) sent++;
      end
    end
    if (sent != slots) begin
      report_check($sformatf("tx_tready low for %0d slots at TX_SLOT_PERIOD %0d: %0d slots and %0d transfers up to 400 cycles after, %0d slots lost",
                             count, model.slot_period, slots, sent, slots - sent));
    end
  endtask

  // Stalls of 1 to 15 slots at the clock's period and at three others,
  // the receive stream paced to each
  task automatic stall_sweep();
    int periods [4] = '{6875, 7500, 8191, 6000};
    report_note("tx_tready low for 1 to 15 slots at four slot periods");
    quiet_signals();
    traffic.tag_error_period = 0;
    foreach (periods[i]) begin
      restart_slots();
      forget_events();
      config_write(REG_CONTROL, unlock_field(4));
      slot_period_write(periods[i]);
      start_traffic(TRAFFIC_NOMINAL);
      wait_primed(6'h3F, 3000);
      for (int count = 1; count <= 15; count++) stall_slots(count);
      final_events();
    end
    slot_period_write(grade_period);
  endtask

  // ==========================================================================
  // Core resets against the memory clear and BIST
  // ==========================================================================

  // A second core reset, asserted between clock edges, at points of the
  // memory clear that the first one starts, from before its first write
  // to after its last. Every one is legal and none may trip the macros'
  // check of BIST_EN, and traffic after them is checked word by word.
  task automatic reset_in_clear();
    int delays [18] = '{3, 4, 5, 6, 7, 8, 9, 10, 64, 128, 200, 252, 253, 254, 255, 256, 257, 258};
    report_note("a second core reset between clock edges at points of the memory clear");
    foreach (delays[i]) begin
      core_reset_pulse(3.0 * core_period);
      wait_cycles(delays[i]);
      core_reset_pulse(3.0 * core_period);
      wait_cleared();
    end
    restart_open_loop();
    wait_primed(6'h3F, 3000);
    wait_cycles(1500);
    for (int c = 0; c < CARRIERS; c++) check_carrier(c, 1);
    final_events();
  endtask

  // A core reset 200 and 2,000 cycles into a march, and a few cycles after
  // mbist_en falls, in the exit and the memory clear that follows it.
  // mbist_en stays high through the first two, so the march starts again
  // after the reset's memory clear and is then left.
  task automatic reset_in_bist();
    int into [2] = '{200, 2000};
    int after [6] = '{1, 3, 4, 5, 6, 9};
    report_note("core resets in a march and in the exit from BIST");
    foreach (into[i]) begin
      bist_request(1, 1.61);
      wait_cycles(into[i]);
      core_reset_pulse(3.0 * core_period);
      wait_cycles(400);
      bist_request(0, 0.83);
      wait_cycles(30);
      bist_requested = 0;
      wait_running(600);
      wait_clear_seen();
    end
    foreach (after[i]) begin
      bist_request(1, 2.17);
      wait_cycles(60);
      bist_request(0, 0.55);
      wait_cycles(after[i]);
      core_reset_pulse(3.0 * core_period);
      bist_requested = 0;
      wait_cleared();
    end
    reg_expect(REG_BIST, 32'h0, "BIST after core resets in BIST");
    restart_open_loop();
    wait_primed(6'h3F, 3000);
    wait_cycles(1500);
    for (int c = 0; c < CARRIERS; c++) check_carrier(c, 1);
    final_events();
  endtask

  // ==========================================================================
  // An access at the start of the memory clear after BIST
  // ==========================================================================

  // Cycles from an access's start at the trial edge to the cycle at whose
  // end the core side takes it. A core reset keeps TX_SLOT_PERIOD, so a
  // write of it stands exactly when the reset comes after the take.
  task automatic take_delay(output int delay);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] written;
    bit     slverr;
    bit     completed;
    longint target_edge;
    longint start;
    apb_access(0, REG_ID, 0, rdata, slverr, completed);
    apb_reference_edge  = apb_start_edge;
    apb_reference_cycle = apb_start_cycle;
    delay = -1;
    for (int j = 1; j <= 12 && delay < 0; j++) begin
      written = grade_period + j;
      apb_trial_edge(40, target_edge, start);
      fork
        begin
          while (apb_edge_now() < target_edge - 1) @(negedge apb_clk);
          apb_access(1, REG_TX_SLOT_PERIOD, written, rdata, slverr, completed);
        end
        begin
          while (cycle < start + j) wait_cycles(1);
          core_reset_pulse(10.0 * core_period);
        end
      join
      if (apb_start_cycle != start) report_error($sformatf("stimulus: access started in cycle %0d, %0d expected", apb_start_cycle, start));
      wait_cleared();
      reg_read(REG_TX_SLOT_PERIOD, value);
      if (value === written) delay = j - 1;
      else if (value !== model.slot_period) report_error($sformatf("TX_SLOT_PERIOD reads %0d after a write met by a core reset, expected %0d or %0d", value, model.slot_period, written));
      model.write_slot_period(int'(value));
      transmit.set_period(int'(value));
      traffic.pace(int'(value));
    end
    if (delay < 0) report_error("stimulus: a TX_SLOT_PERIOD write was not taken within 12 cycles of its start");
    else report_note($sformatf("the core side takes an access %0d cycles after its start", delay));
    slot_period_write(grade_period);
  endtask

  // A full march, and mbist_en falling in a chosen cycle. mbist_done is low
  // from the first cycle of the exit, an idle cycle. BIST_EN falls in the
  // next, and the memory clear starts with the idle cycle after that, the
  // third after the one in which mbist_done is first seen low. A THRESHOLD
  // write reaches the core side lead cycles before that first cycle of
  // the clear (negative lead: after it). Taken, it completes
  // normally and stands. Not taken, it gets PSLVERR and has no effect.
  task automatic exit_trial(int take, int fall_delay, int lead, logic [31:0] written, output bit refused);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] earlier;
    bit     slverr;
    bit     completed;
    longint target_edge;
    longint start;
    longint first_clear;
    longint done_low;
    longint limit;
    earlier = model.threshold;
    bist_request(1, 1.37);
    limit = cycle + 4000;
    while (mbist_done !== 1'b1 && cycle < limit) wait_cycles(1);
    if (mbist_done !== 1'b1) report_error("mbist_done not high 4,000 cycles after mbist_en");
    apb_trial_edge(80, target_edge, start);
    first_clear = start + take + lead;
    done_low = -1;
    fork
      begin
        while (apb_edge_now() < target_edge - 1) @(negedge apb_clk);
        apb_access(1, REG_THRESHOLD, written, rdata, slverr, completed);
      end
      begin
        while (cycle < first_clear - 3 - fall_delay - 1) wait_cycles(1);
        bist_request(0, 0.61);
      end
      begin
        while (mbist_done === 1'b1) wait_cycles(1);
        done_low = cycle;
      end
    join
    if (apb_start_cycle != start) report_error($sformatf("stimulus: access started in cycle %0d, %0d expected", apb_start_cycle, start));
    if (done_low != first_clear - 3) report_error($sformatf("stimulus: mbist_done fell in cycle %0d, %0d expected", done_low, first_clear - 3));
    bist_requested = 0;
    wait_running(600);
    wait_clear_seen();
    reg_read(REG_THRESHOLD, value);
    refused = slverr;
    report_note($sformatf("THRESHOLD write reaching the core %0d cycles %s the first cycle of the exit's memory clear: %s, reads %02h",
                          lead < 0 ? -lead : lead, lead < 0 ? "after" : "before", !completed ? "not completed" : slverr ? "PSLVERR" : "normal", value));
    if (!completed) report_error("THRESHOLD write at the start of the memory clear after BIST not completed");
    else if (slverr && value !== earlier) report_check($sformatf("THRESHOLD write answered with PSLVERR took effect: reads %02h, %02h before", value, earlier));
    else if (!slverr && value !== written) report_check($sformatf("THRESHOLD write completed normally reads %02h, %02h written", value, written));
    if (completed && value === written) config_apply(REG_THRESHOLD, written);
  endtask

  // The cycle before the clear takes the write, and its first and second
  // cycles refuse it.
  task automatic exit_clear_access();
    int     take;
    int     fall_delay;
    bit     refused;
    longint done_low;
    longint limit;
    report_note("THRESHOLD written at the start of the memory clear after BIST");
    take_delay(take);
    if (take < 0) return;

    // mbist_done against the fall of mbist_en
    bist_request(1, 1.37);
    limit = cycle + 4000;
    while (mbist_done !== 1'b1 && cycle < limit) wait_cycles(1);
    bist_request(0, 0.61);
    fall_delay = int'(cycle);
    while (mbist_done === 1'b1) wait_cycles(1);
    fall_delay = int'(cycle) - fall_delay;
    bist_requested = 0;
    wait_running(600);
    wait_clear_seen();

    exit_trial(take, fall_delay, 1, 'h51, refused);
    if (refused) report_check("THRESHOLD write reaching the core in the cycle before the memory clear after BIST answered with PSLVERR");
    exit_trial(take, fall_delay, 0, 'h52, refused);
    if (!refused) report_check("THRESHOLD write reaching the core in the first cycle of the memory clear after BIST taken, not answered with PSLVERR");
    exit_trial(take, fall_delay, -1, 'h53, refused);
    if (!refused) report_check("THRESHOLD write reaching the core in the second cycle of the memory clear after BIST taken, not answered with PSLVERR");
    reg_expect(REG_BIST, 32'h0000_0001, "BIST after the marches");
    restart_open_loop();
    wait_primed(6'h3F, 3000);
    wait_cycles(800);
    for (int c = 0; c < CARRIERS; c++) check_carrier(c, 1);
    final_events();
  endtask

  // ==========================================================================
  // Run: acquisition, tracking, strobes and loss of lock
  // ==========================================================================

  task automatic check_all_carriers();
    for (int c = 0; c < CARRIERS; c++) check_carrier(c, 1);
  endtask

  // waits until every carrier's model has seen a number of results
  task automatic wait_results(int count);
    bit done;
    do begin
      wait_cycles(50);
      done = 1;
      for (int c = 0; c < CARRIERS; c++) if (model.results_seen[c] < count) done = 0;
    end while (!done);
  endtask

  // ==========================================================================
  // Strobe stretches placed against other events
  // ==========================================================================

  // true when the carrier's next sample gives a certain frame strobe
  function automatic bit strobe_sample_next(int c);
    return model.locked[c] && model.previous_locked[c] && model.count[c] == 15 &&
           model.decimated_count[c] == model.boundary[c] && model.previous_boundary[c] == model.boundary[c] &&
           model.sync_exact[c] && !strobes.ignored[c] && pending_of(c) == 0;
  endfunction

  // The first carrier whose next sample gives a strobe is held, so that the
  // bench can send that sample in a cycle of its choice.
  task automatic hold_strobe_sample(output int held);
    longint start;
    start = cycle;
    held  = -1;
    forever begin
      for (int c = 0; c < CARRIERS; c++) if (held < 0 && strobe_sample_next(c)) held = c;
      if (held >= 0) break;
      if (cycle - start > 40000) begin
        report_error("stimulus: no carrier came to a strobe sample in 40000 cycles");
        return;
      end
      wait_cycles(1);
    end
    traffic.paused[held] = 1;
  endtask

  function automatic void release_strobe_sample(int c);
    offered_carrier.push_back(c);
    offered_data.push_back(traffic.signal[c].next());
    offered_tag.push_back(c[2:0]);
  endfunction

  task automatic wait_strobe_high(int c);
    for (int k = 0; k < 60 && frame_strobe[c] !== 1'b1; k++) wait_cycles(1);
    if (frame_strobe[c] !== 1'b1) report_error($sformatf("stimulus: carrier %0d strobe did not rise within 60 cycles of its sample", c));
  endtask

  task automatic test_acquire();
    int half = SHORT_HALF_FRAME;
    logic [31:0] freq;
    int first_freq [CARRIERS];

    watchdog(7000000.0);
    reset_all();
    config_write(REG_CONTROL, TIMING_LOOP_EN | unlock_field(4));
    config_write(REG_HALF_FRAME, half);
    config_write(REG_STROBE_OFFSET, half / 2);
    config_write(REG_LOOP_GAIN, 'h0206);
    config_write(carrier_register(2, REG_FREQ_INIT), word_of_hz(20000.0));
    pss_signal(0, 0, 300, half * 16 - 128, -1, 0.0);
    pss_signal(1, 1, 330, half * 16, -1, 1500.0);
    pss_signal(2, 2, 365, half * 16, -1, 18000.0);
    pss_signal(3, 0, 399, half * 16 + 128, -1, 0.0);
    pss_signal(4, 1, 420, half * 16, 2, 400.0);
    pss_signal(5, 2, 450, half * 16, -1, 2500.0);
    start_traffic(TRAFFIC_NOMINAL);

    // lock on the first PSS
    wait_results(112);
    for (int c = 0; c < CARRIERS; c++) begin
      if (model.locks_seen[c] != 1) report_error($sformatf("stimulus: carrier %0d did not lock in the model", c));
    end
    check_all_carriers();

    // Strobes of two cycles from here. The boundary moves to the window's
    // last result, so that carrier 4 unlocks on the sample of its own strobe.
    report_note("strobe widths: 1 cycle from reset, then 8, 2 and 7");
    quiet_begin();
    config_write(REG_STROBE_OFFSET, 32'h0000_0008);
    quiet_end();

    // tracked peaks, with carrier 0 drifting eight samples earlier each time
    // and carrier 3 eight samples later, to the edges of the window
    wait_results(half + 112);
    check_all_carriers();
    wait_results(2 * half + 112);
    check_all_carriers();
    if (model.timing_error[0] != -8 || model.timing_error[3] != 8) report_error("stimulus: carriers 0 and 3 do not drift in the model");
    for (int c = 0; c < CARRIERS; c++) begin
      if (run_lengths[c][1] == 0) report_error($sformatf("carrier %0d gave no strobe of one cycle at the reset value of STROBE_WIDTH", c));
    end

    // frequency loop closed: the word steps toward the residual offset
    for (int c = 0; c < CARRIERS; c++) begin
      reg_read(carrier_register(c, REG_FREQ), freq);
      first_freq[c] = sign_extend24(int'(freq));
    end
    quiet_begin();
    config_write(REG_CONTROL, TIMING_LOOP_EN | FREQ_LOOP_EN | unlock_field(4));
    config_write(REG_STROBE_OFFSET, 32'h0007_0008);
    quiet_end();

    wait_results(3 * half + 112);
    quiet_begin();
    config_write(REG_STROBE_OFFSET, 32'h0001_0008);
    quiet_end();

    // carrier 4 lost its PSS after two: still locked after three misses,
    // unlocked after the fourth
    wait_results(4 * half + 112);
    if (model.locked[4] != 1 || model.miss_count[4] != 3) report_error("stimulus: carrier 4 has not missed three peaks in the model");
    check_carrier(4, 1);
    quiet_begin();
    config_write(REG_STROBE_OFFSET, 32'h0006_0008);
    quiet_end();
    wait_results(6 * half + 112);
    if (model.unlocks_seen[4] != 1 || model.locked[4]) report_error("stimulus: carrier 4 did not unlock in the model");
    check_carrier(4, 1);
    for (int c = 0; c < CARRIERS; c++) begin
      int moved;
      reg_read(carrier_register(c, REG_FREQ), freq);
      moved = sign_extend24(int'(freq)) - first_freq[c];
      if (moved % 64 != 0 || moved > 8 * 64 || moved < -8 * 64) report_error($sformatf("carrier %0d FREQ moved by %0d, not in steps of 64 at one step a half-frame", c, moved));
      if (c == 1 && moved <= 0) report_error($sformatf("carrier 1 (+1.5 kHz) FREQ moved by %0d", moved));
      if (c == 5 && moved <= 0) report_error($sformatf("carrier 5 (+2.5 kHz) FREQ moved by %0d", moved));
      if (c == 2 && moved >= 0) report_error($sformatf("carrier 2 (-2 kHz residual) FREQ moved by %0d", moved));
      if (c == 4 && moved != 0) report_error($sformatf("carrier 4 (unlocked) FREQ moved by %0d", moved));
    end
    for (int c = 0; c < CARRIERS; c++) begin
      if (strobes.seen[c] == 0 && c != 4) report_error($sformatf("carrier %0d gave no frame strobe", c));
    end

    // each width on several carriers
    foreach (acquire_widths[i]) begin
      int carriers;
      carriers = 0;
      for (int c = 0; c < CARRIERS; c++) if (run_lengths[c][acquire_widths[i]] > 0) carriers++;
      report_note($sformatf("stretches of %0d cycles on %0d carriers", acquire_widths[i], carriers));
      if (carriers < 3) report_error($sformatf("stretches of %0d cycles seen on %0d carriers, expected 3 or more", acquire_widths[i], carriers));
    end

    // The unlocking result belongs to the strobe's own sample and arrives
    // after the strobe started. The stretch still runs its 7 cycles.
    if (unlock_strobe_accept[4] < 0) begin
      report_error("stimulus: carrier 4 did not unlock on the sample of a strobe");
    end else begin
      report_note($sformatf("carrier 4 unlocked on the sample accepted in cycle %0d, its strobe rose in cycle %0d for %0d cycles",
                            unlock_strobe_accept[4], strobes.last_rise[4], strobes.last_length[4]));
      if (strobes.last_rise[4] != unlock_strobe_accept[4] + strobes.delay || strobes.last_length[4] != 7) begin
        report_error("carrier 4 strobe at its unlock did not run 7 cycles");
      end
    end
    final_events();
    unlock_counts();
    grid_sweep();
  endtask

  int acquire_widths [4] = '{1, 2, 8, 7};

  // ==========================================================================
  // Unlock count against its setting
  // ==========================================================================

  // Every carrier is fed at its own rate of 15.36 Msps, so a half-frame of
  // 128 results takes 2,048 samples of each, its FIFO stays near its target
  // and its words are checked. Carriers that a phase does not use carry
  // noise alone.
  task automatic feed_real();
    for (int c = 0; c < CARRIERS; c++) traffic.paused[c] = 0;
    start_traffic(TRAFFIC_NOMINAL);
  endtask

  function automatic void quiet_signals();
    for (int c = 0; c < CARRIERS; c++) begin
      traffic.signal[c].pss_root   = -1;
      traffic.signal[c].noise_rms  = 300.0;
      traffic.signal[c].tone_rms   = 0.0;
      traffic.signal[c].dc         = 0.0;
      traffic.signal[c].full_scale = 0;
      traffic.signal[c].pss_absent.delete();
    end
  endfunction

  // The carrier of the mask alone takes one sample a cycle, so a half-frame
  // passes in 2,048 cycles. Its FIFO overflows, so its words are not checked.
  task automatic feed_fast(int mask);
    for (int c = 0; c < CARRIERS; c++) begin
      traffic.paused[c] = !mask[c];
      if (mask[c]) begin
        transmit.check_data[c]   = 0;
        transmit.timing_known[c] = 0;
        allow_overflow[c]        = 1;
      end
    end
    start_traffic(TRAFFIC_ROTATE);
  endtask

  // A PSS in each of the carrier's next count half-frames (every one for a
  // count of -1), but for a gap of gap_count from half-frame gap_first. A
  // lock and a found peak come before every fade, so that the window after
  // the lock, which never opened, leaves no doubt about the count.
  function automatic void fade_signal(int c, int count, int gap_first, int gap_count);
    pss_signal(c, c % 3, traffic.signal[c].index + 300 + 16 * c, SHORT_HALF_FRAME * 16, count, 0.0);
    traffic.signal[c].pss_gap_first = gap_first;
    traffic.signal[c].pss_gap_count = gap_count;
    traffic.signal[c].tone_rms      = 0.0;
    traffic.signal[c].dc            = 0.0;
    traffic.signal[c].full_scale    = 0;
    traffic.signal[c].pss_absent.delete();
  endfunction

  // no PSS after the one under way, so the fade starts at the next window
  function automatic void end_pss(int c);
    traffic.signal[c].pss_count = traffic.signal[c].pss_occurrence() + 1;
  endfunction

  task automatic wait_misses(int c, int count);
    longint start;
    start = cycle;
    while (model.misses_seen[c] < count) begin
      if (cycle - start > 150000) begin
        report_error($sformatf("stimulus: carrier %0d has %0d of %0d misses in the model", c, model.misses_seen[c], count));
        return;
      end
      wait_cycles(1);
    end
  endtask

  task automatic wait_peaks(int c, int count);
    longint start;
    start = cycle;
    while (model.peaks_seen[c] < count) begin
      if (cycle - start > 150000) begin
        report_error($sformatf("stimulus: carrier %0d has %0d of %0d found peaks in the model", c, model.peaks_seen[c], count));
        return;
      end
      wait_cycles(1);
    end
  endtask

  // LOCKED of one carrier, read once the model has been still for 300
  // cycles, against the state that the test expects. The model must agree,
  // so that the count is checked by a fixed number as well as by the model.
  task automatic expect_locked(int c, bit expected, string when);
    logic [31:0] state;
    longint first;
    for (int attempt = 0; attempt < 6; attempt++) begin
      if (cycle - model_change_cycle[c] < 300) begin
        wait_cycles(300 - (cycle - model_change_cycle[c]));
        continue;
      end
      first = cycle;
      reg_read(carrier_register(c, REG_STATE), state);
      if (first - model_change_cycle[c] < 300) continue;
      if (model.locked[c] != expected) report_error($sformatf("stimulus: carrier %0d locked %0d in the model %s", c, model.locked[c], when));
      if (state[0] !== expected) report_error($sformatf("carrier %0d LOCKED %b %s, expected %0d", c, state[0], when, expected));
      return;
    end
    report_error($sformatf("carrier %0d STATE could not be read while the model was still", c));
  endtask

  // UNLOCK_MISSES written while the carriers' inputs are held, so that the
  // write lands between two results of every carrier
  task automatic unlock_setting(int misses);
    quiet_begin();
    config_write(REG_CONTROL, unlock_field(misses));
    quiet_end();
  endtask

  task automatic unlock_phase_start();
    reset_all();
    forget_events();
    traffic.tag_error_period = 0;
    quiet_signals();
  endtask

  // At a setting of 8, carrier 0 misses every window after its first peak
  // and carrier 1 misses 7 and then finds the next. Carrier 4 has a count
  // of 5 when carrier 0 unlocks, and the setting then falls to 3, and
  // carrier 5 a count of 2 when it rises to 6. Carrier 2 tracks its PSS
  // until it misses once at a setting of 1.
  task automatic unlock_counts();
    report_note("unlock after 8 misses and after 1, a peak after 7, and settings written in fades");
    unlock_phase_start();
    config_write(REG_CONTROL, unlock_field(8));
    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
    config_write(REG_STROBE_OFFSET, 64);
    fade_signal(0, 2, 0, 0);
    fade_signal(1, 10, 2, 7);
    fade_signal(2, -1, 0, 0);
    fade_signal(4, -1, 0, 0);
    fade_signal(5, -1, 0, 0);
    feed_real();

    // eight misses, and a peak after seven
    for (int k = 1; k <= 7; k++) begin
      wait_misses(0, k);
      wait_misses(1, k);
      expect_locked(0, 1, $sformatf("after %0d of 8 misses", k));
      expect_locked(1, 1, $sformatf("after %0d of 8 misses", k));
      if (k == 3) end_pss(4);
      if (k == 7) end_pss(5);
    end
    wait_misses(0, 8);
    expect_locked(0, 0, "after 8 of 8 misses");
    if (model.unlock_count[0] != 8) report_error($sformatf("stimulus: carrier 0 unlocked at a count of %0d in the model", model.unlock_count[0]));
    wait_peaks(1, 2);
    expect_locked(1, 1, "after a peak found after 7 of 8 misses");

    // the setting lowered below one count and raised in another fade
    wait_misses(4, 5);
    wait_misses(5, 1);
    if (model.miss_count[4] != 5 || model.miss_count[5] != 1) report_error("stimulus: carriers 4 and 5 not at counts of 5 and 1 in the model");
    expect_locked(4, 1, "after 5 of 8 misses");
    unlock_setting(3);
    expect_locked(4, 1, "once the setting fell to 3 below its count of 5");
    wait_misses(4, 6);
    expect_locked(4, 0, "at its first miss after the setting fell below its count");
    if (model.unlock_count[4] != 6) report_error($sformatf("stimulus: carrier 4 unlocked at a count of %0d in the model", model.unlock_count[4]));
    wait_misses(1, 8);
    expect_locked(1, 1, "at the first miss after that peak");
    if (model.miss_count[1] != 1 || model.locks_seen[1] != 1) report_error("stimulus: carrier 1 did not start its count again in the model");
    wait_misses(5, 2);
    expect_locked(5, 1, "after 2 of 3 misses");
    unlock_setting(6);
    for (int k = 3; k <= 5; k++) begin
      wait_misses(5, k);
      expect_locked(5, 1, $sformatf("after %0d misses, the setting raised from 3 to 6 after the second", k));
    end
    wait_misses(5, 6);
    expect_locked(5, 0, "after 6 of 6 misses");
    if (model.unlock_count[5] != 6) report_error($sformatf("stimulus: carrier 5 unlocked at a count of %0d in the model", model.unlock_count[5]));

    // one miss
    unlock_setting(1);
    expect_locked(2, 1, "at a setting of 1 before its first miss");
    end_pss(2);
    wait_misses(2, 1);
    expect_locked(2, 0, "after 1 of 1 miss");
    if (model.unlock_count[2] != 1) report_error($sformatf("stimulus: carrier 2 unlocked at a count of %0d in the model", model.unlock_count[2]));
    unlock_words_checked(6'h37);
    final_events();
  endtask

  // the fading carriers' words were checked and none overflowed
  function automatic void unlock_words_checked(int mask);
    for (int c = 0; c < CARRIERS; c++) begin
      if (mask[c] && !transmit.check_data[c]) report_error($sformatf("carrier %0d words not checked in a fade", c));
    end
  endfunction

  // A core reset meets carrier 0 at a count of 3 and carrier 1 at a count
  // of 1, with the setting at 8. It returns the setting to 4 misses, which
  // the next fade shows with CONTROL left at its reset value, every loop on.
  // The model then follows the frequency steps too, because each carrier's
  // samples are held back after every step until its close has been
  // decided, so the strobes and the status registers are checked as well
  // as LOCKED.
  task automatic unlock_core_reset();
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    int seen_before [2];
    report_note("core reset in a fade at counts of 3 and 1 at a setting of 8, then 4 misses at the reset value");
    unlock_phase_start();
    config_write(REG_CONTROL, unlock_field(8));
    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
    config_write(REG_STROBE_OFFSET, 64);
    fade_signal(0, 2, 0, 0);
    fade_signal(1, 4, 0, 0);
    feed_real();
    wait_misses(0, 3);
    wait_misses(1, 1);
    expect_locked(0, 1, "after 3 of 8 misses");
    expect_locked(1, 1, "after 1 of 8 misses");
    if (model.miss_count[0] != 3 || model.miss_count[1] != 1) report_error("stimulus: carriers 0 and 1 not at counts of 3 and 1 in the model at the core reset");
    core_reset_pulse(5.0 * core_period);
    apb_access(0, REG_CONTROL, 0, rdata, slverr, completed);
    if (!completed || !slverr) report_error("CONTROL read in the first cycle after a core reset in a fade not answered with PSLVERR");
    wait_cleared();
    reg_expect(REG_CONTROL, 32'h0000_0037, "CONTROL after a core reset in a fade");
    expect_locked(0, 0, "after a core reset in a fade");
    expect_locked(1, 0, "after a core reset in a fade");

    model.steps_held = 1;
    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
    config_write(REG_STROBE_OFFSET, 64);
    seen_before[0] = strobes.seen[0];
    seen_before[1] = strobes.seen[1];
    fade_signal(0, 2, 0, 0);
    fade_signal(1, 2, 0, 0);
    feed_real();
    wait_peaks(0, 1);
    wait_peaks(1, 1);
    check_carrier(0, 1);
    check_carrier(1, 1);
    for (int k = 1; k <= 3; k++) begin
      wait_misses(0, k);
      wait_misses(1, k);
      expect_locked(0, 1, $sformatf("after %0d of 4 misses at the reset value", k));
      check_carrier(0, 1);
      check_carrier(1, 1);
    end
    wait_misses(0, 4);
    wait_misses(1, 4);
    expect_locked(0, 0, "after 4 of 4 misses at the reset value");
    expect_locked(1, 0, "after 4 of 4 misses at the reset value");
    check_carrier(0, 1);
    check_carrier(1, 1);
    for (int c = 0; c < 2; c++) begin
      if (model.unlock_count[c] != 4) report_error($sformatf("stimulus: carrier %0d unlocked at a count of %0d in the model", c, model.unlock_count[c]));
      if (!model.sync_exact[c]) report_error($sformatf("carrier %0d no longer predicted with every loop on", c));
      if (strobes.seen[c] - seen_before[c] < 3) report_error($sformatf("carrier %0d gave %0d frame strobes at the reset value of CONTROL", c, strobes.seen[c] - seen_before[c]));
    end
    model.steps_held = 0;
    final_events();
  endtask

  // An APB reset meets carrier 2 at a count of 3 and carrier 3 at a count
  // of 1 with the setting at 6. The first access after it reads CONTROL,
  // and both counts go on. A second APB reset lands in a CONTROL write with
  // carrier 3 at a count of 4, and the first access after it writes a
  // setting of 5, which the write may or may not have been overtaken by.
  // Carrier 3 then unlocks at exactly 5 misses.
  task automatic unlock_apb_reset();
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    int restarts_before;
    report_note("APB resets in a fade: a read and a write as the first access after each");
    unlock_phase_start();
    config_write(REG_CONTROL, unlock_field(6));
    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
    config_write(REG_STROBE_OFFSET, 64);
    fade_signal(2, 2, 0, 0);
    fade_signal(3, 4, 0, 0);
    feed_real();
    wait_misses(2, 3);
    wait_misses(3, 1);
    expect_locked(2, 1, "after 3 of 6 misses");
    if (model.miss_count[2] != 3 || model.miss_count[3] != 1) report_error("stimulus: carriers 2 and 3 not at counts of 3 and 1 in the model at the APB reset");
    restarts_before = restarts;
    @(negedge apb_clk);
    #4.1;
    apb_rst_n = 1'b0;
    #45.0;
    apb_rst_n = 1'b1;
    apb_access(0, REG_CONTROL, 0, value, slverr, completed);
    if (!completed || slverr) report_error("CONTROL read in the first cycle after an APB reset in a fade not served");
    else if (value !== 32'h0000_0050) report_error($sformatf("CONTROL reads %08h after an APB reset in a fade, expected 00000050", value));
    for (int k = 4; k <= 5; k++) begin
      wait_misses(2, k);
      expect_locked(2, 1, $sformatf("after %0d of 6 misses, an APB reset after the third", k));
    end
    wait_misses(2, 6);
    expect_locked(2, 0, "after 6 of 6 misses, an APB reset after the third");
    if (model.unlock_count[2] != 6) report_error($sformatf("stimulus: carrier 2 unlocked at a count of %0d in the model", model.unlock_count[2]));

    // an APB reset in a CONTROL write, then a write as the first access
    wait_misses(3, 4);
    expect_locked(3, 1, "after 4 of 6 misses");
    quiet_begin();
    apb_phase = APB_IDLE;
    fork
      apb_access(1, REG_CONTROL, unlock_field(3), rdata, slverr, completed);
      begin
        wait (apb_phase == APB_WAIT || apb_phase == APB_DONE);
        #4.1;
        apb_rst_n = 1'b0;
        #45.0;
        apb_rst_n = 1'b1;
      end
    join
    report_note($sformatf("CONTROL write met an APB reset: %s", !completed ? "abandoned" : slverr ? "PSLVERR" : "normal"));
    if (completed && slverr) report_error("CONTROL write across an APB reset answered with PSLVERR");
    config_write(REG_CONTROL, unlock_field(5));
    reg_expect(REG_CONTROL, unlock_field(5), "CONTROL written in the first cycle after an APB reset in a fade");
    quiet_end();
    wait_misses(3, 5);
    expect_locked(3, 0, "after 5 misses, the setting written as 5 after an APB reset at the fourth");
    if (model.unlock_count[3] != 5) report_error($sformatf("stimulus: carrier 3 unlocked at a count of %0d in the model", model.unlock_count[3]));
    if (restarts != restarts_before) report_error("the datapath restarted in an APB reset in a fade");
    unlock_words_checked(6'h0C);
    final_events();
  endtask

  // BIST entry with carrier 3 at a count of 1 and carrier 4 locked with no
  // miss, at a setting of 2. The setting stays through BIST and the exit's
  // memory clear, and each count starts again from the next lock.
  task automatic unlock_bist();
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    int restarts_before;
    report_note("BIST entry in a fade at counts of 1 and 0 at a setting of 2");
    unlock_phase_start();
    config_write(REG_CONTROL, unlock_field(2));
    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
    config_write(REG_STROBE_OFFSET, 64);
    fade_signal(3, 2, 0, 0);
    fade_signal(4, -1, 0, 0);
    feed_real();
    wait_misses(3, 1);
    expect_locked(3, 1, "after 1 of 2 misses");
    expect_locked(4, 1, "tracking its PSS");
    if (model.miss_count[4] != 0 || model.peaks_seen[4] == 0) report_error("stimulus: carrier 4 not tracking with no miss in the model");
    restarts_before = restarts;
    bist_request(1, 1.37);
    wait_cycles(60);
    if (datapath_running) report_error("datapath still running in BIST");
    reg_expect(REG_CONTROL, 32'h0000_0010, "CONTROL in BIST");
    bist_request(0, 0.9);
    wait_cycles(40);
    apb_access(0, REG_CONTROL, 0, rdata, slverr, completed);
    if (!completed || !slverr) report_error("CONTROL read in the memory clear after BIST not answered with PSLVERR");
    bist_requested = 0;
    wait_running(600);
    wait_clear_seen();
    reg_expect(REG_CONTROL, 32'h0000_0010, "CONTROL after BIST and its memory clear");
    if (restarts != restarts_before + 1) report_error("BIST entry in a fade did not restart the datapath once");
    fade_signal(3, 2, 0, 0);
    fade_signal(4, 2, 0, 0);
    feed_real();
    wait_misses(3, 1);
    wait_misses(4, 1);
    expect_locked(3, 1, "after 1 of 2 misses, after BIST");
    expect_locked(4, 1, "after 1 of 2 misses, after BIST");
    wait_misses(3, 2);
    wait_misses(4, 2);
    for (int c = 3; c <= 4; c++) begin
      expect_locked(c, 0, "after 2 of 2 misses, after BIST");
      if (model.unlock_count[c] != 2 || model.locks_seen[c] != 1) report_error($sformatf("stimulus: carrier %0d did not lock once and unlock at a count of 2 in the model", c));
    end
    unlock_words_checked(6'h18);
    final_events();
  endtask

  // With test_mode high: carrier 4 reaches a count of 3 at a setting of 8,
  // the setting falls to 2 below that count, and the next miss unlocks it.
  // A core reset shorter than a cycle then meets carrier 5 at a count of 1,
  // and the first access after it is a CONTROL write, which the memory
  // clear refuses.
  task automatic unlock_test_mode();
    logic [31:0] rdata;
    bit slverr;
    report_note("fades with test_mode high: the setting lowered below a count, and a core reset at a count of 1");
    unlock_phase_start();
    config_write(REG_CONTROL, unlock_field(8));
    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
    config_write(REG_STROBE_OFFSET, 64);
    fade_signal(4, 2, 0, 0);
    fade_signal(5, 5, 0, 0);
    feed_real();
    wait_misses(4, 3);
    expect_locked(4, 1, "after 3 of 8 misses in test mode");
    unlock_setting(2);
    expect_locked(4, 1, "once the setting fell to 2 below its count of 3 in test mode");
    wait_misses(4, 4);
    expect_locked(4, 0, "at its first miss after the setting fell below its count in test mode");
    if (model.unlock_count[4] != 4) report_error($sformatf("stimulus: carrier 4 unlocked at a count of %0d in the model", model.unlock_count[4]));
    wait_misses(5, 1);
    expect_locked(5, 1, "after 1 miss in test mode");
    unlock_words_checked(6'h30);
    core_reset_pulse(2.0);
    first_access(1, REG_CONTROL, unlock_field(8), rdata, slverr);
    if (!slverr) report_error("CONTROL write in the first cycle after a core reset in a fade not answered with PSLVERR");
    wait_cleared();
    reg_expect(REG_CONTROL, 32'h0000_0037, "CONTROL after a core reset in test mode and a write in its memory clear");
    expect_locked(5, 0, "after a core reset in a fade in test mode");
    final_events();
  endtask

  // ==========================================================================
  // PSS against the decimation grid
  // ==========================================================================

  // Highest residual frequency at which the error sum changes sign, over
  // every root and grid phase, at one phase of the residual rotation
  // (specification, section 3.5.5)
  localparam real RESIDUAL_HZ = 282.0;

  // An LTE frame shortened to a half-frame of 128 decimated samples. The
  // PSS has a cyclic prefix of 72 samples, and its useful part ends 801
  // input samples before the next boundary, as 58,145 samples do in a
  // half-frame of 4,800 (58,145 mod 2,048).
  localparam int PSS_PREFIX       = 72;
  localparam int PSS_TO_BOUNDARY  = 801;
  localparam int GRID_USEFUL_BASE = 80;

  // The last samples accepted per carrier, with their cycles, and the
  // first strobe, while the boundary check runs
  localparam int GRID_KEPT = 64;

  bit         grid_watch;
  longint     grid_count       [CARRIERS];
  longint     grid_accept_cycle [CARRIERS][GRID_KEPT];
  longint     grid_rise        [CARRIERS];
  longint     grid_rise_sample [CARRIERS];
  logic [5:0] grid_strobe_before;

  always @(negedge core_clk) begin
    if (grid_watch && datapath_running) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (frame_strobe[c] === 1'b1 && grid_strobe_before[c] !== 1'b1 && grid_rise[c] < 0) begin
          grid_rise[c]        = cycle;
          grid_rise_sample[c] = strobes.delay < 0 ? -1 : grid_sample_of(c, cycle - strobes.delay);
        end
      end
    end
    grid_strobe_before = frame_strobe;
  end

  function automatic void grid_accept(int c);
    if (!grid_watch || c >= CARRIERS) return;
    grid_accept_cycle[c][grid_count[c] % GRID_KEPT] = cycle;
    grid_count[c]++;
  endfunction

  // index of the carrier's sample accepted in a cycle, or -1
  function automatic longint grid_sample_of(int c, longint accept_cycle);
    for (longint k = grid_count[c] - 1; k >= 0 && k >= grid_count[c] - GRID_KEPT; k--) begin
      if (grid_accept_cycle[c][k % GRID_KEPT] == accept_cycle) return k;
    end
    return -1;
  endfunction

  // Carrier c takes root c mod 3, and its useful part starts at phase
  // (first + 5c) mod 16 of the grid. The true offset is zero, and the
  // frequency word starts one step beyond the residual, above it for the
  // first found peak and below it for the second, so each of these peaks
  // must step the word toward zero. With check_strobes the first strobe
  // after the lock is judged against the boundary, with STROBE_OFFSET at
  // its reset value. Phases 0, 2 and 14 of the first carrier put the six
  // carriers on every phase of the grid.
  task automatic grid_group(int first, bit check_strobes);
    int     start_word;
    int     phase  [CARRIERS];
    int     useful [CARRIERS];

    restart_slots();
    forget_events();
    start_word = word_of_hz(RESIDUAL_HZ) + 32;
    config_write(REG_CONTROL, TIMING_LOOP_EN | unlock_field(4));
    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
    config_write(REG_LOOP_GAIN, 'h0205);
    for (int c = 0; c < CARRIERS; c++) config_write(carrier_register(c, REG_FREQ_INIT), start_word);
    config_write(REG_CONTROL, TIMING_LOOP_EN | FREQ_LOOP_EN | unlock_field(4));
    for (int c = 0; c < CARRIERS; c++) begin
      phase[c]  = (first + 5 * c) % 16;
      useful[c] = GRID_USEFUL_BASE + phase[c];
      pss_signal(c, c % 3, useful[c] - PSS_PREFIX, SHORT_HALF_FRAME * 16, -1, 0.0);
      traffic.signal[c].index      = 0;
      traffic.signal[c].pss_prefix = PSS_PREFIX;
      traffic.signal[c].pss_rms    = 1500.0 / pss_wave_peak(c % 3);
      traffic.signal[c].noise_peak = 20.0;
      traffic.signal[c].tone_rms   = 0.0;
      traffic.signal[c].dc         = 0.0;
      traffic.signal[c].full_scale = 0;
      traffic.signal[c].pss_absent.delete();
      traffic.signal[c].pss_gap_count = 0;
      grid_count[c] = 0;
      grid_rise[c]  = -1;
    end

    // One sample a cycle, so the FIFOs overflow and the words are not checked.
    for (int c = 0; c < CARRIERS; c++) begin
      transmit.check_data[c]   = 0;
      transmit.timing_known[c] = 0;
      allow_overflow[c]        = 1;
    end
    grid_watch = 1;
    traffic.run_max = 16;
    start_traffic(TRAFFIC_FULL);

    grid_peak_step(first, 1, start_word, phase);
    if (check_strobes) grid_strobes(useful, phase);
    grid_watch = 0;
    quiet_begin();
    config_write(REG_CONTROL, TIMING_LOOP_EN | unlock_field(4));
    for (int c = 0; c < CARRIERS; c++) config_write(carrier_register(c, REG_FREQ_INIT), -start_word & 'hFFFFFF);
    config_write(REG_CONTROL, TIMING_LOOP_EN | FREQ_LOOP_EN | unlock_field(4));
    quiet_end();
    grid_peak_step(first, 2, -start_word, phase);
    traffic_enabled = 0;
  endtask

  // every carrier's word after its found peak of the given count
  task automatic grid_peak_step(int first, int peaks, int start_word, int phase [CARRIERS]);
    logic [31:0] freq;
    longint limit;
    bit     all;
    limit = cycle + 40000;
    do begin
      wait_cycles(50);
      all = 1;
      for (int c = 0; c < CARRIERS; c++) if (model.peaks_seen[c] < peaks) all = 0;
    end while (!all && cycle < limit);
    if (!all) report_error($sformatf("stimulus: not every carrier found %0d peaks in the model at grid phase %0d", peaks, first));
    wait_cycles(300);
    for (int c = 0; c < CARRIERS; c++) begin
      int word;
      reg_read(carrier_register(c, REG_FREQ), freq);
      word = sign_extend24(int'(freq));
      if (start_word > 0 ? word >= start_word : word <= start_word) begin
        report_check($sformatf("carrier %0d, root %0d at grid phase %0d: FREQ went from %0d to %0d by peak %0d, away from the offset of 0 Hz at a residual of %0.0f Hz",
                               c, c % 3, phase[c], start_word, word, peaks, -real'(start_word) * 15.36e6 / 16777216.0));
      end
    end
  endtask

  // the first strobe after the lock against the nearest boundary
  task automatic grid_strobes(int useful [CARRIERS], int phase [CARRIERS]);
    for (int c = 0; c < CARRIERS; c++) begin
      longint boundary;
      longint offset;
      if (grid_rise[c] < 0 || strobes.delay < 0) begin
        report_error($sformatf("carrier %0d at grid phase %0d gave no frame strobe after its lock", c, phase[c]));
        continue;
      end
      offset = grid_rise_sample[c];
      if (offset < 0) begin
        report_error($sformatf("carrier %0d frame strobe in cycle %0d follows no sample of the carrier by %0d cycles",
                               c, grid_rise[c], strobes.delay));
        continue;
      end
      // index of the input sample after the strobe's, less that of the boundary
      offset   = offset + 1;
      boundary = useful[c] + 1023 + PSS_TO_BOUNDARY;
      offset   = offset - boundary;
      offset   = offset - 2048 * ((offset + 1024 + 2048 * 64) / 2048 - 64);
      report_note($sformatf("carrier %0d at grid phase %0d: strobe %0d input samples from the boundary", c, phase[c], offset));
      if (offset > 16 || offset < -16) begin
        report_check($sformatf("carrier %0d at grid phase %0d: frame strobe %0d input samples from the half-frame boundary, more than one decimated sample",
                               c, phase[c], offset));
      end
    end
  endtask

  // Every pair of root and phase, with the word above and below
  task automatic grid_sweep();
    report_note($sformatf("PSS at every grid phase of every root, frequency word %0.0f Hz above and below the offset", RESIDUAL_HZ + 29.3));
    traffic.tag_error_period = 0;
    for (int first = 0; first < 16; first += 2) grid_group(first, first == 0 || first == 2 || first == 14);
  endtask

  // ==========================================================================
  // Study: residual frequency with noise (not among the sign-off runs)
  // ==========================================================================

  // make residual-noise gives this run +draw=N and +draws=K, and it runs
  // draws N to N+K-1 one after the other, each from a reset of both domains
  // with its own grid phase p0, noise and traffic. Carrier c carries root
  // c mod 3 once
  // per half-frame of 128 decimated samples, its useful part at grid phase
  // (p0 + 5c) mod 16, with no frequency offset, a peak of 1,500 LSB on either
  // rail and uniform noise of +-20 LSB on each rail of every input sample
  // (+noise_lsb=N sets another bound, 0 none).
  // CONTROL is 0x35, FREQ_STEP_SHIFT 5, FREQ_INIT 0 and DECIM_SHIFT 20.
  // Receive traffic offers 0.8 samples a cycle in bursts, over the carriers
  // in random order. Every carrier's FREQ is read every 50,000 cycles for
  // 400,000 cycles and printed as a 'residual' line. The run fails where a
  // carrier finds fewer peaks than its traffic carries, or where a read is
  // not the model's word.
  localparam int RESIDUAL_CYCLES = 400000;
  localparam int RESIDUAL_READ   = 50000;
  // 4,608 offers in every 5,760 cycles: 0.8 a cycle
  localparam int RESIDUAL_PACE   = 5760;
  // found peaks a carrier must reach: its 400,000 x 0.8 / 6 samples hold
  // 26 half-frames, less the lock and a margin for the bursts
  localparam int RESIDUAL_PEAKS  = 22;

  task automatic test_residual_noise();
    int first;
    int count;
    int noise_lsb;
    if (!$value$plusargs("draw=%d", first)) first = 0;
    if (!$value$plusargs("draws=%d", count)) count = 1;
    if (!$value$plusargs("noise_lsb=%d", noise_lsb)) noise_lsb = 20;
    watchdog(real'(count) * real'(RESIDUAL_CYCLES + 60000) * core_period);
    for (int draw = first; draw < first + count; draw++) residual_draw(draw, noise_lsb);
  endtask

  task automatic residual_draw(int draw, int noise_lsb);
    int           p0;
    random_source draw_random;
    logic [31:0]  freq;
    longint       start;
    int           word;
    int           model_before;
    int           phase;
    int           farthest [CARRIERS];

    // the generator's first words stay close for close seeds
    draw_random = new(seed_of("residual_noise") + 32'h9e37_79b9 * (draw + 1));
    repeat (16) void'(draw_random.next());
    traffic     = new(draw_random.next());
    p0          = draw_random.range(0, 15);
    reset_all();
    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
    config_write(REG_DECIM_SHIFT, 20);
    config_write(REG_LOOP_GAIN, 'h0205);
    for (int c = 0; c < CARRIERS; c++) config_write(carrier_register(c, REG_FREQ_INIT), 0);
    config_write(REG_CONTROL, TIMING_LOOP_EN | FREQ_LOOP_EN | unlock_field(4));
    for (int c = 0; c < CARRIERS; c++) begin
      phase = (p0 + 5 * c) % 16;
      pss_signal(c, c % 3, GRID_USEFUL_BASE + phase - PSS_PREFIX, SHORT_HALF_FRAME * 16, -1, 0.0);
      traffic.signal[c].index      = 0;
      traffic.signal[c].pss_prefix = PSS_PREFIX;
      traffic.signal[c].pss_rms    = 1500.0 / pss_wave_peak(c % 3);
      traffic.signal[c].noise_peak = real'(noise_lsb);
      traffic.signal[c].noise_rms  = 0.0;
      traffic.signal[c].tone_rms   = 0.0;
      traffic.signal[c].dc         = 0.0;
      traffic.signal[c].full_scale = 0;
      farthest[c] = 0;
    end

    // More than the transmit rate, so the FIFOs overflow and the words are
    // not checked.
    for (int c = 0; c < CARRIERS; c++) begin
      transmit.check_data[c]   = 0;
      transmit.timing_known[c] = 0;
      allow_overflow[c]        = 1;
    end
    report_note($sformatf("residual study: draw %0d, p0 %0d, noise +-%0d LSB", draw, p0, noise_lsb));
    traffic.tag_error_period = 0;
    traffic.run_max = 16;
    traffic.pace(RESIDUAL_PACE);
    start_traffic(TRAFFIC_NOMINAL);
    start = cycle;

    for (int k = 1; k <= RESIDUAL_CYCLES / RESIDUAL_READ; k++) begin
      wait_cycles(start + longint'(k) * RESIDUAL_READ - cycle);
      for (int c = 0; c < CARRIERS; c++) begin
        model_before = model.freq_word[c];
        reg_read(carrier_register(c, REG_FREQ), freq);
        word = sign_extend24(int'(freq));
        // a step may fall within the read
        if (model.sync_exact[c] && word != model_before && word != model.freq_word[c]) begin
          report_error($sformatf("carrier %0d: FREQ reads %0d where the model holds %0d", c, word, model.freq_word[c]));
        end
        if ((word < 0 ? -word : word) > farthest[c]) farthest[c] = word < 0 ? -word : word;
        $display("residual: draw %0d noise %0d cycle %0d carrier %0d root %0d phase %0d peaks %0d word %0d",
                 draw, noise_lsb, cycle - start, c, c % 3, (p0 + 5 * c) % 16, model.peaks_seen[c], word);
      end
    end
    traffic_enabled = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (model.peaks_seen[c] < RESIDUAL_PEAKS) begin
        report_error($sformatf("stimulus: carrier %0d found %0d peaks in the model, fewer than %0d", c, model.peaks_seen[c], RESIDUAL_PEAKS));
      end
      $display("residual farthest: draw %0d noise %0d carrier %0d root %0d phase %0d peaks %0d word %0d",
               draw, noise_lsb, c, c % 3, (p0 + 5 * c) % 16, model.peaks_seen[c], farthest[c]);
    end
  endtask

  // ==========================================================================
  // Run: correlator queue under the review's burst
  // ==========================================================================

  task automatic test_burst();
    int half = SHORT_HALF_FRAME;
    logic [31:0] events;

    watchdog(2500000.0);
    reset_all();
    config_write(REG_CONTROL, TIMING_LOOP_EN | unlock_field(4));
    config_write(REG_HALF_FRAME, half);
    config_write(REG_STROBE_OFFSET, 70);
    config_write(REG_DECIM_SHIFT, 19);
    for (int c = 0; c < CARRIERS; c++) begin
      pss_signal(c, (c + 1) % 3, 1015 + 96 * c + (c == 5 ? 16 : 0), half * 16, -1, 300.0 * c - 700.0);
      traffic.signal[c].noise_rms = 500.0;
    end

    // Carrier 2 peaks at 97% of the detection level, so it never locks.
    // Its offset keeps most decimated samples between 16 and 31.
    traffic.signal[2].pss_rms       = 425.0;
    traffic.signal[2].noise_rms     = 300.0;
    traffic.signal[2].dc            = 180.0;
    traffic.signal[2].offset_cycles = 0.0;

    // bring every carrier to a count of 15 before the first round
    for (int k = 0; k < 15; k++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        logic [31:0] word;
        word = traffic.signal[c].next();
        offered_carrier.push_back(c);
        offered_data.push_back(word);
        offered_tag.push_back(c[2:0]);
      end
    end
    traffic_enabled = 1;
    while (offered_carrier.size() > 0) wait_cycles(1);
    wait_cycles(3);
    start_traffic(TRAFFIC_REVIEW_BURST);

    wait_results(184);
    for (int c = 0; c < CARRIERS; c++) begin
      if (model.locks_seen[c] != (c == 2 ? 0 : 1)) report_error($sformatf("stimulus: carrier %0d locked %0d times in the model", c, model.locks_seen[c]));
    end
    if (model.peak_position[5] % 2 != 1) report_error("stimulus: carrier 5 peak is not on its burst decimation");
    check_all_carriers();
    wait_results(half + 184);
    check_all_carriers();
    reg_read(REG_EVENTS, events);
    if (events[0] !== 1'b0) report_error("QUEUE_OVERFLOW set");
    final_events();
    close_decision();
  endtask

  // ==========================================================================
  // CONTROL written in the cycle in which a window's close is decided
  // ==========================================================================

  // Carrier 0 alone, one sample a cycle, locks on a PSS in every half-frame
  // but the one of each trial, whose close is a miss. The sample that
  // decides that close is held and accepted a chosen number of cycles after
  // an access starts, always at an edge of apb_clk with the same place
  // against core_clk, so that the access is performed in the same cycle
  // after its start each time. A write of CONTROL that the close takes
  // unlocks the carrier at this miss. A read of STATE, with the carrier
  // set to unlock at its first miss, shows whether the close had been
  // decided when the read was performed. Both outcomes are monotonic in the
  // delay, and the write that lands in the last cycle in which the read
  // still sees the carrier locked, the cycle of the decision, must keep the
  // setting that stood before it.
  longint apb_reference_edge;
  longint apb_reference_cycle;

  // index of the last falling edge of apb_clk, at 13.1 ns and every 20 ns on
  function automatic longint apb_edge_now();
    return longint'($rtoi(($realtime - 13.1) / 20.0 + 0.001));
  endfunction

  // falling edges of apb_clk between repeats of their place against core_clk
  function automatic longint apb_phase_edges();
    longint a;
    longint b;
    longint rest;
    a = core_khz;
    b = 50000;
    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    return 50000 / a;
  endfunction

  // the next trial's edge at least some cycles ahead, and its core cycle
  function automatic void apb_trial_edge(longint ahead, output longint target_edge, output longint start);
    longint step;
    step  = apb_phase_edges();
    target_edge  = apb_reference_edge;
    while (apb_reference_cycle + (target_edge - apb_reference_edge) * core_khz / 50000 < cycle + ahead || target_edge <= apb_edge_now()) target_edge += step;
    start = apb_reference_cycle + (target_edge - apb_reference_edge) * core_khz / 50000;
  endfunction

  // the carrier's next sample decides a window's close that misses
  function automatic bit deciding_sample_next();
    return model.locked[0] && model.count[0] == 15 &&
           model.decimated_count[0] == (model.peak_position[0] + 8) % model.half_frame && pending_of(0) == 0;
  endfunction

  task automatic close_trial(bit write, int delay, output bit outcome);
    longint target_edge;
    longint start;
    longint release_cycle;
    longint accepted_at;
    logic [31:0] rdata;
    logic [31:0] state;
    bit slverr;
    bit completed;
    int occurrence;
    int misses;

    // locked with a peak found and no miss since, the PSS of the next
    // half-frame left out
    while (!(model.locked[0] && model.miss_count[0] == 0 && model.peaks_since_lock[0] > 0)) wait_cycles(16);
    occurrence = traffic.signal[0].pss_occurrence();
    traffic.signal[0].pss_absent[occurrence + 1] = 1;
    misses = model.misses_seen[0];
    while (!deciding_sample_next()) wait_cycles(1);
    traffic.paused[0] = 1;

    apb_trial_edge(200, target_edge, start);
    release_cycle = start + delay;
    apb_phase = APB_IDLE;
    if (misses != model.misses_seen[0]) report_error("stimulus: a miss came before the trial's close");
    fork
      begin
        while (apb_edge_now() < target_edge - 1) @(negedge apb_clk);
        apb_access(write, write ? REG_CONTROL : carrier_register(0, REG_STATE), unlock_field(1), rdata, slverr, completed);
      end
      begin
        while (cycle < release_cycle) begin
          @(posedge core_clk);
          #0.2;
        end
        release_strobe_sample(0);
      end
    join
    wait_cycles(2);
    accepted_at = last_accept_cycle;
    traffic.paused[0] = 0;
    if (apb_start_cycle != start) report_error($sformatf("stimulus: access started in cycle %0d, %0d expected", apb_start_cycle, start));
    if (!completed || slverr) report_error("access of the close trial not completed normally");
    if (model.misses_seen[0] != misses + 1) report_error("stimulus: the trial's close was not a miss in the model");
    if (write) begin
      config_apply(REG_CONTROL, unlock_field(1));
      wait_cycles(300);
      reg_read(carrier_register(0, REG_STATE), state);
      outcome = !state[0];
      if (outcome && model.locked[0]) model.unlock_now(0);
      model_change_cycle[0] = cycle;
    end else begin
      outcome = rdata[0];
    end
    report_note($sformatf("%s started in cycle %0d, deciding sample accepted in cycle %0d (%0d): %s",
                          write ? "CONTROL write" : "STATE read", start, accepted_at, delay,
                          write ? (outcome ? "the close took the new setting" : "the close kept the setting before") :
                                  (outcome ? "carrier still locked" : "carrier already unlocked")));
    if (accepted_at != release_cycle) report_error($sformatf("stimulus: deciding sample accepted in cycle %0d, %0d expected", accepted_at, release_cycle));
    trial_delay.push_back(delay);
    trial_write.push_back(write);
    trial_outcome.push_back(outcome);
  endtask

  int trial_delay   [$];
  bit trial_write   [$];
  bit trial_outcome [$];

  // every trial of one kind agrees with a single boundary
  function automatic void check_trials(bit write, int boundary);
    foreach (trial_delay[i]) begin
      if (trial_write[i] == write && trial_outcome[i] != (trial_delay[i] >= boundary)) begin
        report_error($sformatf("%s trial at a delay of %0d disagrees with the boundary at %0d", write ? "CONTROL write" : "STATE read", trial_delay[i], boundary));
      end
    end
  endfunction

  // smallest delay with the outcome set, between one without it and one with it
  task automatic close_boundary(bit write, int low, int high, output int found);
    bit outcome;
    found = high;
    close_setting(write);
    close_trial(write, low, outcome);
    if (outcome) report_error($sformatf("stimulus: a delay of %0d already gives the later outcome", low));
    close_setting(write);
    close_trial(write, high, outcome);
    if (!outcome) report_error($sformatf("stimulus: a delay of %0d does not give the later outcome", high));
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      close_setting(write);
      close_trial(write, middle, outcome);
      if (outcome) high = middle;
      else low = middle;
    end
    found = high;
  endtask

  // A write trial starts from a setting of 8 misses, a read trial from 1.
  task automatic close_setting(bit write);
    while (!(model.locked[0] && model.miss_count[0] == 0 && model.peaks_since_lock[0] > 0)) wait_cycles(16);
    quiet_begin();
    config_write(REG_CONTROL, unlock_field(write ? 8 : 1));
    quiet_end();
  endtask

  task automatic close_decision();
    int write_boundary;
    int read_boundary;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    report_note("CONTROL written around the decision of a window's close");
    unlock_phase_start();
    config_write(REG_CONTROL, unlock_field(8));
    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
    config_write(REG_STROBE_OFFSET, 64);
    fade_signal(0, -1, 0, 0);
    feed_fast(6'h01);

    // the reference edge and its cycle
    apb_access(0, REG_ID, 0, rdata, slverr, completed);
    apb_reference_edge  = apb_start_edge;
    apb_reference_cycle = apb_start_cycle;

    // The write's outcome turns between two adjacent delays: one cycle
    // later the write lands in the cycle of the decision and the close
    // keeps the setting before it, one cycle earlier the close takes the
    // new one. One more trial on each side holds the turn to one place.
    close_boundary(1, -130, 20, write_boundary);
    foreach (extra_delays[i]) begin
      bit outcome;
      close_setting(1);
      close_trial(1, write_boundary + extra_delays[i], outcome);
    end
    check_trials(1, write_boundary);

    // The unlock of that close shows in STATE no earlier than the cycle
    // after the decision, so a read performed in the cycle of a write that
    // the close keeps out, or later, cannot see the carrier locked.
    close_boundary(0, -130, 20, read_boundary);
    check_trials(0, read_boundary);
    report_note($sformatf("a write is taken by the close from a delay of %0d and kept out from %0d, a STATE read sees the carrier locked from %0d",
                          write_boundary, write_boundary - 1, read_boundary));
    if (read_boundary > write_boundary - 1) begin
      report_error($sformatf("STATE read at a delay of %0d saw the carrier unlocked by a close that a write at that delay was still in time for", write_boundary - 1));
    end
    final_events();
  endtask

  int extra_delays [2] = '{-2, 1};


  // ==========================================================================
  // Run: carriers primed one at a time
  // ==========================================================================

  task automatic test_startup();
    int start_order [CARRIERS] = '{3, 0, 5, 1, 4, 2};
    longint sent_start [CARRIERS];

    watchdog(700000.0);
    reset_all();
    config_write(REG_CONTROL, HOLD_ACQUIRE);
    config_write(REG_FILL_TARGET, 96);
    for (int c = 0; c < CARRIERS; c++) begin
      traffic.paused[c] = 1;
      traffic.signal[c].noise_rms = 4000.0;
      config_write(carrier_register(c, REG_RATIO_INIT), 40 * c - 100);
    end
    start_traffic(TRAFFIC_NOMINAL);
    for (int k = 0; k < CARRIERS; k++) begin
      traffic.paused[start_order[k]] = 0;
      wait_cycles(500 + 113 * k);
    end
    wait_primed(6'h3F, 3000);
    wait_cycles(200);
    for (int c = 0; c < CARRIERS; c++) sent_start[c] = transmit.record[c].transfer_cycle.size();
    wait_cycles(2 * model.slot_period);
    for (int c = 0; c < CARRIERS; c++) begin
      longint count;
      count = transmit.record[c].transfer_cycle.size() - sent_start[c];
      if (count != 2 * 768) report_error($sformatf("carrier %0d sent %0d words in two slot periods, expected %0d", c, count, 2 * 768));
    end
    for (int c = 0; c < CARRIERS; c++) begin
      if (transmit.primings[c] != 1) report_error($sformatf("carrier %0d primed %0d times", c, transmit.primings[c]));
      check_carrier(c, 1);
    end

    // The other grade's period written in mid-traffic and back. The checker
    // finds the cycle of each change from the slots around it, so that no
    // slot is lost, made twice or given to another carrier.
    report_note("TX_SLOT_PERIOD of 6,875 and 7,500 written in mid-traffic");
    check_slot_rate(2, "for the clock");
    slot_period_write(grade_period == KEPT_PERIOD ? SLOT_PERIOD_RESET : KEPT_PERIOD);
    wait_cycles(300);
    check_slot_rate(2, "written in mid-traffic");
    slot_period_write(grade_period);
    wait_cycles(300);
    check_slot_rate(2, "written back in mid-traffic");
    if (!transmit.locked) report_error($sformatf("transmit slots not followed across the writes (%s)", transmit.describe()));
    for (int c = 0; c < CARRIERS; c++) begin
      if (transmit.primings[c] != 1) report_error($sformatf("carrier %0d primed %0d times across the writes of TX_SLOT_PERIOD", c, transmit.primings[c]));
      check_carrier(c, 1);
    end
    final_events();
  endtask

  // ==========================================================================
  // Run: FIFO underflow and overflow
  // ==========================================================================

  task automatic test_underflow();
    logic [31:0] status;
    logic [31:0] state;

    watchdog(1000000.0);
    reset_all();
    config_write(REG_CONTROL, HOLD_ACQUIRE);
    for (int c = 0; c < CARRIERS; c++) traffic.signal[c].noise_rms = 3000.0;
    start_traffic(TRAFFIC_NOMINAL);
    wait_primed(6'h3F, 3000);
    wait_cycles(2000);

    // carrier 2 pauses for 6 us
    traffic.paused[2] = 1;
    wait_cycles(760);
    if (transmit.underflows[2] != 1) report_error($sformatf("carrier 2 underflowed %0d times in its pause", transmit.underflows[2]));
    reg_read(REG_STATUS, status);
    if (status[18] !== 1'b0) report_error("carrier 2 still PRIMED after its underflow");
    check_events(32'h0004_0000, 0);
    wait_cycles(65);
    traffic.paused[2] = 0;
    wait_cycles(400);
    reg_read(REG_STATUS, status);
    if (status[18] !== 1'b0) report_error("carrier 2 PRIMED before its fill reached FILL_TARGET");
    wait_primed(6'h3F, 2000);
    wait_cycles(300);
    reg_read(REG_STATUS, status);
    if (status[21:16] !== 6'h3F) report_error($sformatf("STATUS %08h after carrier 2 refilled", status));
    clear_events(32'h0004_0000);
    check_events(0, 0);
    wait_cycles(1500);
    check_events(0, 0);

    // carrier 0 at one sample every two cycles overflows its FIFO
    transmit.droppable_now[0] = 1;
    transmit.timing_known[0]  = 0;
    allow_overflow[0]         = 1;
    traffic.overdrive_carrier = 0;
    start_traffic(TRAFFIC_OVERDRIVE);
    wait_cycles(1200);
    expect_overflow[0] = 1;
    reg_read(carrier_register(0, REG_STATE), state);
    if (state[24:16] < 250) report_error($sformatf("carrier 0 FIFO_FILL %0d while overdriven", state[24:16]));
    wait_cycles(800);
    traffic.paused[0] = 1;
    start_traffic(TRAFFIC_NOMINAL);
    transmit.droppable_now[0] = 0;
    wait_cycles(1700);
    traffic.paused[0] = 0;
    check_events(32'h0000_0100, 0);
    clear_events(32'h0000_0100);
    wait_cycles(1500);
    check_carrier(1, 1);
    final_events();
    check_events(0, 0);
    slot_period_edges();
  endtask

  // Slot rates at the edges of TX_SLOT_PERIOD, with the receive stream paced
  // to each. At 4,608 or less a slot comes in every cycle, so the stream
  // offers one sample a cycle. The checker follows every change, and the
  // clock's period written after each of those values starts from the sum
  // that it left, which the slots after it show.
  task automatic slot_period_edges();
    logic [31:0] edge_values [6] = '{32'd8191, 32'hA5A5_3AF0, 32'd4609, 32'd4608, 32'd4607, 32'd0};
    report_note("slot rates at the edges of TX_SLOT_PERIOD");
    wait_primed(6'h3F, 3000);
    wait_cycles(600);
    foreach (edge_values[i]) begin
      if (edge_values[i][12:0] <= SLOT_STEP) start_traffic(TRAFFIC_FULL);
      slot_period_write(edge_values[i]);
      wait_cycles(1000);
      reg_expect(REG_TX_SLOT_PERIOD, edge_values[i] & 32'h1FFF, "TX_SLOT_PERIOD at an edge value");
      check_slot_rate(1, $sformatf("written as %08h", edge_values[i]));
      if (edge_values[i][12:0] <= SLOT_STEP) begin
        start_traffic(TRAFFIC_NOMINAL);
        slot_period_write(grade_period);
        wait_cycles(grade_period + 1000);
        if (!transmit.locked) report_error($sformatf("transmit slots not followed after TX_SLOT_PERIOD %0d (%s)", edge_values[i], transmit.describe()));
      end
    end
    check_slot_rate(1, "written back from 0");
    for (int c = 0; c < CARRIERS; c++) check_carrier(c, 1);
    final_events();
  endtask

  // ==========================================================================
  // Runs: a reset of one domain in the middle of an APB access
  // ==========================================================================

  typedef struct {
    bit         write;
    apb_phase_t phase;
    real        offset;
    bit         short_pulse;
  } reset_case_t;

  function automatic void reset_cases(ref reset_case_t cases [$]);
    apb_phase_t phases [4] = '{APB_SETUP, APB_ACCESS, APB_WAIT, APB_DONE};
    real offsets [4] = '{1.7, 12.3, 4.1, 2.2};
    cases.delete();
    for (int w = 0; w < 2; w++) begin
      for (int p = 0; p < 4; p++) cases.push_back('{write: w[0], phase: phases[p], offset: offsets[p], short_pulse: 0});
      cases.push_back('{write: w[0], phase: APB_WAIT, offset: 15.6, short_pulse: 0});
      cases.push_back('{write: w[0], phase: APB_ACCESS, offset: 3.3, short_pulse: 0});
      cases.push_back('{write: w[0], phase: APB_WAIT, offset: 4.1, short_pulse: 1});
    end
  endfunction

  task automatic restart_open_loop();
    wait_running(400);
    config_write(REG_CONTROL, unlock_field(4));
    config_write(REG_LOOP_GAIN, 'h0305);
    start_traffic(TRAFFIC_NOMINAL);
  endtask

  // Writes of STROBE_WIDTH against one carrier's strobe, which rises from
  // before the access to after the write has landed. A stretch that the
  // write lands in keeps the width it started with, and later strobes take
  // the new one. Widths alternate between 8 and 3 cycles.
  task automatic strobe_write_sweep();
    int widths [2] = '{8, 3};
    int held;
    int rises;
    int lead;
    longint offset;
    longint kept_last;
    longint taken_first;
    longint kept_offset [$];
    int     kept_width  [$];
    bit     landed;
    report_note("STROBE_WIDTH written during stretches");
    config_write(REG_STROBE_OFFSET, 32'h0007_0040);
    hold_strobe_sample(held);
    if (held < 0) return;
    release_strobe_sample(held);
    wait_strobe_high(held);
    wait_cycles(10);
    traffic.paused[held] = 0;
    if (strobes.delay < 0) begin
      report_error("stimulus: no frame strobe before the write sweep");
      return;
    end
    kept_last   = -100;
    taken_first = 100;
    for (int k = 0; k < 5; k++) begin
      hold_strobe_sample(held);
      if (held < 0) return;
      rises = strobes.rises[held];
      release_strobe_sample(held);
      lead = strobes.delay - 3 * k + 1;
      if (lead > 0) wait_cycles(lead);
      config_write(REG_STROBE_OFFSET, {13'd0, 3'(widths[(k + 1) % 2] - 1), 3'd0, 13'd64});
      for (int t = 0; t < 60 && (strobes.rises[held] == rises || strobes.stretch_length[held] != 0); t++) wait_cycles(1);
      traffic.paused[held] = 0;
      if (strobes.rises[held] == rises) begin
        report_error($sformatf("carrier %0d strobe not seen in the write sweep", held));
        continue;
      end
      offset = strobes.last_rise[held] - apb_start_cycle;
      report_note($sformatf("carrier %0d strobe rose %0d cycles after the write's setup cycle and ran %0d cycles (width %0d before the write, %0d after)",
                            held, offset, strobes.last_length[held], widths[k % 2], widths[(k + 1) % 2]));
      if (strobes.last_length[held] == widths[k % 2]) begin
        if (offset > kept_last) kept_last = offset;
        kept_offset.push_back(offset);
        kept_width.push_back(widths[k % 2]);
      end else if (offset < taken_first) begin
        taken_first = offset;
      end
    end

    // The write landed after the last kept start and by the first taken
    // one, so it fell inside every kept stretch that lasted past that.
    landed = 0;
    foreach (kept_offset[i]) begin
      if (!landed && kept_offset[i] < taken_first && taken_first - kept_offset[i] < kept_width[i]) begin
        landed = 1;
        report_note($sformatf("the write landed inside the %0d-cycle stretch that rose %0d cycles after the setup, which kept its width",
                              kept_width[i], kept_offset[i]));
      end
    end
    if (kept_last > taken_first + 1) report_error($sformatf("a strobe rising %0d cycles after the setup kept the old width, one at %0d took the new", kept_last, taken_first));
    else if (!landed) report_error($sformatf("no write landed inside a stretch: kept up to %0d, taken from %0d", kept_last, taken_first));
  endtask

  // core reset in the third cycle of a stretch of eight, then the register
  // read and written from the first cycle after the reset
  task automatic strobe_core_reset();
    int held;
    int seen_before;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    report_note("core reset during a stretch");
    config_write(REG_STROBE_OFFSET, 32'h0007_0040);
    hold_strobe_sample(held);
    if (held < 0) return;
    release_strobe_sample(held);
    wait_strobe_high(held);
    wait_cycles(2);
    if (frame_strobe[held] !== 1'b1) report_error($sformatf("stimulus: carrier %0d stretch not running at the core reset", held));
    #1.0;
    core_rst_n = 1'b0;
    forget_events();
    #0.01;
    if (frame_strobe !== 6'b0) report_error($sformatf("frame strobes %b at once in a core reset during a stretch", frame_strobe));
    #(5.0 * core_period);
    core_rst_n = 1'b1;
    traffic.paused[held] = 0;
    model.reset_registers();
    model.clear();
    seen_before = strobes.seen[0] + strobes.seen[1] + strobes.seen[2] + strobes.seen[3] + strobes.seen[4] + strobes.seen[5];
    apb_access(0, REG_STROBE_OFFSET, 0, rdata, slverr, completed);
    if (!completed || !slverr) report_error("STROBE_OFFSET read in the first cycle after a core reset not answered with PSLVERR");
    apb_access(1, REG_STROBE_OFFSET, 32'h0005_1234, rdata, slverr, completed);
    if (!completed || !slverr) report_error("STROBE_OFFSET write in the memory clear not answered with PSLVERR");
    wait_running(400);
    wait_clear_seen();
    reg_expect(REG_STROBE_OFFSET, STROBE_OFFSET_RESET, "STROBE_OFFSET after a core reset and a write in the memory clear");
    restart_open_loop();
    wait_primed(6'h3F, 3000);
    if (strobes.seen[0] + strobes.seen[1] + strobes.seen[2] + strobes.seen[3] + strobes.seen[4] + strobes.seen[5] != seen_before) begin
      report_error("frame strobe after a core reset that cut a stretch");
    end
  endtask

  task automatic test_core_reset();
    reset_case_t cases [$];
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    longint release_cycle;
    longint served_cycle;
    int waited;
    bit access_done;

    watchdog(4000000.0);
    reset_all();
    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
    config_write(REG_STROBE_OFFSET, 64);
    for (int c = 0; c < CARRIERS; c++) pss_signal(c, c % 3, 64 + 48 * c, 4096, -1, 0.0);
    restart_open_loop();
    wait_locked(6'h3F, 20000);
    check_all_carriers();
    strobe_write_sweep();
    strobe_core_reset();
    reset_cases(cases);
    foreach (cases[i]) begin
      wait_cycles(300);
      access_done = 0;
      apb_phase   = APB_IDLE;
      fork
        begin
          apb_access(cases[i].write, REG_LOOP_GAIN, 32'h0000_0A0B, rdata, slverr, completed);
          access_done = 1;
        end
        begin
          wait (apb_phase == cases[i].phase || apb_phase == APB_DONE);
          #(cases[i].offset);
          core_rst_n = 1'b0;
          forget_events();

          // A short reset ends while the request is still high, which the
          // core side must not take.
          if (cases[i].short_pulse) begin
            #(3.0 * core_period);
          end else begin
            #(10.0 * core_period);
            for (int k = 0; k < 80 && !access_done; k++) @(negedge apb_clk);
            #7.37;
          end
          core_rst_n = 1'b1;
          release_cycle = cycle;
          wait (access_done);
        end
      join
      report_note($sformatf("core reset case %0d: %s at %s + %0.1f ns: %s", i, cases[i].write ? "write" : "read", cases[i].phase.name(), cases[i].offset,
                            !completed ? "not completed" : slverr ? "PSLVERR" : $sformatf("normal, %08h", rdata)));
      if (!completed) report_error($sformatf("case %0d: access not completed around a core reset", i));
      else if (cases[i].phase == APB_DONE && slverr) report_error($sformatf("case %0d: access done before the reset has PSLVERR", i));
      else if (cases[i].phase == APB_SETUP && cases[i].offset < 5.0 && !slverr) report_error($sformatf("case %0d: access that met the reset before its request has no PSLVERR", i));
      else if (!slverr && !cases[i].write && rdata !== 32'h0000_0305) report_error($sformatf("case %0d: read completed normally with %08h, expected 00000305", i, rdata));
      model.reset_registers();

      // an access in the first cycle after the reset ends meets the memory clear
      apb_access(0, REG_ID, 0, rdata, slverr, completed);
      if (!completed || (!slverr && !cases[i].short_pulse)) report_error($sformatf("case %0d: access in the memory clear not answered with PSLVERR", i));
      else if (slverr && apb_wait_count > 8) report_error($sformatf("case %0d: access in the memory clear took %0d wait cycles", i, apb_wait_count));
      apb_access(1, REG_THRESHOLD, 32'h0000_0011, rdata, slverr, completed);
      if (!completed || (!slverr && !cases[i].short_pulse)) report_error($sformatf("case %0d: write in the memory clear not answered with PSLVERR", i));
      waited = 0;
      do begin
        apb_access(0, REG_ID, 0, rdata, slverr, completed);
        waited++;
      end while (completed && slverr && waited < 100);
      served_cycle = cycle;
      if (slverr || rdata !== ID_VALUE) report_error($sformatf("case %0d: ID after the memory clear reads %08h", i, rdata));
      if (served_cycle - release_cycle < 256) report_error($sformatf("case %0d: access served %0d cycles after the reset, inside the memory clear", i, served_cycle - release_cycle));
      if (served_cycle - release_cycle > 420) report_error($sformatf("case %0d: access served only %0d cycles after the reset", i, served_cycle - release_cycle));
      reg_expect(REG_LOOP_GAIN, 32'h0000_0204, "LOOP_GAIN after a core reset");
      if (!cases[i].short_pulse) reg_expect(REG_THRESHOLD, 32'h0000_0040, "THRESHOLD after a write in the memory clear");
      else config_write(REG_THRESHOLD, 32'h0000_0040);
      check_events(expected_events(), 0);
      if (i == 0) begin
        model.reset_registers();
        model.clear();
        check_all_carriers();
      end
      restart_open_loop();
      wait_primed(6'h3F, 3000);
    end
    wait_cycles(500);
    check_carrier(0, 1);
    final_events();
    slot_period_core_reset();
    unlock_core_reset();
    reset_in_clear();
  endtask

  // TX_SLOT_PERIOD at 7,500 through a core reset alone in mid-traffic: the
  // register keeps its value, a write in the memory clear has no effect,
  // and traffic restarts at the slot rate that the value sets. Then writes
  // of the register meet a core reset at three points of the access.
  task automatic slot_period_core_reset();
    logic [31:0] rdata;
    logic [31:0] value;
    bit slverr;
    bit completed;
    apb_phase_t phases [3] = '{APB_ACCESS, APB_WAIT, APB_WAIT};
    real offsets [3] = '{3.3, 4.1, 15.6};
    report_note("TX_SLOT_PERIOD through a core reset alone in mid-traffic");
    if (model.slot_period != KEPT_PERIOD) begin
      slot_period_write(KEPT_PERIOD);
      wait_cycles(300);
    end
    wait_primed(6'h3F, 3000);
    check_slot_rate(1, "before a core reset alone");
    core_reset_pulse(5.0 * core_period);
    first_access(1, REG_TX_SLOT_PERIOD, SLOT_PERIOD_RESET, rdata, slverr);
    if (!slverr) report_error("TX_SLOT_PERIOD write in the first cycle after a core reset not answered with PSLVERR");
    wait_cleared();
    reg_expect(REG_TX_SLOT_PERIOD, KEPT_PERIOD, "TX_SLOT_PERIOD after a core reset alone and a write in its memory clear");
    restart_open_loop();
    wait_primed(6'h3F, 3000);
    wait_cycles(300);
    check_slot_rate(2, "after a core reset alone");
    for (int c = 0; c < CARRIERS; c++) check_carrier(c, 1);

    // A write that the core performed stands although the reset answers it
    // with PSLVERR, so PSLVERR allows either value and a normal end the new one.
    foreach (phases[i]) begin
      logic [31:0] earlier;
      logic [31:0] written;
      earlier = model.slot_period;
      written = earlier == KEPT_PERIOD ? grade_period + 100 : KEPT_PERIOD;
      wait_cycles(300);
      apb_phase = APB_IDLE;
      fork
        apb_access(1, REG_TX_SLOT_PERIOD, written, rdata, slverr, completed);
        begin
          wait (apb_phase == phases[i] || apb_phase == APB_DONE);
          #(offsets[i]);
          core_reset_pulse(10.0 * core_period);
        end
      join
      wait_cleared();
      reg_read(REG_TX_SLOT_PERIOD, value);
      report_note($sformatf("TX_SLOT_PERIOD write of %0d at %s + %0.1f ns met a core reset: %s, reads %0d",
                            written, phases[i].name(), offsets[i], !completed ? "not completed" : slverr ? "PSLVERR" : "normal", value));
      if (!completed) report_error("TX_SLOT_PERIOD write around a core reset not completed");
      else if (!slverr && value !== written) report_error($sformatf("TX_SLOT_PERIOD reads %0d after a write completed normally around a core reset, expected %0d", value, written));
      else if (value !== written && value !== earlier) report_error($sformatf("TX_SLOT_PERIOD reads %0d after a write around a core reset, expected %0d or %0d", value, earlier, written));
      model.write_slot_period(int'(value));
      transmit.set_period(int'(value));
      traffic.pace(int'(value));
      restart_open_loop();
      wait_primed(6'h3F, 3000);
      wait_cycles(300);
      check_slot_rate(1, "after a write around a core reset");
    end
    slot_period_write(grade_period);
    wait_cycles(300);
    check_slot_rate(1, "for the clock again");
    final_events();
  endtask

  task automatic test_apb_reset();
    reset_case_t cases [$];
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit slverr;
    bit completed;
    int restarts_before;

    watchdog(3000000.0);
    reset_all();
    for (int c = 0; c < CARRIERS; c++) traffic.signal[c].noise_rms = 2500.0;
    config_write(REG_CONTROL, 0);
    for (int c = 0; c < CARRIERS; c++) config_write(carrier_register(c, REG_FREQ_INIT), 'h1000 * (c + 1));
    start_traffic(TRAFFIC_NOMINAL);
    wait_primed(6'h3F, 3000);
    restarts_before = restarts;
    old_value = 32'h0000_0305;
    config_write(REG_LOOP_GAIN, old_value);
    reset_cases(cases);
    foreach (cases[i]) begin
      wait_cycles(200);
      new_value = {20'h0, 4'(i), 4'h0, 4'(15 - i)};
      apb_phase = APB_IDLE;
      fork
        apb_access(cases[i].write, REG_LOOP_GAIN, new_value, rdata, slverr, completed);
        begin
          wait (apb_phase == cases[i].phase || apb_phase == APB_DONE);
          #(cases[i].offset);
          apb_rst_n = 1'b0;
          #(45.0 + 0.21 * i);
          apb_rst_n = 1'b1;
        end
      join
      report_note($sformatf("APB reset case %0d: %s at %s + %0.1f ns: %s", i, cases[i].write ? "write" : "read", cases[i].phase.name(), cases[i].offset,
                            !completed ? "abandoned" : slverr ? "PSLVERR" : $sformatf("normal, %08h", rdata)));
      if (cases[i].phase == APB_DONE && !completed) report_error($sformatf("case %0d: access before the APB reset not completed", i));
      if (cases[i].phase != APB_DONE && completed) begin
        if (slverr) report_error($sformatf("case %0d: access across an APB reset answered with PSLVERR", i));
        else if (!cases[i].write && rdata !== old_value) report_error($sformatf("case %0d: read across an APB reset gave %08h", i, rdata));
      end

      // an access in the first cycle after the reset ends is served
      apb_access(0, REG_LOOP_GAIN, 0, value, slverr, completed);
      if (!completed || slverr) report_error($sformatf("case %0d: first access after an APB reset not served", i));
      else if (value !== old_value && !(cases[i].write && value === new_value)) begin
        report_error($sformatf("case %0d: LOOP_GAIN reads %08h after an abandoned access, expected %08h%s", i, value, old_value,
                               cases[i].write ? $sformatf(" or %08h", new_value) : ""));
      end
      if (completed && !slverr) old_value = value;
      reg_expect(REG_CONTROL, 32'h0, "CONTROL after an APB reset");
      reg_expect(carrier_register(3, REG_FREQ_INIT), 'h4000, "FREQ_INIT after an APB reset");
    end

    // STROBE_WIDTH over APB resets: a read, then a write, in the first cycle after each
    report_note("STROBE_WIDTH across APB resets");
    config_write(REG_STROBE_OFFSET, 32'h0005_0E30);
    @(negedge apb_clk);
    #4.1;
    apb_rst_n = 1'b0;
    #45.0;
    apb_rst_n = 1'b1;
    apb_access(0, REG_STROBE_OFFSET, 0, value, slverr, completed);
    if (!completed || slverr) report_error("STROBE_OFFSET read in the first cycle after an APB reset not served");
    else if (value !== 32'h0005_0E30) report_error($sformatf("STROBE_OFFSET reads %08h after an APB reset, expected 00050e30", value));
    @(negedge apb_clk);
    #7.3;
    apb_rst_n = 1'b0;
    #45.0;
    apb_rst_n = 1'b1;
    config_write(REG_STROBE_OFFSET, 32'h0002_0E30);
    reg_expect(REG_STROBE_OFFSET, 32'h0002_0E30, "STROBE_OFFSET written in the first cycle after an APB reset");

    if (restarts != restarts_before) report_error("the datapath restarted during APB resets");
    wait_cycles(500);
    for (int c = 0; c < CARRIERS; c++) check_carrier(c, 1);
    slot_period_apb_reset();
    final_events();
    unlock_apb_reset();
  endtask

  // TX_SLOT_PERIOD at 7,500 through an APB reset alone in mid-traffic: the
  // register keeps its value and the slots run on, and a write of it as the
  // first access after the reset is served.
  task automatic slot_period_apb_reset();
    logic [31:0] value;
    bit slverr;
    bit completed;
    int restarts_before;
    report_note("TX_SLOT_PERIOD through an APB reset alone in mid-traffic");
    if (model.slot_period != KEPT_PERIOD) begin
      slot_period_write(KEPT_PERIOD);
      wait_cycles(300);
    end
    restarts_before = restarts;
    apb_phase = APB_IDLE;
    fork
      apb_access(0, REG_TX_SLOT_PERIOD, 0, value, slverr, completed);
      begin
        wait (apb_phase == APB_WAIT || apb_phase == APB_DONE);
        #4.1;
        apb_rst_n = 1'b0;
        #45.0;
        apb_rst_n = 1'b1;
      end
    join
    if (completed && (slverr || value !== KEPT_PERIOD)) report_error($sformatf("TX_SLOT_PERIOD read across an APB reset completed with %s%08h", slverr ? "PSLVERR, " : "", value));
    slot_period_write(KEPT_PERIOD + 25);
    reg_expect(REG_TX_SLOT_PERIOD, KEPT_PERIOD + 25, "TX_SLOT_PERIOD written in the first cycle after an APB reset");
    wait_cycles(300);
    check_slot_rate(1, "written in the first cycle after an APB reset");
    @(negedge apb_clk);
    #9.2;
    apb_rst_n = 1'b0;
    #45.0;
    apb_rst_n = 1'b1;
    reg_expect(REG_TX_SLOT_PERIOD, KEPT_PERIOD + 25, "TX_SLOT_PERIOD read in the first cycle after an APB reset");
    check_slot_rate(1, "after an APB reset alone");
    if (restarts != restarts_before) report_error("the datapath restarted in an APB reset with TX_SLOT_PERIOD written");
    slot_period_write(grade_period);
    wait_cycles(300);
    for (int c = 0; c < CARRIERS; c++) check_carrier(c, 1);
  endtask

  // ==========================================================================
  // Run: memory BIST in the middle of traffic
  // ==========================================================================

  localparam int BIST_DONE_EDGE = 2570;
  localparam int SYNC_STAGES    = 2;

  task automatic bist_request(bit level, real offset);
    @(negedge core_clk);
    #(offset);
    mbist_en = level;
    if (level) begin
      bist_requested     = 1;
      bist_request_cycle = cycle;
      stop_waits         = 0;
      transmit.running   = 0;
    end
  endtask

  // BIST entry in a stretch of eight: the strobe falls with rx_tready, and
  // none rises again after the exit's memory clear
  task automatic strobe_bist_entry();
    int held;
    int seen_before;
    int restarts_before;
    longint rise;
    report_note("BIST entry during a stretch");
    config_write(REG_STROBE_OFFSET, 32'h0007_0040);
    hold_strobe_sample(held);
    if (held < 0) return;
    release_strobe_sample(held);
    wait_strobe_high(held);
    rise = cycle;
    restarts_before = restarts;
    bist_request(1, 1.21);
    for (int k = 0; k < 12 && datapath_running; k++) wait_cycles(1);
    if (datapath_running) report_error("rx_tready still high 12 cycles after mbist_en");
    else if (drop_cycle - rise >= 8) report_error($sformatf("stimulus: ports dropped %0d cycles after the strobe rose, after its stretch", drop_cycle - rise));
    else report_note($sformatf("carrier %0d strobe rose in cycle %0d, ports dropped in cycle %0d", held, rise, drop_cycle));
    seen_before = strobes.seen[0] + strobes.seen[1] + strobes.seen[2] + strobes.seen[3] + strobes.seen[4] + strobes.seen[5];
    wait_cycles(3);
    bist_request(0, 0.83);
    wait_cycles(30);
    bist_requested = 0;
    traffic.paused[held] = 0;
    wait_running(600);
    wait_clear_seen();
    if (restarts != restarts_before + 1) report_error("BIST entry during a stretch did not restart the datapath once");
    reg_expect(REG_STROBE_OFFSET, 32'h0007_0040, "STROBE_OFFSET after BIST");
    start_traffic(TRAFFIC_NOMINAL);
    wait_primed(6'h3F, 3000);
    if (strobes.seen[0] + strobes.seen[1] + strobes.seen[2] + strobes.seen[3] + strobes.seen[4] + strobes.seen[5] != seen_before) begin
      report_error("frame strobe after a BIST entry that cut a stretch");
    end
  endtask

  // BIST entry with a word presented and tx_tready held low. The word stays
  // until it is taken, the rest of the entry starts in the next cycle, and
  // mbist_done comes one edge later for each further cycle of the stop. No
  // other word is sent, since the stop drops the words behind it and the
  // owed slots. With fall set, mbist_en falls during the wait, and BIST is
  // still entered and then left at once.
  task automatic bist_transmit_wait(bit fall);
    longint accepted_before;
    longint free_stop;
    longint done_edge;
    longint expected_edge;
    int restarts_before;
    logic [31:0] value;
    report_note($sformatf("BIST entry with a word presented and tx_tready low%s", fall ? ", mbist_en falling during the wait" : ""));
    start_traffic(TRAFFIC_NOMINAL);
    wait_primed(6'h3F, 3000);
    wait_cycles(200);
    if (free_drop_delay < 0) report_error("stimulus: no BIST entry with tx_tready high came before");
    tready_held_low = 1;
    for (int k = 0; k < 100 && tx_tvalid !== 1'b1; k++) wait_cycles(1);
    wait_cycles(6);
    if (tx_tvalid !== 1'b1) report_error("stimulus: no word presented with tx_tready held low");
    restarts_before = restarts;
    bist_request(1, 1.37);
    stop_transfers  = 0;
    done_rose       = 0;
    accepted_before = accepted_total;
    if (fall) begin
      wait_cycles(10);
      bist_request(0, 0.8);
    end
    while (cycle < bist_request_cycle + 37) wait_cycles(1);
    if (!datapath_running) report_error("ports dropped while a presented word waited for tx_tready");
    if (tx_tvalid !== 1'b1) report_error("presented word withdrawn while it waited at a BIST entry");
    if (accepted_total - accepted_before < 20) report_error($sformatf("receive stream took %0d samples in the wait", accepted_total - accepted_before));
    if (stop_transfers != 0) report_error("transfer while tx_tready was held low");

    // tx_tready rises between two edges, so the word is taken in the next cycle
    @(posedge core_clk);
    #0.3;
    tready_held_low = 0;
    for (int k = 0; k < 12 && datapath_running; k++) wait_cycles(1);
    report_note($sformatf("mbist_en rose in cycle %0d, the word was taken in cycle %0d, rx_tready fell in cycle %0d",
                          bist_request_cycle, stop_transfer_cycle, drop_cycle));
    if (stop_transfers != 1) report_error($sformatf("%0d words sent after tx_tready rose at a BIST entry, expected the presented one", stop_transfers));
    // The stop starts when the request leaves its two-stage synchronizer, so
    // a stop that ends in its first cycle ends two cycles after the one in
    // which mbist_en rose. The ports drop as long after the stop's last cycle
    // as they do then.
    free_stop     = bist_request_cycle + SYNC_STAGES;
    expected_edge = BIST_DONE_EDGE + (stop_transfer_cycle - free_stop);
    if (datapath_running) report_error("ports not dropped after the presented word was taken");
    else if (drop_cycle - stop_transfer_cycle != free_drop_delay - SYNC_STAGES) begin
      report_error($sformatf("rx_tready fell %0d cycles after the presented word was taken, and %0d after a stop of one cycle",
                             drop_cycle - stop_transfer_cycle, free_drop_delay - SYNC_STAGES));
    end
    if (!fall) begin
      while (mbist_done !== 1'b1 && cycle - bist_request_cycle < 4000) wait_cycles(1);
      done_edge = cycle - bist_request_cycle;
      report_note($sformatf("mbist_done rose at edge %0d, the stop lasted %0d cycles", done_edge, stop_transfer_cycle - free_stop + 1));
      if (mbist_done !== 1'b1) report_error("mbist_done not high 4000 cycles after mbist_en with a transmit wait");
      else if (done_edge != expected_edge) report_error($sformatf("mbist_done rose at edge %0d after a stop of %0d cycles, expected %0d",
                                                                 done_edge, stop_transfer_cycle - free_stop + 1, expected_edge));
      reg_expect(REG_BIST, 32'h0000_0001, "BIST after a march delayed by a transmit wait");
      bist_request(0, 0.9);
    end
    wait_cycles(40);
    bist_requested = 0;
    wait_running(600);
    wait_clear_seen();
    if (restarts != restarts_before + 1) report_error("BIST entry with a transmit wait did not restart the datapath once");
    reg_read(REG_BIST, value);
    if (fall) begin
      if (done_rose) report_error("mbist_done rose after mbist_en fell during the transmit wait");
      if (value !== 32'h0) report_error($sformatf("BIST %08h after mbist_en fell during the transmit wait, expected 00000000", value));
    end
    start_traffic(TRAFFIC_NOMINAL);
  endtask

  // BIST entry with tx_tready held low and no word presented, right after a
  // restart and with no sample offered, so that no carrier primes. The stop
  // ends in its first cycle, and the ports and mbist_done come as they do
  // without a stop.
  task automatic bist_without_word();
    int restarts_before;
    longint done_edge;
    report_note("BIST entry with tx_tready low and no word presented");
    traffic_enabled = 0;
    tready_held_low = 1;
    wait_cycles(20);
    if (tx_tvalid !== 1'b0) report_error("stimulus: a word presented before the BIST entry without one");
    restarts_before = restarts;
    bist_request(1, 1.37);
    while (mbist_done !== 1'b1 && cycle - bist_request_cycle < 4000) wait_cycles(1);
    done_edge = cycle - bist_request_cycle;
    if (mbist_done !== 1'b1) report_error("mbist_done not high 4000 cycles after mbist_en with tx_tready low and no word presented");
    else if (done_edge != BIST_DONE_EDGE) report_error($sformatf("mbist_done rose at edge %0d with tx_tready low and no word presented, expected %0d", done_edge, BIST_DONE_EDGE));
    if (datapath_running) report_error("ports not dropped at a BIST entry with no word presented");
    else if (drop_cycle - bist_request_cycle != free_drop_delay) begin
      report_error($sformatf("rx_tready fell %0d cycles after mbist_en with no word presented, %0d with tx_tready high",
                             drop_cycle - bist_request_cycle, free_drop_delay));
    end
    bist_request(0, 0.9);
    wait_cycles(40);
    bist_requested  = 0;
    tready_held_low = 0;
    wait_running(600);
    wait_clear_seen();
    if (restarts != restarts_before + 1) report_error("BIST entry with no word presented did not restart the datapath once");
    start_traffic(TRAFFIC_NOMINAL);
  endtask

  // A stuck read bit in one macro: the march fails that macro alone, and
  // the result stays readable after the exit.
  task automatic bist_stuck_march(int macro, logic [31:0] bits, logic [31:0] value, string name);
    logic [31:0] expected;
    longint start;
    expected = 32'h0000_0003 | (32'h1 << (16 + macro));
    report_note($sformatf("BIST with read bits %08h of %s stuck at %08h", bits, name, value & bits));
    sram_fault_pkg::stuck_bits  = bits;
    sram_fault_pkg::stuck_value = value;
    sram_fault_pkg::fault_macro = macro;
    bist_request(1, 1.53);
    start = cycle;
    while (mbist_done !== 1'b1 && cycle - start < 4000) begin
      wait_cycles(1);
      if (mbist_fail === 1'b1 && mbist_done !== 1'b1) report_error($sformatf("mbist_fail high without mbist_done, %s faulty", name));
    end
    if (mbist_done !== 1'b1) report_error($sformatf("mbist_done not high 4000 cycles after mbist_en, %s faulty", name));
    else if (cycle - start != BIST_DONE_EDGE)
      report_error($sformatf("mbist_done rose at edge %0d after mbist_en with %s faulty, expected %0d", cycle - start, name, BIST_DONE_EDGE));
    if (mbist_fail !== 1'b1) report_error($sformatf("mbist_fail low with a stuck read bit in %s", name));
    reg_expect(REG_BIST, expected, $sformatf("BIST after a march with %s faulty", name));
    sram_fault_pkg::fault_macro = -1;
    bist_request(0, 0.91);
    wait_cycles(40);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) report_error("mbist_done or mbist_fail still high 40 cycles after mbist_en fell");
    bist_requested = 0;
    wait_running(600);
    wait_clear_seen();
    reg_expect(REG_BIST, expected, $sformatf("BIST results after the exit, %s faulty", name));
  endtask

  task automatic test_mbist();
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    longint start;
    longint exit_cycle;
    longint march_length;
    int restarts_before;

    watchdog(3000000.0);
    reset_all();
    for (int c = 0; c < CARRIERS; c++) traffic.signal[c].noise_rms = 2500.0;
    config_write(REG_CONTROL, unlock_field(4));
    config_write(REG_THRESHOLD, 'h77);
    config_write(carrier_register(2, REG_FREQ_INIT), 'h0ABCDE);
    config_write(carrier_register(5, REG_RATIO_INIT), 'hFFC0);
    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
    config_write(REG_STROBE_OFFSET, 64);
    for (int c = 0; c < CARRIERS; c++) if (c != 2) pss_signal(c, c % 3, 64 + 48 * c, 4096, -1, 0.0);
    traffic.tag_error_period = 101;
    start_traffic(TRAFFIC_NOMINAL);
    wait_primed(6'h3F, 3000);
    wait_locked(6'h3B, 20000);
    check_all_carriers();
    traffic.tag_error_period = 0;
    if (!expect_tag_error) report_error("no sample with a bad tag was accepted");
    check_events(32'h0000_0002, 0);
    reg_expect(REG_BIST, 32'h0, "BIST before any BIST");
    strobe_bist_entry();
    bist_transmit_wait(0);
    bist_transmit_wait(1);
    bist_without_word();

    // stuck read bits, then the full march passes again
    bist_stuck_march(9, 32'h0000_0100, 32'h0000_0100, "u_fifo_ram_5");
    bist_stuck_march(2, 32'h0004_0000, 32'h0000_0000, "u_corr_buffer_2");
    start_traffic(TRAFFIC_NOMINAL);
    wait_primed(6'h3F, 3000);

    // full march
    bist_request(1, 1.37);
    start = cycle;
    wait_cycles(40);
    if (datapath_running) report_error("datapath still running in BIST");
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b1) report_error($sformatf("STATUS BIST_ACTIVE low in BIST: %08h", value));
    if (value[21:16] !== 6'b0) report_error($sformatf("carriers still PRIMED in BIST: %08h", value));
    reg_expect(REG_THRESHOLD, 'h77, "THRESHOLD in BIST");
    while (mbist_done !== 1'b1 && cycle - start < 4000) wait_cycles(1);
    bist_done_cycle = cycle;
    march_length    = bist_done_cycle - start;
    if (mbist_done !== 1'b1) report_error("mbist_done not high 4000 cycles after mbist_en");
    else if (march_length != BIST_DONE_EDGE)
      report_error($sformatf("mbist_done rose at edge %0d after mbist_en, expected %0d", march_length, BIST_DONE_EDGE));
    if (mbist_fail !== 1'b0) report_error("mbist_fail high on fault-free memories");
    reg_expect(REG_BIST, 32'h0000_0001, "BIST after a passing march");
    wait_cycles(57);
    if (mbist_done !== 1'b1) report_error("mbist_done did not hold while mbist_en is high");
    bist_request(0, 2.93);
    exit_cycle = cycle;
    wait_cycles(40);
    if (mbist_done !== 1'b0) report_error("mbist_done still high 40 cycles after mbist_en fell");
    apb_access(0, REG_ID, 0, rdata, slverr, completed);
    if (!slverr) report_error("access in the memory clear after BIST not answered with PSLVERR");
    bist_requested = 0;
    wait_running(600);
    if (ready_cycle - exit_cycle < 256) report_error($sformatf("rx_tready rose %0d cycles after the BIST exit", ready_cycle - exit_cycle));
    wait_clear_seen();
    reg_expect(REG_BIST, 32'h0000_0001, "BIST results after the exit");
    reg_expect(REG_THRESHOLD, 'h77, "THRESHOLD after BIST");
    reg_expect(REG_TX_SLOT_PERIOD, model.slot_period, "TX_SLOT_PERIOD after BIST");
    reg_expect(carrier_register(2, REG_FREQ_INIT), 'h0ABCDE, "FREQ_INIT after BIST");
    check_events(32'h0000_0002, 0);
    check_all_carriers();
    start_traffic(TRAFFIC_NOMINAL);
    wait_primed(6'h3F, 3000);
    wait_cycles(800);
    check_carrier(2, 1);
    check_carrier(5, 1);

    // a request of four cycles still runs the entry and the exit
    restarts_before = restarts;
    bist_request(1, 2.45);
    wait_cycles(4);
    bist_request(0, 1.05);
    wait_cycles(30);
    bist_requested = 0;
    wait_running(600);
    wait_clear_seen();
    if (restarts != restarts_before + 1) report_error("a four-cycle mbist_en did not restart the datapath");
    reg_read(REG_BIST, value);
    if (value[0] !== 1'b0) report_error($sformatf("BIST DONE set after a four-cycle request: %08h", value));

    // mbist_en falling around the last operations of the march. The fall is
    // judged after the synchronizer, so one that reaches the controller after
    // the last operation leaves DONE set with no pulse on mbist_done.
    for (int k = 0; k < 7; k++) begin
      string seen;
      bist_request(1, 1.9 + 0.7 * k);
      done_rose = 0;
      wait_cycles(march_length - 7 + k);
      bist_request(0, 0.6);
      wait_cycles(30);
      bist_requested = 0;
      wait_running(600);
      wait_clear_seen();
      reg_read(REG_BIST, value);
      if (done_rose) seen = "rose";
      else seen = "stayed low";
      report_note($sformatf("mbist_en rose in cycle %0d and fell in cycle %0d, %0d cycles before the end of a %0d-cycle march: mbist_done %s, BIST %08h",
                            bist_request_cycle, bist_release_cycle, 7 - k, march_length, seen, value));
      if (done_rose && value[0] !== 1'b1) report_error($sformatf("BIST DONE %0d, but mbist_done rose", value[0]));
      if (!done_rose && value[0] !== 1'b0 && 7 - k > 3) report_error($sformatf("BIST DONE set by a march that mbist_en stopped %0d cycles before its end", 7 - k));
      if (value[1] !== 1'b0 || value[25:16] !== 10'b0) report_error($sformatf("BIST reports a failure: %08h", value));
    end
    start_traffic(TRAFFIC_NOMINAL);
    wait_primed(6'h3F, 3000);
    wait_cycles(400);

    // march stopped early
    bist_request(1, 4.11);
    start = cycle;
    wait_cycles(900);
    reg_read(REG_BIST, value);
    if (value[0] !== 1'b0) report_error($sformatf("BIST DONE still set in a new BIST: %08h", value));
    bist_request(0, 0.77);
    wait_cycles(30);
    bist_requested = 0;
    wait_running(600);
    wait_clear_seen();
    reg_read(REG_BIST, value);
    if (value[0] !== 1'b0) report_error($sformatf("BIST DONE set after a stopped march: %08h", value));
    start_traffic(TRAFFIC_NOMINAL);
    wait_primed(6'h3F, 3000);
    wait_cycles(800);
    for (int c = 0; c < CARRIERS; c++) check_carrier(c, 1);
    final_events();
    unlock_bist();
    exit_clear_access();
    reset_in_bist();
  endtask

  longint bist_release_cycle;

  always @(negedge mbist_en) bist_release_cycle = cycle;

  always @(negedge mbist_done) begin
    if (armed) report_note($sformatf("mbist_done fell %0d cycles after mbist_en fell", cycle - bist_release_cycle));
  end

  bit done_rose;

  always @(posedge mbist_done) begin
    done_rose = 1;
    if (!armed) begin
    end else if (!bist_requested) report_error("mbist_done rose with no BIST");
    else if (cycle - bist_request_cycle < 2560) report_error($sformatf("mbist_done rose %0d cycles after mbist_en", cycle - bist_request_cycle));
  end

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    int unmapped [8] = '{'h030, 'h034, 'h0FC, 'h1C0, 'h1E4, 'h400, 'h7FC, 'hFFC};
    int read_only [4] = '{REG_ID, REG_STATUS, REG_EVENTS, REG_BIST};
    int carrier_only [6] = '{REG_FREQ, REG_RATIO, REG_STATE, REG_TIMING, REG_METRIC, REG_FREQ_ERROR};
    logic [31:0] slot_values [9] = '{32'd6875, 32'd7500, 32'd0, 32'd4607, 32'd4608, 32'd4609, 32'd8191, 32'hFFFF_E000, 32'hA5A5_3AF0};

    watchdog(300000.0);
    reset_both();

    // reset values
    reg_expect(REG_TX_SLOT_PERIOD, SLOT_PERIOD_RESET, "TX_SLOT_PERIOD after both resets");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, 32'h37, "CONTROL");
    reg_expect(REG_THRESHOLD, 64, "THRESHOLD");
    reg_expect(REG_HALF_FRAME, 4800, "half_FRAME");
    reg_expect(REG_STROBE_OFFSET, STROBE_OFFSET_RESET, "STROBE_OFFSET");
    reg_expect(REG_DECIM_SHIFT, 20, "DECIM_SHIFT");
    reg_expect(REG_FILL_TARGET, 64, "FILL_TARGET");
    reg_expect(REG_LOOP_GAIN, 32'h204, "LOOP_GAIN");
    reg_expect(REG_STATUS, 0, "STATUS");
    reg_expect(REG_EVENTS, 0, "EVENTS");
    reg_expect(REG_BIST, 0, "BIST");
    for (int c = 0; c < CARRIERS; c++) begin
      for (int offset = 'h100; offset < 'h120; offset += 4) reg_expect(carrier_register(c, offset), 0, $sformatf("carrier %0d register %03h", c, offset));
    end

    // TX_SLOT_PERIOD field [12:0], each bit alone, and the values at the
    // edges of its range
    foreach (slot_values[i]) begin
      config_write(REG_TX_SLOT_PERIOD, slot_values[i]);
      reg_expect(REG_TX_SLOT_PERIOD, slot_values[i] & 32'h1FFF, $sformatf("TX_SLOT_PERIOD written as %08h", slot_values[i]));
    end
    for (int b = 0; b < 32; b++) begin
      config_write(REG_TX_SLOT_PERIOD, 32'h1 << b);
      reg_expect(REG_TX_SLOT_PERIOD, (32'h1 << b) & 32'h1FFF, $sformatf("TX_SLOT_PERIOD with bit %0d alone set", b));
      config_write(REG_TX_SLOT_PERIOD, ~(32'h1 << b));
      reg_expect(REG_TX_SLOT_PERIOD, ~(32'h1 << b) & 32'h1FFF, $sformatf("TX_SLOT_PERIOD with bit %0d alone clear", b));
    end
    reg_expect(REG_CONTROL, 32'h37, "CONTROL after writes of TX_SLOT_PERIOD");
    reg_expect(REG_THRESHOLD, 64, "THRESHOLD after writes of TX_SLOT_PERIOD");
    config_write(REG_TX_SLOT_PERIOD, grade_period);
    reg_expect(REG_TX_SLOT_PERIOD, grade_period, "TX_SLOT_PERIOD for the clock");
    restart_slots();
    reg_expect(REG_TX_SLOT_PERIOD, grade_period, "TX_SLOT_PERIOD after a core reset");
    traffic.pace(grade_period);

    // fields and reserved bits
    config_write(REG_CONTROL, 32'hFFFF_FFF0);
    reg_expect(REG_CONTROL, 32'h70, "CONTROL");

    // each CONTROL bit alone set and alone clear, then every UNLOCK_MISSES
    for (int b = 0; b < 32; b++) begin
      config_write(REG_CONTROL, 32'h1 << b);
      reg_expect(REG_CONTROL, (32'h1 << b) & 32'h7F, $sformatf("CONTROL with bit %0d alone set", b));
      config_write(REG_CONTROL, ~(32'h1 << b));
      reg_expect(REG_CONTROL, ~(32'h1 << b) & 32'h7F, $sformatf("CONTROL with bit %0d alone clear", b));
    end
    for (int u = 0; u < 8; u++) begin
      written = 32'hFFFF_FF80 | (u << 4) | (u % 2 ? 32'h5 : 32'hA);
      config_write(REG_CONTROL, written);
      reg_expect(REG_CONTROL, written & 32'h7F, $sformatf("CONTROL with UNLOCK_MISSES %0d", u));
    end
    config_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h7F, "CONTROL");
    config_write(REG_THRESHOLD, 32'hFFFF_FFA5);
    reg_expect(REG_THRESHOLD, 32'hA5, "THRESHOLD");
    config_write(REG_HALF_FRAME, 32'hFFFF_FFFF);
    reg_expect(REG_HALF_FRAME, 8191, "half_FRAME");
    config_write(REG_HALF_FRAME, 32'hFFFF_E080);
    reg_expect(REG_HALF_FRAME, 128, "half_FRAME");
    config_write(REG_STROBE_OFFSET, 32'hA5A5_B555);
    reg_expect(REG_STROBE_OFFSET, 32'h0005_1555, "STROBE_OFFSET");

    // every STROBE_WIDTH, written together with the offset
    for (int w = 0; w < 8; w++) begin
      config_write(REG_STROBE_OFFSET, 32'hFFF8_E000 | (w << 16) | (32'h0101 * w + 3));
      reg_expect(REG_STROBE_OFFSET, (w << 16) | (32'h0101 * w + 3), "STROBE_OFFSET with STROBE_WIDTH");
    end
    config_write(REG_STROBE_OFFSET, 32'h0000_0ABC);
    reg_expect(REG_STROBE_OFFSET, 32'h0000_0ABC, "STROBE_OFFSET written without STROBE_WIDTH");
    config_write(REG_DECIM_SHIFT, 32'hFFFF_FFF8);
    reg_expect(REG_DECIM_SHIFT, 24, "DECIM_SHIFT");
    config_write(REG_DECIM_SHIFT, 32'h0000_0010);
    reg_expect(REG_DECIM_SHIFT, 16, "DECIM_SHIFT");
    config_write(REG_FILL_TARGET, 32'hFFFF_FF80);
    reg_expect(REG_FILL_TARGET, 128, "FILL_TARGET");
    config_write(REG_LOOP_GAIN, 32'hFFFF_FFFF);
    reg_expect(REG_LOOP_GAIN, 32'h0F0F, "LOOP_GAIN");
    config_write(REG_LOOP_GAIN, 32'h0000_0A05);
    reg_expect(REG_LOOP_GAIN, 32'h0A05, "LOOP_GAIN");
    for (int c = 0; c < CARRIERS; c++) begin
      config_write(carrier_register(c, REG_FREQ_INIT), 32'hFF00_0000 | (32'h13579B * (c + 1)));
      config_write(carrier_register(c, REG_RATIO_INIT), c % 2 ? 32'hFFFF_FF00 : 32'h0000_0100);
    end
    for (int c = 0; c < CARRIERS; c++) begin
      reg_expect(carrier_register(c, REG_FREQ_INIT), (32'h13579B * (c + 1)) & 32'hFF_FFFF, $sformatf("carrier %0d FREQ_INIT", c));
      reg_expect(carrier_register(c, REG_RATIO_INIT), c % 2 ? 32'h0000_FF00 : 32'h0000_0100, $sformatf("carrier %0d RATIO_INIT", c));
    end

    // loop words: held while their loop is on, equal to the initial value while it is off
    config_write(REG_CONTROL, FREQ_LOOP_EN | FILL_LOOP_EN);
    for (int c = 0; c < CARRIERS; c++) config_write(carrier_register(c, REG_FREQ_INIT), 32'h0000_1000 + c);
    reg_expect(carrier_register(2, REG_FREQ), 0, "FREQ held by the frequency loop");
    reg_expect(carrier_register(2, REG_RATIO), 0, "RATIO held by the fill loop");
    config_write(REG_CONTROL, 0);
    reg_expect(carrier_register(2, REG_FREQ), 32'h0000_1002, "FREQ with its loop off");
    reg_expect(carrier_register(3, REG_RATIO), 32'h0000_FF00, "RATIO with its loop off");
    config_write(REG_CONTROL, FREQ_LOOP_EN);
    config_write(carrier_register(2, REG_FREQ_INIT), 32'h0000_2000);
    reg_expect(carrier_register(2, REG_FREQ), 32'h0000_1002, "FREQ held once its loop is on");

    // read-only registers ignore writes, without error
    foreach (read_only[i]) begin
      logic [31:0] earlier;
      reg_read(read_only[i], earlier);
      reg_write(read_only[i], 32'hFFFF_FFFF);
      if (read_only[i] != REG_EVENTS) reg_expect(read_only[i], earlier, $sformatf("read-only %03h after a write", read_only[i]));
    end
    for (int c = 0; c < CARRIERS; c++) begin
      foreach (carrier_only[i]) begin
        logic [31:0] earlier;
        reg_read(carrier_register(c, carrier_only[i]), earlier);
        reg_write(carrier_register(c, carrier_only[i]), 32'h5A5A_A5A5);
        reg_expect(carrier_register(c, carrier_only[i]), earlier, $sformatf("carrier %0d read-only %03h after a write", c, carrier_only[i]));
      end
    end

    // byte address bits [1:0] are ignored
    reg_expect(REG_THRESHOLD + 1, 32'hA5, "THRESHOLD at byte offset 1");
    reg_write(REG_FILL_TARGET + 3, 32'h0000_0040);
    reg_expect(REG_FILL_TARGET + 2, 32'h40, "FILL_TARGET written at byte offset 3");

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_access(0, unmapped[i], 0, rdata, slverr, completed);
      if (!completed || !slverr) report_error($sformatf("read of unmapped %03h without PSLVERR", unmapped[i]));
      if (rdata !== 0) report_error($sformatf("read of unmapped %03h returns %08h", unmapped[i], rdata));
      apb_access(1, unmapped[i], 32'hFFFF_FFFF, rdata, slverr, completed);
      if (!completed || !slverr) report_error($sformatf("write of unmapped %03h without PSLVERR", unmapped[i]));
    end
    reg_expect(REG_THRESHOLD, 32'hA5, "THRESHOLD after writes to unmapped addresses");
    reg_expect(REG_CONTROL, FREQ_LOOP_EN, "CONTROL after writes to unmapped addresses");

    // sticky events and W1C, with carrier 3 alone at its rate
    config_write(REG_THRESHOLD, 64);
    config_write(REG_FILL_TARGET, 64);
    config_write(REG_HALF_FRAME, 4800);
    config_write(REG_STROBE_OFFSET, STROBE_OFFSET_RESET);
    config_write(REG_DECIM_SHIFT, 20);
    config_write(REG_CONTROL, HOLD_ACQUIRE);
    for (int c = 0; c < CARRIERS; c++) begin
      config_write(carrier_register(c, REG_FREQ_INIT), 0);
      config_write(carrier_register(c, REG_RATIO_INIT), 0);
      traffic.paused[c] = c != 3;
    end
    model.clear();
    traffic.tag_error_period = 211;
    start_traffic(TRAFFIC_NOMINAL);
    wait_primed(6'h08, 2000);
    wait_cycles(400);
    traffic.tag_error_period = 0;
    reg_read(REG_STATUS, value);
    if (value !== 32'h0008_0000) report_error($sformatf("STATUS %08h with carrier 3 primed", value));
    check_carrier(3, 1);
    traffic.paused[3] = 1;
    wait_cycles(900);
    traffic.paused[1] = 0;
    traffic.overdrive_carrier = 1;
    start_traffic(TRAFFIC_OVERDRIVE);
    allow_overflow[1] = 1;
    transmit.droppable_now[1] = 1;
    transmit.timing_known[1] = 0;
    wait_cycles(900);
    traffic.paused[1] = 1;
    wait_cycles(50);
    expect_overflow[1] = 1;
    check_events(32'h0008_0202, 0);
    reg_write(REG_EVENTS, 0);
    check_events(32'h0008_0202, 0);
    clear_events(32'h0000_0002);
    check_events(32'h0008_0200, 0);
    clear_events(32'h0008_0000);
    check_events(32'h0000_0200, 0);
    clear_events(32'hFFFF_FFFF);
    check_events(0, 0);
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b0 || value[13:8] !== 6'b0) report_error($sformatf("STATUS %08h", value));
  endtask

  // ==========================================================================
  // Run: fill loop closed
  // ==========================================================================

  task automatic test_fill_loop();
    logic [31:0] state;
    logic [31:0] ratio;
    int fill;
    int expected;
    int ratio_setting [CARRIERS] = '{-200, -120, -40, 40, 120, 200};

    watchdog(800000.0);
    reset_all();
    config_write(REG_CONTROL, HOLD_ACQUIRE | FILL_LOOP_EN);
    config_write(REG_LOOP_GAIN, 'h0004);
    for (int c = 0; c < CARRIERS; c++) begin
      config_write(carrier_register(c, REG_RATIO_INIT), ratio_setting[c]);
      traffic.signal[c].noise_rms = 3000.0;
    end
    start_traffic(TRAFFIC_NOMINAL);
    wait_primed(6'h3F, 3000);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(1500);
      for (int c = 0; c < CARRIERS; c++) begin
        logic [31:0] again;
        int spread;
        reg_read(carrier_register(c, REG_STATE), state);
        reg_read(carrier_register(c, REG_RATIO), ratio);
        reg_read(carrier_register(c, REG_STATE), again);
        fill   = int'(state[24:16]);
        spread = int'(again[24:16]) - fill;
        if (spread < 0) spread = -spread;
        if (fill < 64 - 30 || fill > 64 + 30) report_error($sformatf("carrier %0d fill %0d with the fill loop closed", c, fill));
        expected = int'(clamp(ratio_setting[c] + (64 - fill), -256, 256));
        // the loop used the fill of the carrier's last result, up to one
        // burst of 16 samples away from the fill read here
        if ($signed(ratio[15:0]) < expected - spread - 18 || $signed(ratio[15:0]) > expected + spread + 18) begin
          report_error($sformatf("carrier %0d RATIO %0d at fill %0d, the loop gives %0d", c, $signed(ratio[15:0]), fill, expected));
        end
      end
    end

    // targets far from the fill: the offset saturates
    config_write(REG_LOOP_GAIN, 'h0404);
    config_write(REG_FILL_TARGET, 120);
    wait_cycles(1500);
    for (int c = 0; c < CARRIERS; c++) reg_expect(carrier_register(c, REG_RATIO), 256, $sformatf("carrier %0d RATIO with the fill far below target", c));
    config_write(REG_FILL_TARGET, 10);
    wait_cycles(1500);
    for (int c = 0; c < CARRIERS; c++) reg_expect(carrier_register(c, REG_RATIO), 32'h0000_FF00, $sformatf("carrier %0d RATIO with the fill far above target", c));
    config_write(REG_FILL_TARGET, 64);
    config_write(REG_CONTROL, HOLD_ACQUIRE);
    wait_cycles(300);
    for (int c = 0; c < CARRIERS; c++) reg_expect(carrier_register(c, REG_RATIO), ratio_setting[c] & 32'hFFFF, $sformatf("carrier %0d RATIO with the loop open", c));
    final_events();
    slot_period_fill_loop();
  endtask

  // The fill loop against TX_SLOT_PERIOD written in mid-traffic, with the
  // receive stream left at the clock's rate: a change of 0.3% is absorbed,
  // and a change to the other grade's period drives every fill to an
  // overflow or an underflow with the ratio offset at its limit.
  task automatic slot_period_fill_loop();
    int small_period;
    int large_period;
    logic [31:0] state;
    logic [31:0] again;
    logic [31:0] ratio;
    logic [31:0] events;
    logic [31:0] flags;
    int fill;
    int spread;
    int expected;
    longint start;
    small_period = grade_period + grade_period / 330;
    large_period = grade_period == KEPT_PERIOD ? SLOT_PERIOD_RESET : KEPT_PERIOD;
    report_note($sformatf("fill loop against TX_SLOT_PERIOD %0d and %0d", small_period, large_period));
    config_write(REG_LOOP_GAIN, 'h0204);
    for (int c = 0; c < CARRIERS; c++) config_write(carrier_register(c, REG_RATIO_INIT), 0);
    config_write(REG_CONTROL, HOLD_ACQUIRE | FILL_LOOP_EN);
    wait_cycles(3000);
    config_write(REG_TX_SLOT_PERIOD, small_period);
    wait_cycles(20000);
    for (int c = 0; c < CARRIERS; c++) begin
      reg_read(carrier_register(c, REG_STATE), state);
      reg_read(carrier_register(c, REG_RATIO), ratio);
      reg_read(carrier_register(c, REG_STATE), again);
      fill   = int'(state[24:16]);
      spread = int'(again[24:16]) - fill;
      if (spread < 0) spread = -spread;
      expected = int'(clamp((64 - fill) * 4, -256, 256));
      if (fill < 64 - 30 || fill > 64 + 60) report_error($sformatf("carrier %0d fill %0d with TX_SLOT_PERIOD %0d and the fill loop closed", c, fill, small_period));
      if ($signed(ratio[15:0]) < expected - 4 * (spread + 18) || $signed(ratio[15:0]) > expected + 4 * (spread + 18)) begin
        report_error($sformatf("carrier %0d RATIO %0d at fill %0d with TX_SLOT_PERIOD %0d, the loop gives %0d", c, $signed(ratio[15:0]), fill, small_period, expected));
      end
    end
    check_events(expected_events(), allowed_events());

    // beyond the loop's range
    flags = large_period > grade_period ? 32'h0000_3F00 : 32'h003F_0000;
    for (int c = 0; c < CARRIERS; c++) allow_overflow[c] = large_period > grade_period;
    config_write(REG_TX_SLOT_PERIOD, large_period);
    start = cycle;
    do begin
      wait_cycles(1000);
      reg_read(REG_EVENTS, events);
    end while ((events & flags) != flags && cycle - start < 60000);
    report_note($sformatf("EVENTS %08h %0d cycles after TX_SLOT_PERIOD %0d was written", events, cycle - start, large_period));
    if ((events & flags) != flags) report_error($sformatf("EVENTS %08h: not every carrier %s with TX_SLOT_PERIOD %0d", events,
                                                          large_period > grade_period ? "overflowed" : "underflowed", large_period));
    // An overflowing fill stays at 256, so the offset stays at its lower
    // limit. An underflowing carrier primes again and again, and its offset
    // follows its fill.
    if (large_period > grade_period) begin
      for (int c = 0; c < CARRIERS; c++) begin
        reg_expect(carrier_register(c, REG_RATIO), 32'h0000_FF00, $sformatf("carrier %0d RATIO with TX_SLOT_PERIOD %0d", c, large_period));
        expect_overflow[c] = 1;
      end
    end
    final_events();
  endtask

  // ==========================================================================
  // Run: resets in mid-traffic and the first cycle after them
  // ==========================================================================

  // memory clear: four idle cycles and 256 writes
  localparam int CLEAR_CYCLES = 260;

  longint reset_release_cycle;

  // A sample with tag 6 is accepted at the rising edge on return, so that
  // its event is still in flight when a reset follows at once.
  task automatic accept_bad_tag();
    @(posedge core_clk);
    #0.5;
    expect_tag_error = 0;
    offered_carrier.push_front(6);
    offered_data.push_front(bench_random.next());
    offered_tag.push_front(3'd6);
    @(posedge core_clk);
    if (!expect_tag_error) report_error("stimulus: the sample with tag 6 was not accepted");
  endtask

  task automatic core_reset_pulse(real width);
    #1.0;
    core_rst_n = 1'b0;
    forget_events();
    #(width);
    core_rst_n = 1'b1;
    reset_release_cycle = cycle;
    model.reset_registers();
    model.clear();
  endtask

  // rx_tready must stay low through the whole memory clear
  task automatic wait_cleared();
    wait_running(400);
    if (ready_cycle - reset_release_cycle < CLEAR_CYCLES) begin
      report_error($sformatf("rx_tready rose %0d cycles after the core reset, inside the memory clear", ready_cycle - reset_release_cycle));
    end
    wait_clear_seen();
  endtask

  function automatic logic [31:0] status_of_model();
    logic [31:0] value;
    value = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      value[8 + c]  = model.locked[c];
      value[16 + c] = transmit.primed[c];
    end
    return value;
  endfunction

  // A core reset meets a read in flight and a pending tag error. The read
  // completes with PSLVERR, or normally with either value.
  task automatic reset_in_access(apb_phase_t phase, int address, logic [31:0] earlier, logic [31:0] later, real width);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_phase = APB_IDLE;
    fork
      apb_access(0, address, 0, rdata, slverr, completed);
      begin
        wait (apb_phase == phase || apb_phase == APB_DONE);
        accept_bad_tag();
        core_reset_pulse(width);
      end
    join
    report_note($sformatf("core reset of %0.1f ns in a read of %03h from %s: %s", width, address, phase.name(),
                          !completed ? "not completed" : slverr ? "PSLVERR" : $sformatf("normal, %08h", rdata)));
    if (!completed) report_error($sformatf("read of %03h not completed around a core reset", address));
    else if (!slverr && rdata !== earlier && rdata !== later) report_error($sformatf("read of %03h around a core reset gave %08h", address, rdata));
  endtask

  // a stream access and a status read from the first cycle after a core reset
  task automatic access_after_core_reset();
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    offered_carrier.push_back(1);
    offered_data.push_back(traffic.signal[1].next());
    offered_tag.push_back(3'd1);
    apb_access(0, REG_STATUS, 0, rdata, slverr, completed);
    if (!completed || !slverr) report_error("status read in the first cycle after a core reset not answered with PSLVERR");
    else if (apb_wait_count > 8) report_error($sformatf("status read in the memory clear took %0d wait cycles", apb_wait_count));
    wait_cleared();
    if (last_accept_cycle != ready_cycle) report_error($sformatf("sample offered since the reset accepted in cycle %0d, rx_tready rose in cycle %0d", last_accept_cycle, ready_cycle));
  endtask

  // every register after a core reset
  task automatic check_cleared_registers();
    reg_expect(REG_ID, ID_VALUE, "ID after a core reset");
    reg_expect(REG_CONTROL, 32'h37, "CONTROL after a core reset");
    reg_expect(REG_THRESHOLD, 64, "THRESHOLD after a core reset");
    reg_expect(REG_HALF_FRAME, 4800, "HALF_FRAME after a core reset");
    reg_expect(REG_STROBE_OFFSET, STROBE_OFFSET_RESET, "STROBE_OFFSET after a core reset");
    reg_expect(REG_DECIM_SHIFT, 20, "DECIM_SHIFT after a core reset");
    reg_expect(REG_FILL_TARGET, 64, "FILL_TARGET after a core reset");
    reg_expect(REG_LOOP_GAIN, 32'h204, "LOOP_GAIN after a core reset");
    reg_expect(REG_STATUS, 0, "STATUS after a core reset");
    check_events(0, 0);
    reg_expect(REG_BIST, 0, "BIST after a core reset");
    for (int c = 0; c < CARRIERS; c++) begin
      reg_expect(carrier_register(c, REG_FREQ_INIT), 0, $sformatf("carrier %0d FREQ_INIT after a core reset", c));
      reg_expect(carrier_register(c, REG_RATIO_INIT), 0, $sformatf("carrier %0d RATIO_INIT after a core reset", c));
      reg_expect(carrier_register(c, REG_RATIO), 0, $sformatf("carrier %0d RATIO after a core reset", c));
      check_carrier(c, 1);
    end
  endtask

  // carrier 1 alone, from its next PSS to lock and tracking
  task automatic lock_carrier_one();
    config_write(REG_CONTROL, unlock_field(4));
    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
    config_write(REG_STROBE_OFFSET, 64);
    pss_signal(1, 1, traffic.signal[1].index + 40, 4096, -1, 0.0);
    for (int c = 0; c < CARRIERS; c++) traffic.paused[c] = c != 1;
    start_traffic(TRAFFIC_NOMINAL);
    wait_locked(6'h02, 20000);
    check_carrier(1, 1);
  endtask

  // A core reset of ten cycles with an APB reset of under two cycles inside
  // it returns TX_SLOT_PERIOD from 7,500 to 6,875. A write of the register
  // in the first cycle after them meets the memory clear.
  task automatic slot_period_both_resets();
    logic [31:0] rdata;
    bit slverr;
    report_note("TX_SLOT_PERIOD across resets of the two domains 2 ns apart, then overlapping for under two cycles");
    if (model.slot_period != KEPT_PERIOD) config_write(REG_TX_SLOT_PERIOD, KEPT_PERIOD);
    reg_expect(REG_TX_SLOT_PERIOD, KEPT_PERIOD, "TX_SLOT_PERIOD before both resets");

    // an APB reset, and a core reset 2 ns after its end
    #1.0;
    apb_rst_n = 1'b0;
    #(2.0 * core_period);
    apb_rst_n = 1'b1;
    #2.0;
    core_rst_n = 1'b0;
    forget_events();
    #(5.0 * core_period);
    core_rst_n = 1'b1;
    model.reset_registers();
    model.clear();
    wait_running(400);
    wait_clear_seen();
    reg_expect(REG_TX_SLOT_PERIOD, KEPT_PERIOD, "TX_SLOT_PERIOD after an APB reset and a core reset 2 ns after it");

    // a core reset, and an APB reset 2 ns after its end
    #1.0;
    core_rst_n = 1'b0;
    forget_events();
    #(5.0 * core_period);
    core_rst_n = 1'b1;
    #2.0;
    apb_rst_n = 1'b0;
    #(2.0 * core_period);
    apb_rst_n = 1'b1;
    model.reset_registers();
    model.clear();
    wait_running(400);
    wait_clear_seen();
    reg_expect(REG_TX_SLOT_PERIOD, KEPT_PERIOD, "TX_SLOT_PERIOD after a core reset and an APB reset 2 ns after it");

    // both, the APB reset inside the core reset
    #1.0;
    core_rst_n = 1'b0;
    forget_events();
    #(3.0 * core_period);
    apb_rst_n = 1'b0;
    #(1.6 * core_period);
    apb_rst_n = 1'b1;
    #(6.0 * core_period);
    core_rst_n = 1'b1;
    model.reset_both();
    model.clear();
    transmit.set_period(model.slot_period);
    first_access(1, REG_TX_SLOT_PERIOD, KEPT_PERIOD, rdata, slverr);
    if (!slverr) report_error("TX_SLOT_PERIOD write in the first cycle after both resets not answered with PSLVERR");
    wait_running(400);
    wait_clear_seen();
    reg_expect(REG_TX_SLOT_PERIOD, SLOT_PERIOD_RESET, "TX_SLOT_PERIOD after both resets and a write in the memory clear");
    start_period();
  endtask

  task automatic test_reset_traffic();
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] status;
    bit slverr;
    bit completed;
    int restarts_before;
    longint stalls_before;

    watchdog(3000000.0);
    reset_all();
    idle_watched = 1;
    lock_carrier_one();

    // core reset with carrier 1 tracking, a status read in flight and a tag error pending
    wait_cycles(200);
    status = status_of_model();
    reset_in_access(APB_ACCESS, REG_STATUS, status, status, 5.0 * core_period);
    wait_cleared();
    check_events(0, 0);
    check_carrier(1, 1);

    // carrier 1 without its PSS from here, so that it stays unlocked
    traffic.signal[1].pss_root = -1;

    // core reset in traffic with the APB idle, then both ports from the first cycle
    config_write(REG_CONTROL, 0);
    start_traffic(TRAFFIC_NOMINAL);
    wait_cycles(700);
    accept_bad_tag();
    core_reset_pulse(5.0 * core_period);
    access_after_core_reset();
    check_cleared_registers();

    // APB reset in a status read, then both ports from the first cycle
    config_write(REG_CONTROL, 0);
    start_traffic(TRAFFIC_NOMINAL);
    wait_primed(6'h02, 3000);
    wait_cycles(300);
    restarts_before = restarts;
    stalls_before   = stall_cycles;
    status          = status_of_model();
    apb_phase       = APB_IDLE;
    fork
      apb_access(0, REG_STATUS, 0, rdata, slverr, completed);
      begin
        wait (apb_phase == APB_WAIT || apb_phase == APB_DONE);
        #4.1;
        apb_rst_n = 1'b0;
        #45.0;
        apb_rst_n = 1'b1;
      end
    join
    if (completed && (slverr || rdata !== status)) report_error($sformatf("status read across an APB reset completed with %s%08h", slverr ? "PSLVERR, " : "", rdata));
    offered_carrier.push_back(1);
    offered_data.push_back(traffic.signal[1].next());
    offered_tag.push_back(3'd1);
    apb_access(0, REG_STATUS, 0, value, slverr, completed);
    if (!completed || slverr) report_error("status read in the first cycle after an APB reset not served");
    else if (value !== status) report_error($sformatf("STATUS reads %08h after an APB reset, expected %08h", value, status));
    if (restarts != restarts_before) report_error("the datapath restarted in an APB reset");
    if (stall_cycles != stalls_before) report_error($sformatf("%0d stall cycles around an APB reset", stall_cycles - stalls_before));

    // BIST requests of one to six cycles, which end in the entry or the first operations
    for (int k = 0; k < 6; k++) begin
      restarts_before = restarts;
      bist_request(1, 1.1 + 0.4 * k);
      wait_cycles(k);
      bist_request(0, 0.9);
      wait_cycles(30);
      bist_requested = 0;
      wait_running(600);
      wait_clear_seen();
      if (restarts != restarts_before + 1) report_error($sformatf("a BIST request of %0d cycles did not restart the datapath once", k + 1));
      reg_expect(REG_BIST, 0, $sformatf("BIST after a request of %0d cycles", k + 1));
      reg_read(REG_STATUS, value);
      if (value[1] !== 1'b0) report_error($sformatf("STATUS BIST_ACTIVE set after the BIST exit: %08h", value));
      start_traffic(TRAFFIC_NOMINAL);
      wait_cycles(200);
    end

    slot_period_both_resets();

    // Test mode takes both resets around their synchronizers, so a reset
    // can end before the next clock edge. It changes while both are held.
    if (model.slot_period != KEPT_PERIOD) config_write(REG_TX_SLOT_PERIOD, KEPT_PERIOD);
    #1.0;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    forget_events();
    wait_cycles(2);
    test_mode = 1'b1;
    reset_both();
    wait_clear_seen();
    reg_expect(REG_TX_SLOT_PERIOD, SLOT_PERIOD_RESET, "TX_SLOT_PERIOD after both resets in test mode");
    start_period();
    wait_clear_seen();
    lock_carrier_one();

    // carrier 1 stops and underflows, so that no macro is accessed around the resets
    traffic.paused[1] = 1;
    wait_cycles(900);
    if (transmit.underflows[1] == 0) report_error("stimulus: carrier 1 did not underflow");

    // reset shorter than a core_clk cycle with an events read in flight and a tag error pending
    reset_in_access(APB_SETUP, REG_EVENTS, 32'h0002_0000, 32'h0002_0002, 2.0);
    wait_cleared();
    check_events(0, 0);
    check_carrier(1, 1);

    // short reset with the APB idle, then both ports from the first cycle
    wait_cycles(100);
    accept_bad_tag();
    core_reset_pulse(2.0);
    access_after_core_reset();
    check_cleared_registers();

    // APB reset shorter than an apb_clk cycle in a read
    apb_phase = APB_IDLE;
    fork
      apb_access(0, REG_ID, 0, rdata, slverr, completed);
      begin
        wait (apb_phase == APB_WAIT || apb_phase == APB_DONE);
        #4.1;
        apb_rst_n = 1'b0;
        #5.0;
        apb_rst_n = 1'b1;
      end
    join
    if (completed && (slverr || rdata !== ID_VALUE)) report_error($sformatf("ID read across an APB reset completed with %s%08h", slverr ? "PSLVERR, " : "", rdata));
    reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after an APB reset");
    final_events();
    unlock_test_mode();
    slot_period_test_mode_fall();
  endtask

  // With test_mode high, both resets overlap across one rising edge of
  // core_clk, and test_mode falls in the next cycle: TX_SLOT_PERIOD still
  // returns to 6,875.
  task automatic slot_period_test_mode_fall();
    report_note("TX_SLOT_PERIOD across both resets in test mode, test_mode falling just after");
    if (model.slot_period != KEPT_PERIOD) config_write(REG_TX_SLOT_PERIOD, KEPT_PERIOD);
    reg_expect(REG_TX_SLOT_PERIOD, KEPT_PERIOD, "TX_SLOT_PERIOD before both resets in test mode");
    @(negedge core_clk);
    #0.5;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    forget_events();
    @(posedge core_clk);
    #0.5;
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    @(posedge core_clk);
    #0.5;
    test_mode = 1'b0;
    model.reset_both();
    model.clear();
    transmit.set_period(model.slot_period);
    wait_running(400);
    wait_clear_seen();
    reg_expect(REG_TX_SLOT_PERIOD, SLOT_PERIOD_RESET, "TX_SLOT_PERIOD after both resets across one edge in test mode, test_mode falling in the next cycle");
    start_period();
    final_events();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    test_started       = 0;
    armed              = 0;
    idle_watched       = 0;
    cycle              = 0;
    error_count        = 0;
    accepted_total     = 0;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
    stall_cycles       = 0;
    traffic_enabled    = 0;
    datapath_running   = 0;
    draining           = 0;
    restarts           = 0;
    backpressure       = 0;
    backpressure_left  = 0;
    tready_held_low    = 0;
    tx_waiting         = 0;
    tx_reset_between   = 0;
    tx_waits_held      = 0;
    stop_waits         = 0;
    stop_transfers     = 0;
    free_drop_delay    = -1;
    bist_requested     = 0;
    done_without_bist  = 0;
    bist_request_cycle = 0;
    apb_phase          = APB_IDLE;
    apb_wait_count     = 0;
    core_rst_n         = 1'b0;
    apb_rst_n          = 1'b0;
    rx_tvalid          = 1'b0;
    rx_tdata           = 0;
    rx_tuser           = 0;
    tx_tready          = 1'b1;
    apb_psel           = 1'b0;
    apb_penable        = 1'b0;
    apb_pwrite         = 1'b0;
    apb_paddr          = 0;
    apb_pwdata         = 0;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = 0;
    mbist_en           = 1'b0;
    forget_events();
    for (int c = 0; c < CARRIERS; c++) begin
      model_change_cycle[c]   = 0;
      unlock_strobe_accept[c] = -1;
      strobe_run[c]           = 0;
      fallen_run[c]           = 0;
      for (int w = 0; w < 9; w++) run_lengths[c][w] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    core_khz     = frequency_argument();
    grade_period = int'(core_khz / 20);
    core_period  = 1.0e6 / real'(core_khz);
    if (core_khz % 20 != 0) report_error($sformatf("core_clk of %0d kHz has no whole slot period", core_khz));
    build_tables();
    build_pss_waves();
    check_tables();
    bench_random = new(32'h2468ace1 ^ test_name.len());
    traffic      = new(seed_of(test_name));
    transmit     = new();
    strobes      = new();
    model        = new();
    $display("run %s, core_clk %0d kHz, TX_SLOT_PERIOD for it %0d", test_name, core_khz, grade_period);
    test_started = 1;
  end

  // each run in a process of its own keeps the simulator's functions small

  initial begin wait (test_started); if (test_name == "workload")   begin test_workload();   finish_run(); end end
  initial begin wait (test_started); if (test_name == "datapath")   begin test_datapath();   finish_run(); end end
  initial begin wait (test_started); if (test_name == "acquire")    begin test_acquire();    finish_run(); end end
  initial begin wait (test_started); if (test_name == "burst")      begin test_burst();      finish_run(); end end
  initial begin wait (test_started); if (test_name == "startup")    begin test_startup();    finish_run(); end end
  initial begin wait (test_started); if (test_name == "underflow")  begin test_underflow();  finish_run(); end end
  initial begin wait (test_started); if (test_name == "core_reset") begin test_core_reset(); finish_run(); end end
  initial begin wait (test_started); if (test_name == "apb_reset")  begin test_apb_reset();  finish_run(); end end
  initial begin wait (test_started); if (test_name == "mbist")      begin test_mbist();      finish_run(); end end
  initial begin wait (test_started); if (test_name == "registers")  begin test_registers();  finish_run(); end end
  initial begin wait (test_started); if (test_name == "fill_loop")  begin test_fill_loop();  finish_run(); end end
  initial begin wait (test_started); if (test_name == "reset_traffic") begin test_reset_traffic(); finish_run(); end end
  initial begin wait (test_started); if (test_name == "residual_noise") begin test_residual_noise(); finish_run(); end end

  initial begin
    wait (test_started);
    case (test_name)
      "workload", "datapath", "acquire", "burst", "startup", "underflow",
      "core_reset", "apb_reset", "mbist", "registers", "fill_loop",
      "reset_traffic", "residual_noise": ;
      default: begin
        report_error($sformatf("no run named %s", test_name));
        finish_run();
      end
    endcase
  end

  function automatic int unsigned seed_of(string name);
    int unsigned value;
    value = 32'h9e3779b9;
    for (int i = 0; i < name.len(); i++) value = (value ^ name[i]) * 32'h01000193;
    return value;
  endfunction

  // the model computes its tables from their definitions; the design's
  // package must hold the same values
  function automatic void check_tables();
    for (int k = 0; k < 256; k++) begin
      if (int'(sync_tables_pkg::sine_quarter(8'(k))) != sine_quarter_table[k]) begin
        report_error($sformatf("sine table entry %0d is %0d, expected %0d", k, sync_tables_pkg::sine_quarter(8'(k)), sine_quarter_table[k]));
      end
    end
    for (int r = 0; r < ROOTS; r++) begin
      for (int m = 0; m < HISTORY; m++) begin
        if (sync_tables_pkg::PSS_REAL_NEGATIVE[r][m] != coef_real_negative[r][m] ||
            sync_tables_pkg::PSS_IMAG_NEGATIVE[r][m] != coef_imag_negative[r][m]) begin
          report_error($sformatf("PSS sign of root %0d sample %0d differs from the definition", r, m));
        end
      end
    end
  endfunction

endmodule
