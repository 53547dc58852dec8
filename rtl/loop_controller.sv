// ----------------------------------------------------------------------------
// loop_controller.sv
// Per-carrier acquisition, tracking, loops and frame strobes
// ----------------------------------------------------------------------------

module loop_controller (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            test_enable,

  // configuration
  input  logic            freq_loop_en,
  input  logic            fill_loop_en,
  input  logic            timing_loop_en,
  input  logic            hold_acquire,
  input  logic [2:0]      unlock_misses,
  input  logic [12:0]     half_frame,
  input  logic [12:0]     strobe_offset,
  input  logic [2:0]      strobe_width,
  input  logic [7:0]      fill_target,
  input  logic [3:0]      freq_step_shift,
  input  logic [3:0]      fill_gain_shift,
  input  logic [6*24-1:0] freq_init,
  input  logic [6*16-1:0] ratio_init,

  // correlator results
  input  logic            result_valid,
  input  logic [2:0]      result_carrier,
  input  logic [3*30-1:0] result_metric,
  input  logic [3*32-1:0] result_freq_error,
  input  logic [21:0]     result_energy,
  input  logic [2:0]      result_detect,

  // decimator output events, for the strobes
  input  logic            dec_valid,
  input  logic [2:0]      dec_carrier,

  // FIFO fill levels, 0 to 256
  input  logic [6*9-1:0]  fifo_fill,

  // loop outputs
  output logic [6*24-1:0] freq_word,
  output logic [6*16-1:0] ratio,
  output logic [5:0]      frame_strobe,

  // status
  output logic [5:0]      locked,
  output logic [6*2-1:0]  root,
  output logic [6*13-1:0] peak_position,
  output logic [6*14-1:0] timing_error,
  output logic [6*30-1:0] peak_metric,
  output logic [6*32-1:0] peak_freq_error
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [1:0] ACQUIRE_IDLE   = 2'd0;
  localparam logic [1:0] ACQUIRE_SEARCH = 2'd1;
  localparam logic [1:0] TRACK_WAIT     = 2'd2;
  localparam logic [1:0] TRACK_WINDOW   = 2'd3;

  localparam logic [3:0] SEARCH_LENGTH  = 4'd8;
  localparam logic [4:0] WINDOW_CENTRE  = 5'd8;
  localparam logic [4:0] WINDOW_LAST    = 5'd16;

  // Result steps. The strobe offset is reduced modulo HF one bit per step
  // before STEP_WRITE, so a result takes eight cycles. This equals the
  // shortest correlator sweep, so the next result finds the steps idle.
  localparam logic [2:0] STEP_IDLE      = 3'd0;
  localparam logic [2:0] STEP_RELATIVE  = 3'd1;
  localparam logic [2:0] STEP_DECIDE    = 3'd2;
  localparam logic [2:0] STEP_TIMING    = 3'd3;
  localparam logic [2:0] STEP_WRITE     = 3'd7;

  // --------------------------------------------------------------------------
  // Per-carrier state
  // --------------------------------------------------------------------------

  // track bank, written once per result
  logic [12:0] result_count      [8];
  logic [1:0]  loop_mode         [8];
  logic [3:0]  loop_count        [8];
  logic [29:0] best_metric       [8];
  logic [1:0]  best_root         [8];
  logic [12:0] best_position     [8];
  logic [20:0] best_freq_error   [8];
  logic [19:0] previous_error    [8];
  logic        error_open        [8];

  // peak bank, written on a lock or a found peak
  logic [12:0] position          [8];
  logic [12:0] boundary          [8];
  logic [1:0]  locked_root       [8];

  // decimator bank
  logic [12:0] sample_count      [8];

  // frequency words
  logic [23:0] frequency         [8];

  // port words by carrier
  logic [8:0]  fill_level        [8];
  logic [15:0] ratio_base        [8];

  // bank clocks
  logic [5:0]  track_write;
  logic [5:0]  peak_write;
  logic [5:0]  sample_write;
  logic [5:0]  frequency_write;
  logic [5:0]  ratio_write;
  logic [5:0]  track_clk;
  logic [5:0]  peak_clk;
  logic [5:0]  sample_clk;
  logic [5:0]  frequency_clk;
  logic [5:0]  ratio_clk;

  // --------------------------------------------------------------------------
  // Result capture
  // --------------------------------------------------------------------------

  logic [2:0]  step;
  logic [2:0]  carrier;
  logic        capture;
  logic [2:0]  detect_mask;
  logic [2:0]  detect;
  logic [2:0]  choice;
  logic        pick_first;
  logic [29:0] first_metric;
  logic [31:0] first_freq_error;
  logic        pick_second;
  logic [31:0] chosen_freq_error;
  logic [31:0] rounding_sum;
  logic        candidate_detect;
  logic [29:0] candidate_metric;
  logic [1:0]  candidate_root;
  logic [19:0] candidate_freq_error;
  logic [8:0]  fill_sample;
  logic        take_best;

  assign capture = (step == STEP_IDLE) & result_valid & ~clear;

  // A tracking carrier looks at its locked root alone, and takes that
  // root's error whether it detects or not. In acquisition the largest
  // detecting metric wins, and the lower root keeps a tie.
  assign detect_mask = loop_mode[result_carrier][1] ? (3'b001 << locked_root[result_carrier]) : 3'b111;
  assign detect      = result_detect & detect_mask;
  assign choice      = loop_mode[result_carrier][1] ? detect_mask : detect;

  assign pick_first        = choice[1] & (~choice[0] | (result_metric[59:30] > result_metric[29:0]));
  assign first_metric      = pick_first ? result_metric[59:30] : result_metric[29:0];
  assign first_freq_error  = pick_first ? result_freq_error[63:32] : result_freq_error[31:0];
  assign pick_second       = choice[2] & (~(choice[0] | choice[1]) | (result_metric[89:60] > first_metric));
  assign chosen_freq_error = pick_second ? result_freq_error[95:64] : first_freq_error;

  // error rounded to units of 2^8
  assign rounding_sum = chosen_freq_error + 32'd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier              <= 3'd0;
      candidate_detect     <= 1'b0;
      candidate_metric     <= 30'd0;
      candidate_root       <= 2'd0;
      candidate_freq_error <= 20'd0;
      fill_sample          <= 9'd0;
    end else if (capture) begin
      carrier              <= result_carrier;
      candidate_detect     <= |detect;
      candidate_metric     <= pick_second ? result_metric[89:60] : first_metric;
      candidate_root       <= pick_second ? 2'd2 : {1'b0, pick_first};
      candidate_freq_error <= rounding_sum[27:8];
      fill_sample          <= fill_level[result_carrier];
    end
  end

  // step counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else if (clear) begin
      step <= STEP_IDLE;
    end else if (step == STEP_IDLE) begin
      step <= result_valid ? STEP_RELATIVE : STEP_IDLE;
    end else begin
      step <= step + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Window position
  // --------------------------------------------------------------------------

  logic [12:0] count_now;
  logic [12:0] position_now;
  logic [12:0] relative_operand;
  logic [14:0] relative_raw;
  logic [14:0] relative_below;
  logic [14:0] relative_above;
  logic [14:0] relative;
  logic        relative_zero;
  logic        relative_inside;
  logic        relative_last;
  logic [4:0]  relative_low;
  logic        position_stale;

  assign count_now    = result_count[carrier];
  assign position_now = position[carrier];

  // rel = (n - p + 8) mod HF, and later the same for the window's best
  assign relative_operand = (step == STEP_TIMING) ? best_position[carrier] : count_now;
  assign relative_raw     = {2'b00, relative_operand} - {2'b00, position_now} + 15'(WINDOW_CENTRE);
  assign relative_below   = relative_raw + {2'b00, half_frame};
  assign relative_above   = relative_raw - {2'b00, half_frame};

  always_comb begin
    if (relative_raw[14]) begin
      relative = relative_below;
    end else if (!relative_above[14]) begin
      relative = relative_above;
    end else begin
      relative = relative_raw;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relative_zero   <= 1'b0;
      relative_inside <= 1'b0;
      relative_last   <= 1'b0;
      relative_low    <= 5'd0;
      position_stale  <= 1'b0;
    end else if (step == STEP_RELATIVE) begin
      relative_zero   <= (relative == 15'd0);
      relative_inside <= (relative <= 15'(WINDOW_LAST));
      relative_last   <= (relative == 15'(WINDOW_LAST));
      relative_low    <= relative[4:0];
      position_stale  <= (position_now >= half_frame);
    end else if (step == STEP_TIMING && !take_best) begin
      relative_low    <= relative[4:0];
    end
  end

  // --------------------------------------------------------------------------
  // Strobe offset modulo HF
  // --------------------------------------------------------------------------

  logic [12:0] offset_remainder;
  logic [5:0]  offset_bits;
  logic [13:0] offset_trial;

  assign offset_trial = {offset_remainder, offset_bits[5]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_remainder <= 13'd0;
      offset_bits      <= 6'd0;
    end else if (capture) begin
      offset_remainder <= {6'd0, strobe_offset[12:6]};
      offset_bits      <= strobe_offset[5:0];
    end else if (step != STEP_IDLE && step != STEP_WRITE) begin
      offset_bits      <= {offset_bits[4:0], 1'b0};
      if (offset_trial >= {1'b0, half_frame}) begin
        offset_remainder <= 13'(offset_trial - {1'b0, half_frame});
      end else begin
        offset_remainder <= offset_trial[12:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill loop
  // --------------------------------------------------------------------------

  logic signed [9:0]  fill_error;
  logic signed [24:0] fill_scaled;
  logic signed [25:0] ratio_sum;
  logic [15:0]        ratio_next;

  assign fill_error  = $signed({2'b00, fill_target}) - $signed({1'b0, fill_sample});
  assign fill_scaled = 25'(fill_error) <<< fill_gain_shift;
  assign ratio_sum   = 26'($signed(ratio_base[carrier])) + 26'(fill_scaled);

  always_comb begin
    if (ratio_sum > 26'sd256) begin
      ratio_next = 16'd256;
    end else if (ratio_sum < -26'sd256) begin
      ratio_next = -16'sd256;
    end else begin
      ratio_next = ratio_sum[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Acquisition and tracking decision
  // --------------------------------------------------------------------------

  logic [1:0]  mode_now;
  logic [3:0]  count_state_now;
  logic [29:0] metric_now;
  logic [29:0] metric_base;
  logic        better;
  logic        in_window;
  logic [1:0]  decide_mode;
  logic [3:0]  decide_count;
  logic        decide_take;
  logic        decide_clear;
  logic        decide_lock;
  logic        decide_found;
  logic [1:0]  mode_next;
  logic [3:0]  count_next;
  logic        clear_best;
  logic        lock;
  logic        peak_update;

  assign mode_now        = loop_mode[carrier];
  assign count_state_now = loop_count[carrier];
  assign metric_now      = best_metric[carrier];

  // The window's best metric is taken as zero at rel = 0.
  assign metric_base = (mode_now[1] && relative_zero) ? 30'd0 : metric_now;
  assign better      = candidate_detect & (candidate_metric > metric_base);

  always_comb begin
    decide_mode  = mode_now;
    decide_count = count_state_now;
    decide_take  = 1'b0;
    decide_clear = 1'b0;
    decide_lock  = 1'b0;
    decide_found = 1'b0;
    in_window    = 1'b0;

    case (mode_now)
      ACQUIRE_IDLE: begin
        if (!hold_acquire && candidate_detect) begin
          decide_take  = 1'b1;
          decide_count = SEARCH_LENGTH;
          decide_mode  = ACQUIRE_SEARCH;
        end
      end

      // HOLD_ACQUIRE freezes a running search.
      ACQUIRE_SEARCH: begin
        if (!hold_acquire) begin
          decide_take  = better;
          decide_count = count_state_now - 4'd1;
          if (count_state_now == 4'd1) begin
            decide_lock  = 1'b1;
            decide_count = 4'd0;
            decide_mode  = TRACK_WAIT;
          end
        end
      end

      // A position left beyond a shortened half-frame unlocks the carrier.
      default: begin
        if (position_stale) begin
          decide_mode  = ACQUIRE_IDLE;
          decide_count = 4'd0;
        end else begin
          in_window    = relative_inside & ((mode_now == TRACK_WINDOW) | relative_zero);
          decide_take  = in_window & better;
          decide_clear = relative_zero & ~better;
          if (relative_zero) begin
            decide_mode = TRACK_WINDOW;
          end
          // The miss count is compared as at least, not equal, so that a
          // lowered UNLOCK_MISSES unlocks a carrier in a fade at its next miss.
          if (in_window && relative_last) begin
            decide_mode = TRACK_WAIT;
            if (better || metric_now != 30'd0) begin
              decide_found = 1'b1;
              decide_count = 4'd0;
            end else if (count_state_now >= {1'b0, unlock_misses}) begin
              decide_mode  = ACQUIRE_IDLE;
              decide_count = 4'd0;
            end else begin
              decide_count = count_state_now + 4'd1;
            end
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_next   <= ACQUIRE_IDLE;
      count_next  <= 4'd0;
      take_best   <= 1'b0;
      clear_best  <= 1'b0;
      lock        <= 1'b0;
      peak_update <= 1'b0;
    end else if (step == STEP_DECIDE) begin
      mode_next   <= decide_mode;
      count_next  <= decide_count;
      take_best   <= decide_take;
      clear_best  <= decide_clear;
      lock        <= decide_lock;
      peak_update <= decide_lock | decide_found;
    end
  end

  // --------------------------------------------------------------------------
  // Write-back values
  // --------------------------------------------------------------------------

  logic [12:0] count_increment;
  logic [12:0] result_count_next;
  logic [29:0] best_metric_next;
  logic [1:0]  best_root_next;
  logic [12:0] best_position_next;
  logic [20:0] error_base;
  logic [20:0] error_addend;
  logic [20:0] best_freq_error_next;
  logic [12:0] position_next;
  logic [13:0] boundary_sum;
  logic [13:0] boundary_above;
  logic [12:0] boundary_next;
  logic [1:0]  root_next;
  logic [4:0]  offset_next;
  logic [23:0] frequency_now;
  logic [23:0] frequency_step;
  logic [23:0] frequency_next;
  logic        frequency_move;

  assign count_increment   = count_now + 13'd1;
  assign result_count_next = (count_increment >= half_frame) ? 13'd0 : count_increment;

  assign best_metric_next     = take_best ? candidate_metric : (clear_best ? 30'd0 : metric_now);
  assign best_root_next       = take_best ? candidate_root : best_root[carrier];
  assign best_position_next   = take_best ? count_now : best_position[carrier];

  // A new best sums the previous result's error with its own, and the next
  // result adds its error, so the window's peak holds three.
  assign error_base           = take_best ? {previous_error[carrier][19], previous_error[carrier]} : best_freq_error[carrier];
  assign error_addend         = (take_best | error_open[carrier]) ? {candidate_freq_error[19], candidate_freq_error} : 21'd0;
  assign best_freq_error_next = error_base + error_addend;

  // peak update
  assign position_next  = (lock || timing_loop_en) ? best_position_next : position_now;
  assign boundary_sum   = {1'b0, position_next} + {1'b0, offset_remainder};
  assign boundary_above = boundary_sum - {1'b0, half_frame};
  assign boundary_next  = boundary_above[13] ? boundary_sum[12:0] : boundary_above[12:0];
  assign root_next      = lock ? best_root_next : locked_root[carrier];
  assign offset_next    = lock ? 5'd0 : relative_low - WINDOW_CENTRE;

  // Frequency step toward the peak's error sum. A lock, or a peak on the
  // window's last result, has no sum of three and leaves the word.
  assign frequency_now  = frequency[carrier];
  assign frequency_step = 24'd1 << freq_step_shift;
  assign frequency_next = best_freq_error_next[20] ? frequency_now - frequency_step : frequency_now + frequency_step;
  assign frequency_move = peak_update & ~lock & ~take_best & (best_freq_error_next != 21'd0);

  // --------------------------------------------------------------------------
  // Bank write enables and clocks
  // --------------------------------------------------------------------------

  // With a loop off, its word follows the INIT register, so the bank is only
  // clocked while the two differ.
  logic [5:0] frequency_stale;
  logic [5:0] ratio_stale;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      frequency_stale[c] = (frequency[c] != freq_init[24*c +: 24]);
      ratio_stale[c]     = (ratio[16*c +: 16] != ratio_init[16*c +: 16]);
      track_write[c]     = clear | ((step == STEP_WRITE) & (carrier == 3'(c)));
      peak_write[c]      = clear | ((step == STEP_WRITE) & (carrier == 3'(c)) & peak_update);
      sample_write[c]    = clear | (dec_valid & (dec_carrier == 3'(c)));
      frequency_write[c] = clear | (~freq_loop_en & frequency_stale[c]) | ((step == STEP_WRITE) & (carrier == 3'(c)) & frequency_move);
      ratio_write[c]     = clear | (~fill_loop_en & ratio_stale[c]) | ((step == STEP_WRITE) & (carrier == 3'(c)));
    end
  end

  for (genvar c = 0; c < 6; c++) begin : g_bank_clock
    clock_gate u_track_gate (
      .clk         (clk),
      .enable      (track_write[c]),
      .test_enable (test_enable),
      .gated_clk   (track_clk[c])
    );

    clock_gate u_peak_gate (
      .clk         (clk),
      .enable      (peak_write[c]),
      .test_enable (test_enable),
      .gated_clk   (peak_clk[c])
    );

    clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (sample_write[c]),
      .test_enable (test_enable),
      .gated_clk   (sample_clk[c])
    );

    clock_gate u_frequency_gate (
      .clk         (clk),
      .enable      (frequency_write[c]),
      .test_enable (test_enable),
      .gated_clk   (frequency_clk[c])
    );

    clock_gate u_ratio_gate (
      .clk         (clk),
      .enable      (ratio_write[c]),
      .test_enable (test_enable),
      .gated_clk   (ratio_clk[c])
    );
  end

  // --------------------------------------------------------------------------
  // Per-carrier banks
  // --------------------------------------------------------------------------

  // Every bank of a carrier loads the shared next value when its clock is
  // enabled, so no bank needs a hold multiplexer. The best fields are not
  // cleared because acquisition writes them before any use.
  for (genvar c = 0; c < 6; c++) begin : g_bank
    logic [12:0] result_count_q;
    logic [1:0]  loop_mode_q;
    logic [3:0]  loop_count_q;
    logic [29:0] best_metric_q;
    logic [1:0]  best_root_q;
    logic [12:0] best_position_q;
    logic [20:0] best_freq_error_q;
    logic [19:0] previous_error_q;
    logic        error_open_q;
    logic [12:0] position_q;
    logic [12:0] boundary_q;
    logic [1:0]  locked_root_q;
    logic [4:0]  timing_offset_q;
    logic [29:0] peak_metric_q;
    logic [20:0] peak_freq_error_q;
    logic [23:0] frequency_q;
    logic [15:0] ratio_q;

    always_ff @(posedge track_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        result_count_q    <= 13'd0;
        loop_mode_q       <= ACQUIRE_IDLE;
        loop_count_q      <= 4'd0;
        best_metric_q     <= 30'd0;
        best_root_q       <= 2'd0;
        best_position_q   <= 13'd0;
        best_freq_error_q <= 21'd0;
        previous_error_q  <= 20'd0;
        error_open_q      <= 1'b0;
      end else begin
        result_count_q    <= clear ? 13'd0 : result_count_next;
        loop_mode_q       <= clear ? ACQUIRE_IDLE : mode_next;
        loop_count_q      <= clear ? 4'd0 : count_next;
        best_metric_q     <= best_metric_next;
        best_root_q       <= best_root_next;
        best_position_q   <= best_position_next;
        best_freq_error_q <= best_freq_error_next;
        previous_error_q  <= candidate_freq_error;
        error_open_q      <= take_best;
      end
    end

    always_ff @(posedge peak_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        position_q        <= 13'd0;
        boundary_q        <= 13'd0;
        locked_root_q     <= 2'd0;
        timing_offset_q   <= 5'd0;
        peak_metric_q     <= 30'd0;
        peak_freq_error_q <= 21'd0;
      end else if (clear) begin
        position_q        <= 13'd0;
        boundary_q        <= 13'd0;
        locked_root_q     <= 2'd0;
        timing_offset_q   <= 5'd0;
        peak_metric_q     <= 30'd0;
        peak_freq_error_q <= 21'd0;
      end else begin
        position_q        <= position_next;
        boundary_q        <= boundary_next;
        locked_root_q     <= root_next;
        timing_offset_q   <= offset_next;
        peak_metric_q     <= best_metric_next;
        peak_freq_error_q <= lock ? 21'd0 : best_freq_error_next;
      end
    end

    always_ff @(posedge frequency_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        frequency_q <= 24'd0;
      end else if (clear || !freq_loop_en) begin
        frequency_q <= freq_init[24*c +: 24];
      end else begin
        frequency_q <= frequency_next;
      end
    end

    always_ff @(posedge ratio_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        ratio_q <= 16'd0;
      end else if (clear || !fill_loop_en) begin
        ratio_q <= ratio_init[16*c +: 16];
      end else begin
        ratio_q <= ratio_next;
      end
    end

    assign result_count[c]    = result_count_q;
    assign loop_mode[c]       = loop_mode_q;
    assign loop_count[c]      = loop_count_q;
    assign best_metric[c]     = best_metric_q;
    assign best_root[c]       = best_root_q;
    assign best_position[c]   = best_position_q;
    assign best_freq_error[c] = best_freq_error_q;
    assign previous_error[c]  = previous_error_q;
    assign error_open[c]      = error_open_q;
    assign position[c]        = position_q;
    assign boundary[c]        = boundary_q;
    assign locked_root[c]     = locked_root_q;
    assign frequency[c]       = frequency_q;
    assign fill_level[c]      = fifo_fill[9*c +: 9];
    assign ratio_base[c]      = ratio_init[16*c +: 16];

    // status outputs
    assign freq_word[24*c +: 24]       = frequency_q;
    assign ratio[16*c +: 16]           = ratio_q;
    assign locked[c]                   = loop_mode_q[1];
    assign root[2*c +: 2]              = locked_root_q;
    assign peak_position[13*c +: 13]   = position_q;
    assign timing_error[14*c +: 14]    = {{9{timing_offset_q[4]}}, timing_offset_q};
    assign peak_metric[30*c +: 30]     = peak_metric_q;
    assign peak_freq_error[32*c +: 32] = {{11{peak_freq_error_q[20]}}, peak_freq_error_q};
  end

  // Tags 6 and 7 read zero state, so a stray carrier number leaves every
  // read defined.
  for (genvar c = 6; c < 8; c++) begin : g_unused_carrier
    assign result_count[c]    = 13'd0;
    assign loop_mode[c]       = ACQUIRE_IDLE;
    assign loop_count[c]      = 4'd0;
    assign best_metric[c]     = 30'd0;
    assign best_root[c]       = 2'd0;
    assign best_position[c]   = 13'd0;
    assign best_freq_error[c] = 21'd0;
    assign previous_error[c]  = 20'd0;
    assign error_open[c]      = 1'b0;
    assign position[c]        = 13'd0;
    assign boundary[c]        = 13'd0;
    assign locked_root[c]     = 2'd0;
    assign frequency[c]       = 24'd0;
    assign sample_count[c]    = 13'd0;
    assign fill_level[c]      = 9'd0;
    assign ratio_base[c]      = 16'd0;
  end

  // --------------------------------------------------------------------------
  // Decimator count and frame strobes
  // --------------------------------------------------------------------------

  logic [12:0] sample_now;
  logic [12:0] sample_increment;
  logic [12:0] sample_next;
  logic        strobe_due;

  assign sample_now       = sample_count[dec_carrier];
  assign sample_increment = sample_now + 13'd1;
  assign sample_next      = (clear || sample_increment >= half_frame) ? 13'd0 : sample_increment;
  assign strobe_due       = dec_valid & ~clear & loop_mode[dec_carrier][1] & (sample_now == boundary[dec_carrier]);

  for (genvar c = 0; c < 6; c++) begin : g_sample_bank
    logic [12:0] sample_count_q;

    always_ff @(posedge sample_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        sample_count_q <= 13'd0;
      end else begin
        sample_count_q <= sample_next;
      end
    end

    assign sample_count[c] = sample_count_q;
  end

  // A strobe stays high for strobe_width more cycles after its first. The
  // width is taken at the start, and a clear ends the stretch at once.
  logic [5:0] strobe_start;
  logic [5:0] stretching;
  logic [5:0] stretch_write;
  logic [5:0] stretch_clk;

  for (genvar c = 0; c < 6; c++) begin : g_strobe
    logic [2:0] stretch_q;

    assign strobe_start[c]  = strobe_due & (dec_carrier == 3'(c));
    assign stretch_write[c] = clear | strobe_start[c] | (stretch_q != 3'd0);

    clock_gate u_stretch_gate (
      .clk         (clk),
      .enable      (stretch_write[c]),
      .test_enable (test_enable),
      .gated_clk   (stretch_clk[c])
    );

    always_ff @(posedge stretch_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        stretch_q <= 3'd0;
      end else if (clear) begin
        stretch_q <= 3'd0;
      end else if (strobe_start[c]) begin
        stretch_q <= strobe_width;
      end else begin
        stretch_q <= stretch_q - 3'd1;
      end
    end

    assign stretching[c] = (stretch_q != 3'd0) & ~clear;
  end

  logic strobe_write;
  logic strobe_clk;

  assign strobe_write = (|strobe_start) | (|stretching) | (|frame_strobe);

  clock_gate u_strobe_gate (
    .clk         (clk),
    .enable      (strobe_write),
    .test_enable (test_enable),
    .gated_clk   (strobe_clk)
  );

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_strobe <= 6'd0;
    end else begin
      frame_strobe <= strobe_start | stretching;
    end
  end

  // one result per sweep
  result_spacing : assert property (@(posedge clk) disable iff (clear || !rst_n) result_valid |-> step == STEP_IDLE);

endmodule
