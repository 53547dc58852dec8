// ----------------------------------------------------------------------------
// carrier_sync.sv
// Donor carrier synchronizer and retiming engine, top level
// ----------------------------------------------------------------------------

module carrier_sync #(
  parameter int TAPS_PER_CYCLE = 4
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // receive stream
  input  logic        rx_tvalid,
  output logic        rx_tready,
  input  logic [31:0] rx_tdata,
  input  logic [2:0]  rx_tuser,

  // transmit stream
  output logic        tx_tvalid,
  input  logic        tx_tready,
  output logic [31:0] tx_tdata,
  output logic [2:0]  tx_tuser,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TDD switch controller
  output logic [5:0]  frame_strobe,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic apb_rst_sync_n;
  logic both_rst_n;
  logic both_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // Both domains in reset, for the slot period alone. The ports are combined
  // ahead of the synchronizer so that resets of the two domains that do not
  // overlap never count as both, however close they come.
  assign both_rst_n = core_rst_n | apb_rst_n;

  reset_sync u_both_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (both_rst_sync_n)
  );

  // ==========================================================================
  // Nets
  // ==========================================================================

  // datapath control
  logic               func_enable;
  logic               clear;
  logic               regs_ready;

  // receive and frequency correction
  logic               sample_valid;
  logic [2:0]         sample_carrier;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               tag_error;
  logic               corrected_valid;
  logic [2:0]         corrected_carrier;
  logic signed [15:0] corrected_i;
  logic signed [15:0] corrected_q;

  // decimator and correlator
  logic               dec_valid;
  logic [2:0]         dec_carrier;
  logic signed [7:0]  dec_i;
  logic signed [7:0]  dec_q;
  logic [3:0]         buf_a_men;
  logic [3:0]         buf_a_wen;
  logic [4*8-1:0]     buf_a_addr;
  logic [4*32-1:0]    buf_a_din;
  logic [4*32-1:0]    buf_a_bm;
  logic [3:0]         buf_b_men;
  logic [3:0]         buf_b_ren;
  logic [4*8-1:0]     buf_b_addr;
  logic [4*32-1:0]    buf_b_rdata;
  logic               result_valid;
  logic [2:0]         result_carrier;
  logic [3*30-1:0]    result_metric;
  logic [3*32-1:0]    result_freq_error;
  logic [21:0]        result_energy;
  logic [2:0]         result_detect;
  logic               queue_overflow;

  // loops
  logic [6*24-1:0]    freq_word;
  logic [6*16-1:0]    ratio;
  logic [5:0]         loop_frame_strobe;
  logic [5:0]         locked;
  logic [6*2-1:0]     root;
  logic [6*13-1:0]    peak_position;
  logic [6*14-1:0]    timing_error;
  logic [6*30-1:0]    peak_metric;
  logic [6*32-1:0]    peak_freq_error;

  // resampler, FIFOs and transmit
  logic [5:0]         fifo_wr_valid;
  logic [6*32-1:0]    fifo_wr_data;
  logic [5:0]         fifo_rd_en;
  logic [6*32-1:0]    fifo_rd_data;
  logic [6*9-1:0]     fifo_fill;
  logic [5:0]         fifo_overflow;
  logic [5:0]         fifo_underflow;
  logic [5:0]         primed;
  logic               tx_stop;
  logic               tx_stop_done;
  logic [5:0]         fifo_a_men;
  logic [5:0]         fifo_a_wen;
  logic [6*8-1:0]     fifo_a_addr;
  logic [6*32-1:0]    fifo_a_din;
  logic [6*32-1:0]    fifo_a_bm;
  logic [5:0]         fifo_b_men;
  logic [5:0]         fifo_b_ren;
  logic [6*8-1:0]     fifo_b_addr;
  logic [6*32-1:0]    fifo_b_rdata;

  // register handshake
  logic               req;
  logic [11:0]        req_addr;
  logic               req_write;
  logic [31:0]        req_wdata;
  logic               ack;
  logic [31:0]        resp_rdata;
  logic               resp_error;
  logic               core_ready;

  // configuration
  logic               freq_loop_en;
  logic               fill_loop_en;
  logic               timing_loop_en;
  logic               hold_acquire;
  logic [2:0]         unlock_misses;
  logic [7:0]         threshold;
  logic [12:0]        half_frame;
  logic [12:0]        strobe_offset;
  logic [2:0]         strobe_width;
  logic [4:0]         decim_shift;
  logic [7:0]         fill_target;
  logic [3:0]         freq_step_shift;
  logic [3:0]         fill_gain_shift;
  logic [6*24-1:0]    freq_init;
  logic [6*16-1:0]    ratio_init;
  logic [12:0]        slot_period;

  // memory BIST
  logic               bist_en;
  logic               bist_men;
  logic               bist_wen;
  logic               bist_ren;
  logic [7:0]         bist_addr;
  logic [31:0]        bist_din;
  logic               bist_compare;
  logic [31:0]        bist_expect;
  logic [9:0]         bist_mismatch;
  logic               bist_active;
  logic [9:0]         macro_fail;
  logic               bist_result_done;
  logic               bist_result_fail;

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  rx_port u_rx_port (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .func_enable    (func_enable),
    .rx_tvalid      (rx_tvalid),
    .rx_tready      (rx_tready),
    .rx_tdata       (rx_tdata),
    .rx_tuser       (rx_tuser),
    .sample_valid   (sample_valid),
    .sample_carrier (sample_carrier),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .tag_error      (tag_error)
  );

  freq_corrector u_freq_corrector (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .clear       (clear),
    .test_enable (scan_en),
    .freq_word   (freq_word),
    .in_valid    (sample_valid),
    .in_carrier  (sample_carrier),
    .in_i        (sample_i),
    .in_q        (sample_q),
    .out_valid   (corrected_valid),
    .out_carrier (corrected_carrier),
    .out_i       (corrected_i),
    .out_q       (corrected_q)
  );

  farrow_resampler u_farrow_resampler (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .clear       (clear),
    .test_enable (scan_en),
    .ratio       (ratio),
    .in_valid    (corrected_valid),
    .in_carrier  (corrected_carrier),
    .in_i        (corrected_i),
    .in_q        (corrected_q),
    .wr_valid    (fifo_wr_valid),
    .wr_data     (fifo_wr_data)
  );

  elastic_fifo u_elastic_fifo_0 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .clear       (clear),
    .test_enable (scan_en),
    .wr_valid    (fifo_wr_valid[0]),
    .wr_data     (fifo_wr_data[31:0]),
    .rd_en       (fifo_rd_en[0]),
    .rd_data     (fifo_rd_data[31:0]),
    .fill        (fifo_fill[8:0]),
    .overflow    (fifo_overflow[0]),
    .ram_a_men   (fifo_a_men[0]),
    .ram_a_wen   (fifo_a_wen[0]),
    .ram_a_addr  (fifo_a_addr[7:0]),
    .ram_a_din   (fifo_a_din[31:0]),
    .ram_a_bm    (fifo_a_bm[31:0]),
    .ram_b_men   (fifo_b_men[0]),
    .ram_b_ren   (fifo_b_ren[0]),
    .ram_b_addr  (fifo_b_addr[7:0]),
    .ram_b_rdata (fifo_b_rdata[31:0])
  );

  elastic_fifo u_elastic_fifo_1 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .clear       (clear),
    .test_enable (scan_en),
    .wr_valid    (fifo_wr_valid[1]),
    .wr_data     (fifo_wr_data[63:32]),
    .rd_en       (fifo_rd_en[1]),
    .rd_data     (fifo_rd_data[63:32]),
    .fill        (fifo_fill[17:9]),
    .overflow    (fifo_overflow[1]),
    .ram_a_men   (fifo_a_men[1]),
    .ram_a_wen   (fifo_a_wen[1]),
    .ram_a_addr  (fifo_a_addr[15:8]),
    .ram_a_din   (fifo_a_din[63:32]),
    .ram_a_bm    (fifo_a_bm[63:32]),
    .ram_b_men   (fifo_b_men[1]),
    .ram_b_ren   (fifo_b_ren[1]),
    .ram_b_addr  (fifo_b_addr[15:8]),
    .ram_b_rdata (fifo_b_rdata[63:32])
  );

  elastic_fifo u_elastic_fifo_2 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .clear       (clear),
    .test_enable (scan_en),
    .wr_valid    (fifo_wr_valid[2]),
    .wr_data     (fifo_wr_data[95:64]),
    .rd_en       (fifo_rd_en[2]),
    .rd_data     (fifo_rd_data[95:64]),
    .fill        (fifo_fill[26:18]),
    .overflow    (fifo_overflow[2]),
    .ram_a_men   (fifo_a_men[2]),
    .ram_a_wen   (fifo_a_wen[2]),
    .ram_a_addr  (fifo_a_addr[23:16]),
    .ram_a_din   (fifo_a_din[95:64]),
    .ram_a_bm    (fifo_a_bm[95:64]),
    .ram_b_men   (fifo_b_men[2]),
    .ram_b_ren   (fifo_b_ren[2]),
    .ram_b_addr  (fifo_b_addr[23:16]),
    .ram_b_rdata (fifo_b_rdata[95:64])
  );

  elastic_fifo u_elastic_fifo_3 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .clear       (clear),
    .test_enable (scan_en),
    .wr_valid    (fifo_wr_valid[3]),
    .wr_data     (fifo_wr_data[127:96]),
    .rd_en       (fifo_rd_en[3]),
    .rd_data     (fifo_rd_data[127:96]),
    .fill        (fifo_fill[35:27]),
    .overflow    (fifo_overflow[3]),
    .ram_a_men   (fifo_a_men[3]),
    .ram_a_wen   (fifo_a_wen[3]),
    .ram_a_addr  (fifo_a_addr[31:24]),
    .ram_a_din   (fifo_a_din[127:96]),
    .ram_a_bm    (fifo_a_bm[127:96]),
    .ram_b_men   (fifo_b_men[3]),
    .ram_b_ren   (fifo_b_ren[3]),
    .ram_b_addr  (fifo_b_addr[31:24]),
    .ram_b_rdata (fifo_b_rdata[127:96])
  );

  elastic_fifo u_elastic_fifo_4 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .clear       (clear),
    .test_enable (scan_en),
    .wr_valid    (fifo_wr_valid[4]),
    .wr_data     (fifo_wr_data[159:128]),
    .rd_en       (fifo_rd_en[4]),
    .rd_data     (fifo_rd_data[159:128]),
    .fill        (fifo_fill[44:36]),
    .overflow    (fifo_overflow[4]),
    .ram_a_men   (fifo_a_men[4]),
    .ram_a_wen   (fifo_a_wen[4]),
    .ram_a_addr  (fifo_a_addr[39:32]),
    .ram_a_din   (fifo_a_din[159:128]),
    .ram_a_bm    (fifo_a_bm[159:128]),
    .ram_b_men   (fifo_b_men[4]),
    .ram_b_ren   (fifo_b_ren[4]),
    .ram_b_addr  (fifo_b_addr[39:32]),
    .ram_b_rdata (fifo_b_rdata[159:128])
  );

  elastic_fifo u_elastic_fifo_5 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .clear       (clear),
    .test_enable (scan_en),
    .wr_valid    (fifo_wr_valid[5]),
    .wr_data     (fifo_wr_data[191:160]),
    .rd_en       (fifo_rd_en[5]),
    .rd_data     (fifo_rd_data[191:160]),
    .fill        (fifo_fill[53:45]),
    .overflow    (fifo_overflow[5]),
    .ram_a_men   (fifo_a_men[5]),
    .ram_a_wen   (fifo_a_wen[5]),
    .ram_a_addr  (fifo_a_addr[47:40]),
    .ram_a_din   (fifo_a_din[191:160]),
    .ram_a_bm    (fifo_a_bm[191:160]),
    .ram_b_men   (fifo_b_men[5]),
    .ram_b_ren   (fifo_b_ren[5]),
    .ram_b_addr  (fifo_b_addr[47:40]),
    .ram_b_rdata (fifo_b_rdata[191:160])
  );

  tx_port u_tx_port (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .clear        (clear),
    .func_enable  (func_enable),
    .test_enable  (scan_en),
    .stop         (tx_stop),
    .stop_done    (tx_stop_done),
    .fill_target  (fill_target),
    .slot_period  (slot_period),
    .fifo_fill    (fifo_fill),
    .fifo_rd_en   (fifo_rd_en),
    .fifo_rd_data (fifo_rd_data),
    .tx_tvalid    (tx_tvalid),
    .tx_tready    (tx_tready),
    .tx_tdata     (tx_tdata),
    .tx_tuser     (tx_tuser),
    .primed       (primed),
    .underflow    (fifo_underflow)
  );

  // ==========================================================================
  // Synchronization branch
  // ==========================================================================

  cic_decimator u_cic_decimator (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .clear       (clear),
    .test_enable (scan_en),
    .shift       (decim_shift),
    .in_valid    (corrected_valid),
    .in_carrier  (corrected_carrier),
    .in_i        (corrected_i),
    .in_q        (corrected_q),
    .dec_valid   (dec_valid),
    .dec_carrier (dec_carrier),
    .dec_i       (dec_i),
    .dec_q       (dec_q)
  );

  pss_correlator #(
    .TAPS_PER_CYCLE (TAPS_PER_CYCLE)
  ) u_pss_correlator (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .clear             (clear),
    .test_enable       (scan_en),
    .threshold         (threshold),
    .dec_valid         (dec_valid),
    .dec_carrier       (dec_carrier),
    .dec_i             (dec_i),
    .dec_q             (dec_q),
    .buf_a_men         (buf_a_men),
    .buf_a_wen         (buf_a_wen),
    .buf_a_addr        (buf_a_addr),
    .buf_a_din         (buf_a_din),
    .buf_a_bm          (buf_a_bm),
    .buf_b_men         (buf_b_men),
    .buf_b_ren         (buf_b_ren),
    .buf_b_addr        (buf_b_addr),
    .buf_b_rdata       (buf_b_rdata),
    .result_valid      (result_valid),
    .result_carrier    (result_carrier),
    .result_metric     (result_metric),
    .result_freq_error (result_freq_error),
    .result_energy     (result_energy),
    .result_detect     (result_detect),
    .queue_overflow    (queue_overflow)
  );

  loop_controller u_loop_controller (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .clear             (clear),
    .test_enable       (scan_en),
    .freq_loop_en      (freq_loop_en),
    .fill_loop_en      (fill_loop_en),
    .timing_loop_en    (timing_loop_en),
    .hold_acquire      (hold_acquire),
    .unlock_misses     (unlock_misses),
    .half_frame        (half_frame),
    .strobe_offset     (strobe_offset),
    .strobe_width      (strobe_width),
    .fill_target       (fill_target),
    .freq_step_shift   (freq_step_shift),
    .fill_gain_shift   (fill_gain_shift),
    .freq_init         (freq_init),
    .ratio_init        (ratio_init),
    .result_valid      (result_valid),
    .result_carrier    (result_carrier),
    .result_metric     (result_metric),
    .result_freq_error (result_freq_error),
    .result_energy     (result_energy),
    .result_detect     (result_detect),
    .dec_valid         (dec_valid),
    .dec_carrier       (dec_carrier),
    .fifo_fill         (fifo_fill),
    .freq_word         (freq_word),
    .ratio             (ratio),
    .frame_strobe      (loop_frame_strobe),
    .locked            (locked),
    .root              (root),
    .peak_position     (peak_position),
    .timing_error      (timing_error),
    .peak_metric       (peak_metric),
    .peak_freq_error   (peak_freq_error)
  );

  // strobes stay low while the datapath is stopped
  assign frame_strobe = loop_frame_strobe & {6{func_enable}};

  // ==========================================================================
  // Memories
  // ==========================================================================

  sram_2p_256x32 u_corr_buffer_0 (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .func_enable   (func_enable),
    .rst_n         (core_rst_sync_n),
    .a_men         (buf_a_men[0]),
    .a_wen         (buf_a_wen[0]),
    .a_addr        (buf_a_addr[7:0]),
    .a_din         (buf_a_din[31:0]),
    .a_bm          (buf_a_bm[31:0]),
    .b_men         (buf_b_men[0]),
    .b_ren         (buf_b_ren[0]),
    .b_addr        (buf_b_addr[7:0]),
    .b_rdata       (buf_b_rdata[31:0]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[0])
  );

  sram_2p_256x32 u_corr_buffer_1 (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .func_enable   (func_enable),
    .rst_n         (core_rst_sync_n),
    .a_men         (buf_a_men[1]),
    .a_wen         (buf_a_wen[1]),
    .a_addr        (buf_a_addr[15:8]),
    .a_din         (buf_a_din[63:32]),
    .a_bm          (buf_a_bm[63:32]),
    .b_men         (buf_b_men[1]),
    .b_ren         (buf_b_ren[1]),
    .b_addr        (buf_b_addr[15:8]),
    .b_rdata       (buf_b_rdata[63:32]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[1])
  );

  sram_2p_256x32 u_corr_buffer_2 (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .func_enable   (func_enable),
    .rst_n         (core_rst_sync_n),
    .a_men         (buf_a_men[2]),
    .a_wen         (buf_a_wen[2]),
    .a_addr        (buf_a_addr[23:16]),
    .a_din         (buf_a_din[95:64]),
    .a_bm          (buf_a_bm[95:64]),
    .b_men         (buf_b_men[2]),
    .b_ren         (buf_b_ren[2]),
    .b_addr        (buf_b_addr[23:16]),
    .b_rdata       (buf_b_rdata[95:64]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[2])
  );

  sram_2p_256x32 u_corr_buffer_3 (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .func_enable   (func_enable),
    .rst_n         (core_rst_sync_n),
    .a_men         (buf_a_men[3]),
    .a_wen         (buf_a_wen[3]),
    .a_addr        (buf_a_addr[31:24]),
    .a_din         (buf_a_din[127:96]),
    .a_bm          (buf_a_bm[127:96]),
    .b_men         (buf_b_men[3]),
    .b_ren         (buf_b_ren[3]),
    .b_addr        (buf_b_addr[31:24]),
    .b_rdata       (buf_b_rdata[127:96]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[3])
  );

  sram_2p_256x32 u_fifo_ram_0 (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .func_enable   (func_enable),
    .rst_n         (core_rst_sync_n),
    .a_men         (fifo_a_men[0]),
    .a_wen         (fifo_a_wen[0]),
    .a_addr        (fifo_a_addr[7:0]),
    .a_din         (fifo_a_din[31:0]),
    .a_bm          (fifo_a_bm[31:0]),
    .b_men         (fifo_b_men[0]),
    .b_ren         (fifo_b_ren[0]),
    .b_addr        (fifo_b_addr[7:0]),
    .b_rdata       (fifo_b_rdata[31:0]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[4])
  );

  sram_2p_256x32 u_fifo_ram_1 (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .func_enable   (func_enable),
    .rst_n         (core_rst_sync_n),
    .a_men         (fifo_a_men[1]),
    .a_wen         (fifo_a_wen[1]),
    .a_addr        (fifo_a_addr[15:8]),
    .a_din         (fifo_a_din[63:32]),
    .a_bm          (fifo_a_bm[63:32]),
    .b_men         (fifo_b_men[1]),
    .b_ren         (fifo_b_ren[1]),
    .b_addr        (fifo_b_addr[15:8]),
    .b_rdata       (fifo_b_rdata[63:32]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[5])
  );

  sram_2p_256x32 u_fifo_ram_2 (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .func_enable   (func_enable),
    .rst_n         (core_rst_sync_n),
    .a_men         (fifo_a_men[2]),
    .a_wen         (fifo_a_wen[2]),
    .a_addr        (fifo_a_addr[23:16]),
    .a_din         (fifo_a_din[95:64]),
    .a_bm          (fifo_a_bm[95:64]),
    .b_men         (fifo_b_men[2]),
    .b_ren         (fifo_b_ren[2]),
    .b_addr        (fifo_b_addr[23:16]),
    .b_rdata       (fifo_b_rdata[95:64]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[6])
  );

  sram_2p_256x32 u_fifo_ram_3 (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .func_enable   (func_enable),
    .rst_n         (core_rst_sync_n),
    .a_men         (fifo_a_men[3]),
    .a_wen         (fifo_a_wen[3]),
    .a_addr        (fifo_a_addr[31:24]),
    .a_din         (fifo_a_din[127:96]),
    .a_bm          (fifo_a_bm[127:96]),
    .b_men         (fifo_b_men[3]),
    .b_ren         (fifo_b_ren[3]),
    .b_addr        (fifo_b_addr[31:24]),
    .b_rdata       (fifo_b_rdata[127:96]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[7])
  );

  sram_2p_256x32 u_fifo_ram_4 (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .func_enable   (func_enable),
    .rst_n         (core_rst_sync_n),
    .a_men         (fifo_a_men[4]),
    .a_wen         (fifo_a_wen[4]),
    .a_addr        (fifo_a_addr[39:32]),
    .a_din         (fifo_a_din[159:128]),
    .a_bm          (fifo_a_bm[159:128]),
    .b_men         (fifo_b_men[4]),
    .b_ren         (fifo_b_ren[4]),
    .b_addr        (fifo_b_addr[39:32]),
    .b_rdata       (fifo_b_rdata[159:128]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[8])
  );

  sram_2p_256x32 u_fifo_ram_5 (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .func_enable   (func_enable),
    .rst_n         (core_rst_sync_n),
    .a_men         (fifo_a_men[5]),
    .a_wen         (fifo_a_wen[5]),
    .a_addr        (fifo_a_addr[47:40]),
    .a_din         (fifo_a_din[191:160]),
    .a_bm          (fifo_a_bm[191:160]),
    .b_men         (fifo_b_men[5]),
    .b_ren         (fifo_b_ren[5]),
    .b_addr        (fifo_b_addr[47:40]),
    .b_rdata       (fifo_b_rdata[191:160]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[9])
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  apb_bridge u_apb_bridge (
    .clk        (apb_clk),
    .rst_n      (apb_rst_sync_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .req        (req),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .resp_rdata (resp_rdata),
    .resp_error (resp_error),
    .core_ready (core_ready)
  );

  control_regs u_control_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_enable     (scan_en),
    .both_rst_n      (both_rst_sync_n),
    .regs_ready      (regs_ready),
    .req             (req),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .resp_rdata      (resp_rdata),
    .resp_error      (resp_error),
    .core_ready      (core_ready),
    .freq_loop_en    (freq_loop_en),
    .fill_loop_en    (fill_loop_en),
    .timing_loop_en  (timing_loop_en),
    .hold_acquire    (hold_acquire),
    .unlock_misses   (unlock_misses),
    .threshold       (threshold),
    .half_frame      (half_frame),
    .strobe_offset   (strobe_offset),
    .strobe_width    (strobe_width),
    .decim_shift     (decim_shift),
    .fill_target     (fill_target),
    .freq_step_shift (freq_step_shift),
    .fill_gain_shift (fill_gain_shift),
    .freq_init       (freq_init),
    .ratio_init      (ratio_init),
    .slot_period     (slot_period),
    .queue_overflow  (queue_overflow),
    .tag_error       (tag_error),
    .fifo_overflow   (fifo_overflow),
    .fifo_underflow  (fifo_underflow),
    .bist_active     (bist_active),
    .bist_done       (bist_result_done),
    .bist_fail       (bist_result_fail),
    .macro_fail      (macro_fail),
    .locked          (locked),
    .primed          (primed),
    .root            (root),
    .fifo_fill       (fifo_fill),
    .freq_word       (freq_word),
    .ratio           (ratio),
    .peak_position   (peak_position),
    .timing_error    (timing_error),
    .peak_metric     (peak_metric),
    .peak_freq_error (peak_freq_error)
  );

  mbist_controller u_mbist_controller (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .mbist_en      (mbist_en),
    .func_enable   (func_enable),
    .clear         (clear),
    .regs_ready    (regs_ready),
    .tx_stop       (tx_stop),
    .tx_stop_done  (tx_stop_done),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch),
    .bist_active   (bist_active),
    .result_done   (bist_result_done),
    .result_fail   (bist_result_fail),
    .macro_fail    (macro_fail),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // ==========================================================================
  // Test
  // ==========================================================================

  // The chains are stitched after placement, so the ports are tied here.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Receive-to-FIFO latency
  // ==========================================================================

  // A word reaches a FIFO macro with its write enable high 15 cycles after the
  // receive port accepted its sample, or 16 for the second output of a wrap
  // and an output held by the skid. The specification counts the accept cycle
  // too and calls these 16 and 17 cycles.
  for (genvar c = 0; c < 6; c++) begin : g_latency_check
    write_latency : assert property (@(posedge core_clk) disable iff (!core_rst_sync_n)
      (func_enable && fifo_a_men[c] && fifo_a_wen[c])
      |-> ($past(rx_tvalid && rx_tready && (rx_tuser == 3'(c)), 15)
           || $past(rx_tvalid && rx_tready && (rx_tuser == 3'(c)), 16)));
  end

endmodule
