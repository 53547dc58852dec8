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
  localparam int REG_FREQ_INIT     = 'h100;
  localparam int REG_RATIO_INIT    = 'h104;
  localparam int REG_FREQ          = 'h108;
  localparam int REG_RATIO         = 'h10C;
  localparam int REG_STATE         = 'h110;
  localparam int REG_TIMING        = 'h114;
  localparam int REG_METRIC        = 'h118;
  localparam int REG_FREQ_ERROR    = 'h11C;

  localparam logic [31:0] ID_VALUE = 32'h4353_0100;

  localparam int FREQ_LOOP_EN   = 1;
  localparam int FILL_LOOP_EN   = 2;
  localparam int TIMING_LOOP_EN = 4;
  localparam int HOLD_ACQUIRE   = 8;

  localparam int SHORT_HALF_FRAME = 128;

  function automatic int carrier_register(int c, int offset);
    return offset + 'h20 * c;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period;
  logic core_clk;
  logic apb_clk;

  function automatic real period_argument();
    real value;
    value = 7.2727;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  initial begin
    core_period = period_argument();
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.1;
    forever #10.0 apb_clk = ~apb_clk;
  end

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
  bit          previous_tvalid;
  bit          previous_transfer;
  logic [31:0] previous_tdata;
  logic [2:0]  previous_tuser;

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
    if (transmit.locked) begin
      $display("slot phase from cycle %0d, read latency %0d to %0d, priming delay %0d to %0d",
               transmit.slot_base, transmit.latency_low, transmit.latency_high, transmit.prime_delay_low, transmit.prime_delay_high);
    end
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

  always @(negedge core_clk) begin
    current_cycle = cycle;
    if (model != null && armed) monitor_cycle();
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
    if (datapath_running && rx_tready !== 1'b1 && core_rst_n === 1'b1) begin
      datapath_running = 0;
      draining         = 1;
      drop_cycle       = cycle;
      transmit.running = 0;
      if (!bist_requested) report_error("rx_tready fell with no reset or BIST");
      else if (cycle - bist_request_cycle > 6) report_error($sformatf("rx_tready fell %0d cycles after mbist_en", cycle - bist_request_cycle));
    end
    if (draining && (tx_tvalid === 1'b0 || cycle - drop_cycle > 2)) begin
      if (tx_tvalid !== 1'b0) report_error("tx_tvalid still high two cycles after rx_tready fell");
      datapath_clear();
    end
    if (!datapath_running && !draining && rx_tready === 1'b1) begin
      datapath_running = 1;
      ready_cycle      = cycle;
      restarts++;
      transmit.start(cycle);
      restart_checkers();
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
    if (tx_tvalid !== 1'b0 && tx_tvalid !== 1'b1 && core_rst_n === 1'b1 && restarts > 0) report_error("tx_tvalid unknown");
    if (previous_tvalid && !previous_transfer && !draining && datapath_running) begin
      if (tx_tvalid !== 1'b1) report_error("tx_tvalid fell before its transfer");
      else if (tx_tdata !== previous_tdata || tx_tuser !== previous_tuser) report_error("tx_tdata or tx_tuser changed before the transfer");
    end
    transfer = tx_tvalid === 1'b1 && tx_tready === 1'b1;
    if (datapath_running || draining) begin
      int earlier [CARRIERS];
      for (int c = 0; c < CARRIERS; c++) earlier[c] = transmit.underflows[c];
      transmit.step(cycle, tx_tvalid === 1'b1, tx_tready === 1'b1, tx_tdata, int'(tx_tuser));
      for (int c = 0; c < CARRIERS; c++) begin
        if (transmit.underflows[c] != earlier[c]) expect_underflow[c] = 1;
      end
    end
    previous_tvalid   = tx_tvalid === 1'b1;
    previous_transfer = transfer;
    previous_tdata    = tx_tdata;
    previous_tuser    = tx_tuser;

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

  function automatic void accept_sample(int carrier, logic [31:0] data);
    int ambiguities;
    accepted_total++;
    if (first_accept_cycle < 0) first_accept_cycle = cycle;
    if (carrier >= CARRIERS) begin
      expect_tag_error = 1;
      return;
    end
    ambiguities = model.ambiguities;
    model.process(carrier, data);
    if (model.ambiguities != ambiguities) report_note($sformatf("stimulus ambiguity, %s", model.ambiguity_text));
    if (model.data_exact[carrier]) begin
      transmit.add_outputs(carrier, cycle, model.outputs, model.output_word);
    end else begin
      transmit.check_data[carrier]   = 0;
      transmit.timing_known[carrier] = 0;
    end
    if (!model.sync_exact[carrier]) strobes.ignored[carrier] = 1;
    if (model.decimated && model.sync_exact[carrier] && (model.strobe || model.strobe_uncertain)) begin
      strobes.expect_strobe(carrier, cycle, model.strobe_uncertain);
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

  // the master is reset together with the bridge
  always @(negedge apb_rst_n) begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  end

  always @(negedge apb_clk) begin
    if (armed && apb_rst_n === 1'b0 && apb_pready !== 1'b0) report_error("apb_pready high in an APB reset");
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
    if (apb_rst_n !== 1'b1) return;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address[11:0];
    apb_pwdata  = write ? wdata : bench_random.next();
    apb_phase   = APB_SETUP;
    apb_start_cycle = cycle;
    @(negedge apb_clk);
    if (apb_rst_n !== 1'b1) begin
      apb_phase = APB_IDLE;
      return;
    end
    apb_penable = 1'b1;
    apb_phase   = APB_ACCESS;
    waited      = 0;
    forever begin
      if (apb_rst_n !== 1'b1) begin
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
    reg_write(address, value);
    config_apply(address, value);
  endtask

  function automatic void config_apply(int address, logic [31:0] value);
    int c;
    case (address)
      REG_CONTROL:       model.write_control(int'(value));
      REG_THRESHOLD:     model.threshold     = int'(value[7:0]);
      REG_HALF_FRAME:    model.half_frame    = int'(value[12:0]);
      REG_STROBE_OFFSET: model.strobe_offset = int'(value[12:0]);
      REG_DECIM_SHIFT:   model.decim_shift   = int'(value[4:0]);
      REG_FILL_TARGET: begin
        model.fill_target    = int'(value[7:0]);
        transmit.fill_target = int'(value[7:0]);
      end
      REG_LOOP_GAIN:     model.write_loop_gain(int'(value));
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

  task automatic reset_all();
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    wait_cycles(12);
    armed = 1;
    #1.3;
    apb_rst_n = 1'b1;
    wait_cycles(3);
    #2.1;
    core_rst_n = 1'b1;
    model.reset_registers();
    model.clear();
    wait_running(400);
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
        report_error($sformatf("carriers %02h not primed after %0d cycles", mask, limit));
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
      if (transmit.locked && (transmit.primed_cycle[c] < first - 40) && (transmit.underflow_cycle[c] < first - 40) && state[1] !== transmit.primed[c]) begin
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
    window_cycles   = 3 * SLOT_MODULUS;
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
    rx_msps = real'(accepted_window) * 1000.0 / (window_end_ns - window_start_ns);
    tx_msps = real'(sent_window) * 1000.0 / (window_end_ns - window_start_ns);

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

    $display("FIGURE rx_msps %0.4f", rx_msps);
    $display("FIGURE tx_msps %0.4f", tx_msps);
    $display("FIGURE rx_stall_cycles %0d", stall_cycles);
    $display("FIGURE power_from_ns %0.1f", window_start_ns);
    $display("FIGURE power_to_ns %0.1f", window_end_ns);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Run: open-loop datapath, every word against the model
  // ==========================================================================

  task automatic test_datapath();
    int freq_setting  [CARRIERS] = '{0, 'h012345, 'hFEDCBA, 'h7FFFFF, 'h800000, 'h400000};
    int ratio_setting [CARRIERS] = '{256, -256, 0, 1, -1, 100};

    watchdog(400000.0);
    reset_all();
    config_write(REG_CONTROL, 0);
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

  task automatic test_acquire();
    int half = SHORT_HALF_FRAME;
    logic [31:0] freq;
    int first_freq [CARRIERS];

    watchdog(1500000.0);
    reset_all();
    config_write(REG_CONTROL, TIMING_LOOP_EN);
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

    // tracked peaks, with carrier 0 drifting eight samples earlier each time
    // and carrier 3 eight samples later, to the edges of the window
    wait_results(half + 112);
    check_all_carriers();
    wait_results(2 * half + 112);
    check_all_carriers();
    if (model.timing_error[0] != -8 || model.timing_error[3] != 8) report_error("stimulus: carriers 0 and 3 do not drift in the model");

    // frequency loop closed: the word steps toward the residual offset
    for (int c = 0; c < CARRIERS; c++) begin
      reg_read(carrier_register(c, REG_FREQ), freq);
      first_freq[c] = sign_extend24(int'(freq));
    end
    quiet_begin();
    config_write(REG_CONTROL, TIMING_LOOP_EN | FREQ_LOOP_EN);
    quiet_end();

    // carrier 4 lost its PSS after two: still locked after three misses,
    // unlocked after the fourth
    wait_results(4 * half + 112);
    if (model.locked[4] != 1 || model.miss_count[4] != 3) report_error("stimulus: carrier 4 has not missed three peaks in the model");
    check_carrier(4, 1);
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
    final_events();
  endtask

  // ==========================================================================
  // Run: correlator queue under the review's burst
  // ==========================================================================

  task automatic test_burst();
    int half = SHORT_HALF_FRAME;
    logic [31:0] events;

    watchdog(1000000.0);
    reset_all();
    config_write(REG_CONTROL, TIMING_LOOP_EN);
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
  endtask

  // ==========================================================================
  // Run: carriers primed one at a time
  // ==========================================================================

  task automatic test_startup();
    int start_order [CARRIERS] = '{3, 0, 5, 1, 4, 2};
    longint sent_start [CARRIERS];

    watchdog(400000.0);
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
    wait_cycles(2 * SLOT_MODULUS);
    for (int c = 0; c < CARRIERS; c++) begin
      longint count;
      count = transmit.record[c].transfer_cycle.size() - sent_start[c];
      if (count != 2 * 768) report_error($sformatf("carrier %0d sent %0d words in two slot periods, expected %0d", c, count, 2 * 768));
    end
    for (int c = 0; c < CARRIERS; c++) begin
      if (transmit.primings[c] != 1) report_error($sformatf("carrier %0d primed %0d times", c, transmit.primings[c]));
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

    watchdog(500000.0);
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
    config_write(REG_CONTROL, 0);
    config_write(REG_LOOP_GAIN, 'h0305);
    start_traffic(TRAFFIC_NOMINAL);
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

    watchdog(900000.0);
    reset_all();
    config_write(REG_HALF_FRAME, SHORT_HALF_FRAME);
    config_write(REG_STROBE_OFFSET, 64);
    for (int c = 0; c < CARRIERS; c++) pss_signal(c, c % 3, 64 + 48 * c, 4096, -1, 0.0);
    restart_open_loop();
    wait_locked(6'h3F, 20000);
    check_all_carriers();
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

    watchdog(600000.0);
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
    if (restarts != restarts_before) report_error("the datapath restarted during APB resets");
    wait_cycles(500);
    for (int c = 0; c < CARRIERS; c++) check_carrier(c, 1);
    final_events();
  endtask

  // ==========================================================================
  // Run: memory BIST in the middle of traffic
  // ==========================================================================

  task automatic bist_request(bit level, real offset);
    @(negedge core_clk);
    #(offset);
    mbist_en = level;
    if (level) begin
      bist_requested     = 1;
      bist_request_cycle = cycle;
    end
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

    watchdog(600000.0);
    reset_all();
    for (int c = 0; c < CARRIERS; c++) traffic.signal[c].noise_rms = 2500.0;
    config_write(REG_CONTROL, 0);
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
    else if (bist_done_cycle - start < 2560) report_error($sformatf("march finished after %0d cycles, it has 2,560 operations", bist_done_cycle - start));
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
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    int unmapped [8] = '{'h02C, 'h030, 'h0FC, 'h1C0, 'h1E4, 'h400, 'h7FC, 'hFFC};
    int read_only [4] = '{REG_ID, REG_STATUS, REG_EVENTS, REG_BIST};
    int carrier_only [6] = '{REG_FREQ, REG_RATIO, REG_STATE, REG_TIMING, REG_METRIC, REG_FREQ_ERROR};

    watchdog(300000.0);
    reset_all();

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, 32'h7, "CONTROL");
    reg_expect(REG_THRESHOLD, 64, "THRESHOLD");
    reg_expect(REG_HALF_FRAME, 4800, "half_FRAME");
    reg_expect(REG_STROBE_OFFSET, 3632, "STROBE_OFFSET");
    reg_expect(REG_DECIM_SHIFT, 20, "DECIM_SHIFT");
    reg_expect(REG_FILL_TARGET, 64, "FILL_TARGET");
    reg_expect(REG_LOOP_GAIN, 32'h204, "LOOP_GAIN");
    reg_expect(REG_STATUS, 0, "STATUS");
    reg_expect(REG_EVENTS, 0, "EVENTS");
    reg_expect(REG_BIST, 0, "BIST");
    for (int c = 0; c < CARRIERS; c++) begin
      for (int offset = 'h100; offset < 'h120; offset += 4) reg_expect(carrier_register(c, offset), 0, $sformatf("carrier %0d register %03h", c, offset));
    end

    // fields and reserved bits
    config_write(REG_CONTROL, 32'hFFFF_FFF0);
    reg_expect(REG_CONTROL, 0, "CONTROL");
    config_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'hF, "CONTROL");
    config_write(REG_THRESHOLD, 32'hFFFF_FFA5);
    reg_expect(REG_THRESHOLD, 32'hA5, "THRESHOLD");
    config_write(REG_HALF_FRAME, 32'hFFFF_FFFF);
    reg_expect(REG_HALF_FRAME, 8191, "half_FRAME");
    config_write(REG_HALF_FRAME, 32'hFFFF_E080);
    reg_expect(REG_HALF_FRAME, 128, "half_FRAME");
    config_write(REG_STROBE_OFFSET, 32'hA5A5_B555);
    reg_expect(REG_STROBE_OFFSET, 32'h1555, "STROBE_OFFSET");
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
    config_write(REG_STROBE_OFFSET, 3632);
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

    watchdog(400000.0);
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
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    test_started       = 0;
    armed              = 0;
    cycle              = 0;
    error_count        = 0;
    accepted_total     = 0;
    first_accept_cycle = -1;
    stall_cycles       = 0;
    traffic_enabled    = 0;
    datapath_running   = 0;
    draining           = 0;
    restarts           = 0;
    backpressure       = 0;
    backpressure_left  = 0;
    previous_tvalid    = 0;
    previous_transfer  = 0;
    previous_tdata     = 0;
    previous_tuser     = 0;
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
      model_change_cycle[c] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    build_tables();
    build_pss_waves();
    check_tables();
    bench_random = new(32'h2468ace1 ^ test_name.len());
    traffic      = new(seed_of(test_name));
    transmit     = new();
    strobes      = new();
    model        = new();
    $display("run %s, core_clk period %0.4f ns", test_name, period_argument());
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

  initial begin
    wait (test_started);
    case (test_name)
      "workload", "datapath", "acquire", "burst", "startup", "underflow",
      "core_reset", "apb_reset", "mbist", "registers", "fill_loop": ;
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
