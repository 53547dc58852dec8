// ----------------------------------------------------------------------------
// control_regs.sv
// Core-side register file and handshake responder
// ----------------------------------------------------------------------------

module control_regs
  import carrier_sync_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  // APB reset, synchronized to clk
  input  logic            both_rst_n,

  // low during the memory clear
  input  logic            regs_ready,

  // from apb_clk, synchronized here
  input  logic            req,
  input  logic [11:0]     req_addr,
  input  logic            req_write,
  input  logic [31:0]     req_wdata,

  // response payload, held while ack is high, never reset
  output logic            ack,
  output logic [31:0]     resp_rdata,
  output logic            resp_error,
  output logic            core_ready,

  // configuration
  output logic            freq_loop_en,
  output logic            fill_loop_en,
  output logic            timing_loop_en,
  output logic            hold_acquire,
  output logic [2:0]      unlock_misses,
  output logic [7:0]      threshold,
  output logic [12:0]     half_frame,
  output logic [12:0]     strobe_offset,
  output logic [2:0]      strobe_width,
  output logic [4:0]      decim_shift,
  output logic [7:0]      fill_target,
  output logic [3:0]      freq_step_shift,
  output logic [3:0]      fill_gain_shift,
  output logic [6*24-1:0] freq_init,
  output logic [6*16-1:0] ratio_init,
  output logic [12:0]     slot_period,

  // events, one-cycle pulses kept as sticky flags
  input  logic            queue_overflow,
  input  logic            tag_error,
  input  logic [5:0]      fifo_overflow,
  input  logic [5:0]      fifo_underflow,

  // status
  input  logic            bist_active,
  input  logic            bist_done,
  input  logic            bist_fail,
  input  logic [9:0]      macro_fail,
  input  logic [5:0]      locked,
  input  logic [5:0]      primed,
  input  logic [6*2-1:0]  root,
  input  logic [6*9-1:0]  fifo_fill,
  input  logic [6*24-1:0] freq_word,
  input  logic [6*16-1:0] ratio,
  input  logic [6*13-1:0] peak_position,
  input  logic [6*14-1:0] timing_error,
  input  logic [6*30-1:0] peak_metric,
  input  logic [6*32-1:0] peak_freq_error
);

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic req_sync;
  logic req_seen_low;
  logic take;

  // The request synchronizer comes out of reset high, so a request that was
  // high before a core reset is never taken as new.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_low <= 1'b0;
    end else if (!req_sync) begin
      req_seen_low <= 1'b1;
    end
  end

  // A request is taken only while regs_ready is high, so that ack rises at
  // least one edge before core_ready falls. Both cross to apb_clk through
  // separate synchronizers, and the bridge abandons a request once it sees
  // core_ready low.
  assign take = req_sync && req_seen_low && !ack && regs_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (take) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= regs_ready;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       global_space;
  logic       carrier_space;
  logic [5:0] word;
  logic [2:0] carrier;
  logic [2:0] carrier_word;
  logic       mapped;
  logic       write_access;
  logic       load_reset;

  assign word          = req_addr[7:2];
  assign carrier       = req_addr[7:5];
  assign carrier_word  = req_addr[4:2];
  assign global_space  = (req_addr[11:8] == 4'h0) && (word <= 6'd11);
  assign carrier_space = (req_addr[11:8] == 4'h1) && (carrier <= 3'd5);
  assign mapped        = global_space || carrier_space;
  assign write_access  = take && req_write;
  assign load_reset    = !rst_n;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // Each register runs on its own gated clock, enabled by its write, so it
  // needs no load multiplexer. The gates also run while the reset is low,
  // because a simulator that starts the synchronized reset low sees no edge on
  // it, and the registers then take their reset values on a clock edge.
  logic        control_load;
  logic        threshold_load;
  logic        half_frame_load;
  logic        strobe_offset_load;
  logic        decim_shift_load;
  logic        fill_target_load;
  logic        loop_gain_load;
  logic        control_clk;
  logic        threshold_clk;
  logic        half_frame_clk;
  logic        strobe_offset_clk;
  logic        decim_shift_clk;
  logic        fill_target_clk;
  logic        loop_gain_clk;
  logic [5:0]  freq_init_load;
  logic [5:0]  ratio_init_load;
  logic [5:0]  freq_init_clk;
  logic [5:0]  ratio_init_clk;

  assign control_load       = load_reset || (write_access && global_space && (word == 6'd1));
  assign threshold_load     = load_reset || (write_access && global_space && (word == 6'd2));
  assign half_frame_load    = load_reset || (write_access && global_space && (word == 6'd3));
  assign strobe_offset_load = load_reset || (write_access && global_space && (word == 6'd4));
  assign decim_shift_load   = load_reset || (write_access && global_space && (word == 6'd5));
  assign fill_target_load   = load_reset || (write_access && global_space && (word == 6'd6));
  assign loop_gain_load     = load_reset || (write_access && global_space && (word == 6'd7));

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_load),
    .test_enable (test_enable),
    .gated_clk   (threshold_clk)
  );

  clock_gate u_half_frame_gate (
    .clk         (clk),
    .enable      (half_frame_load),
    .test_enable (test_enable),
    .gated_clk   (half_frame_clk)
  );

  clock_gate u_strobe_offset_gate (
    .clk         (clk),
    .enable      (strobe_offset_load),
    .test_enable (test_enable),
    .gated_clk   (strobe_offset_clk)
  );

  clock_gate u_decim_shift_gate (
    .clk         (clk),
    .enable      (decim_shift_load),
    .test_enable (test_enable),
    .gated_clk   (decim_shift_clk)
  );

  clock_gate u_fill_target_gate (
    .clk         (clk),
    .enable      (fill_target_load),
    .test_enable (test_enable),
    .gated_clk   (fill_target_clk)
  );

  clock_gate u_loop_gain_gate (
    .clk         (clk),
    .enable      (loop_gain_load),
    .test_enable (test_enable),
    .gated_clk   (loop_gain_clk)
  );

  // global settings
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_loop_en   <= 1'b1;
      fill_loop_en   <= 1'b1;
      timing_loop_en <= 1'b1;
      hold_acquire   <= 1'b0;
      unlock_misses  <= 3'd3;
    end else begin
      freq_loop_en   <= req_wdata[0];
      fill_loop_en   <= req_wdata[1];
      timing_loop_en <= req_wdata[2];
      hold_acquire   <= req_wdata[3];
      unlock_misses  <= req_wdata[6:4];
    end
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else begin
      threshold <= req_wdata[7:0];
    end
  end

  always_ff @(posedge half_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_frame <= HALF_FRAME_RESET;
    end else begin
      half_frame <= req_wdata[12:0];
    end
  end

  always_ff @(posedge strobe_offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_offset <= STROBE_OFFSET_RESET;
      strobe_width  <= 3'd0;
    end else begin
      strobe_offset <= req_wdata[12:0];
      strobe_width  <= req_wdata[18:16];
    end
  end

  always_ff @(posedge decim_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      decim_shift <= DECIM_SHIFT_RESET;
    end else begin
      decim_shift <= req_wdata[4:0];
    end
  end

  always_ff @(posedge fill_target_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_target <= FILL_TARGET_RESET;
    end else begin
      fill_target <= req_wdata[7:0];
    end
  end

  always_ff @(posedge loop_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_step_shift <= FREQ_STEP_RESET;
      fill_gain_shift <= FILL_GAIN_RESET;
    end else begin
      freq_step_shift <= req_wdata[3:0];
      fill_gain_shift <= req_wdata[11:8];
    end
  end

  // per-carrier settings
  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier_config
    logic [23:0] freq_init_value;
    logic [15:0] ratio_init_value;

    assign freq_init_load[c]  = load_reset || (write_access && carrier_space && (carrier == 3'(c)) && (carrier_word == 3'd0));
    assign ratio_init_load[c] = load_reset || (write_access && carrier_space && (carrier == 3'(c)) && (carrier_word == 3'd1));

    clock_gate u_freq_init_gate (
      .clk         (clk),
      .enable      (freq_init_load[c]),
      .test_enable (test_enable),
      .gated_clk   (freq_init_clk[c])
    );

    clock_gate u_ratio_init_gate (
      .clk         (clk),
      .enable      (ratio_init_load[c]),
      .test_enable (test_enable),
      .gated_clk   (ratio_init_clk[c])
    );

    always_ff @(posedge freq_init_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        freq_init_value <= '0;
      end else begin
        freq_init_value <= req_wdata[23:0];
      end
    end

    always_ff @(posedge ratio_init_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        ratio_init_value <= '0;
      end else begin
        ratio_init_value <= req_wdata[15:0];
      end
    end

    assign freq_init[24*c +: 24]  = freq_init_value;
    assign ratio_init[16*c +: 16] = ratio_init_value;
  end

  // transmit slot period
  logic both_reset;
  logic slot_period_load;
  logic slot_period_clk;

  // The period has no reset of its own and survives a reset of one domain
  // alone. It takes its reset value only on edges where the synchronized
  // overlap of both resets is low.
  assign both_reset       = !both_rst_n;
  assign slot_period_load = both_reset || (write_access && global_space && (word == 6'd11));

  clock_gate u_slot_period_gate (
    .clk         (clk),
    .enable      (slot_period_load),
    .test_enable (test_enable),
    .gated_clk   (slot_period_clk)
  );

  always_ff @(posedge slot_period_clk) begin
    slot_period <= both_reset ? SLOT_PERIOD_RESET : req_wdata[12:0];
  end

  // ==========================================================================
  // Sticky events
  // ==========================================================================

  logic [13:0] events;
  logic [13:0] event_set;
  logic [13:0] event_clear;
  logic        events_write;

  assign events_write = write_access && global_space && (word == 6'd9);

  assign event_set   = {fifo_underflow, fifo_overflow, tag_error, queue_overflow};
  assign event_clear = events_write ? {req_wdata[21:16], req_wdata[13:8], req_wdata[1:0]} : 14'd0;

  // A new event wins over a clearing write in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] global_data;
  logic [31:0] carrier_data;
  logic [31:0] read_data;

  always_comb begin
    case (word)
      6'd0    : global_data = 32'h4353_0100;
      6'd1    : global_data = {25'd0, unlock_misses, hold_acquire, timing_loop_en, fill_loop_en, freq_loop_en};
      6'd2    : global_data = {24'd0, threshold};
      6'd3    : global_data = {19'd0, half_frame};
      6'd4    : global_data = {19'd0, strobe_offset};
      6'd5    : global_data = {27'd0, decim_shift};
      6'd6    : global_data = {24'd0, fill_target};
      6'd7    : global_data = {20'd0, fill_gain_shift, 4'd0, freq_step_shift};
      6'd8    : global_data = {10'd0, primed, 2'd0, locked, 6'd0, bist_active, 1'b0};
      6'd9    : global_data = {10'd0, events[13:8], 2'd0, events[7:2], 6'd0, events[1:0]};
      6'd10   : global_data = {6'd0, macro_fail, 14'd0, bist_fail, bist_done};
      6'd11   : global_data = {19'd0, slot_period};
      default : global_data = 32'd0;
    endcase
  end

  always_comb begin
    carrier_data = 32'd0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (carrier == 3'(c)) begin
        case (carrier_word)
          3'd0    : carrier_data = {8'd0, freq_init[24*c +: 24]};
          3'd1    : carrier_data = {16'd0, ratio_init[16*c +: 16]};
          3'd2    : carrier_data = {8'd0, freq_word[24*c +: 24]};
          3'd3    : carrier_data = {16'd0, ratio[16*c +: 16]};
          3'd4    : carrier_data = {7'd0, fifo_fill[9*c +: 9], 10'd0, root[2*c +: 2], 2'd0, primed[c], locked[c]};
          3'd5    : carrier_data = {2'd0, timing_error[14*c +: 14], 3'd0, peak_position[13*c +: 13]};
          3'd6    : carrier_data = {2'd0, peak_metric[30*c +: 30]};
          default : carrier_data = peak_freq_error[32*c +: 32];
        endcase
      end
    end
  end

  always_comb begin
    if (global_space) begin
      read_data = global_data;
    end else if (carrier_space) begin
      read_data = carrier_data;
    end else begin
      read_data = 32'd0;
    end
  end

  // response payload
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  // STROBE_WIDTH shares word 4 with STROBE_OFFSET
  logic [31:0] width_data;

  assign width_data = {13'd0, (global_space && word == 6'd4) ? strobe_width : 3'd0, 16'd0};

  always_ff @(posedge response_clk) begin
    resp_rdata <= read_data | width_data;
    resp_error <= !mapped;
  end

endmodule
