// ----------------------------------------------------------------------------
// carrier_sync_model_pkg.sv
// Reference model of the carrier synchronizer
// ----------------------------------------------------------------------------

package carrier_sync_model_pkg;

  localparam int CARRIERS = 6;
  localparam int ROOTS    = 3;
  localparam int HISTORY  = 64;
  localparam int PHASE_MASK = 24'hFFFFFF;

  // Transmit slots: 4,608 slots in every TX_SLOT_PERIOD cycles
  localparam int SLOT_STEP         = 4608;
  localparam int SLOT_PERIOD_RESET = 6875;

  // Receive-to-FIFO delay of a first output, from the accept cycle to the
  // macro write, and the bound that every setting of the design keeps. A
  // second output, or one held by the skid, comes one cycle later.
  localparam int WRITE_DELAY       = 16;
  localparam int WRITE_DELAY_BOUND = 18;
  localparam int WRITE_SLACK       = WRITE_DELAY_BOUND - WRITE_DELAY - 1;

  // ==========================================================================
  // Tables, computed from their definitions
  // ==========================================================================

  int sine_quarter_table [256];
  bit coef_real_negative [ROOTS][HISTORY];
  bit coef_imag_negative [ROOTS][HISTORY];

  localparam real PI = 3.14159265358979323846;

  function automatic void build_tables();
    int root_index [ROOTS] = '{25, 29, 34};
    for (int k = 0; k < 256; k++) begin
      sine_quarter_table[k] = int'(32767.0 * $sin(2.0 * PI * (real'(k) + 0.5) / 1024.0));
    end
    for (int r = 0; r < ROOTS; r++) begin
      for (int m = 0; m < HISTORY; m++) begin
        real sum_real = 0.0;
        real sum_imag = 0.0;
        for (int n = 0; n < 62; n++) begin
          int  step;
          int  subcarrier;
          real angle;
          if (n <= 30) begin
            step       = (root_index[r] * n * (n + 1)) % 126;
            subcarrier = n - 31;
          end else begin
            step       = (root_index[r] * (n + 1) * (n + 2)) % 126;
            subcarrier = n - 30;
          end
          angle = -PI * real'(step) / 63.0 + 2.0 * PI * real'(subcarrier * m) / 64.0;
          sum_real += $cos(angle);
          sum_imag += $sin(angle);
        end
        coef_real_negative[r][m] = sum_real < -1.0e-9;
        coef_imag_negative[r][m] = sum_imag < -1.0e-9;
      end
    end
  endfunction

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic int sine_of(int index);
    int k;
    k = index & 255;
    case ((index >> 8) & 3)
      0:       return sine_quarter_table[k];
      1:       return sine_quarter_table[255 - k];
      2:       return -sine_quarter_table[k];
      default: return -sine_quarter_table[255 - k];
    endcase
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)  return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int saturate16(longint value);
    return int'(clamp(value, -32768, 32767));
  endfunction

  // floor division by 2^shift
  function automatic longint floor_shift(longint value, int shift);
    return value >>> shift;
  endfunction

  function automatic longint modulo(longint value, longint base);
    longint result;
    result = value % base;
    if (result < 0) result += base;
    return result;
  endfunction

  function automatic int sign_extend24(int value);
    return int'({{8{value[23]}}, value[23:0]});
  endfunction

  function automatic int sample_i(logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int sample_q(logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic logic [31:0] pack_sample(int i, int q);
    logic [31:0] word;
    word[15:0]  = i[15:0];
    word[31:16] = q[15:0];
    return word;
  endfunction

  // ==========================================================================
  // Model of the block in sample order
  // ==========================================================================

  class sync_model;

    // configuration registers
    int  threshold;
    int  half_frame;
    int  strobe_offset;
    int  strobe_width;
    int  decim_shift;
    int  fill_target;
    int  freq_step_shift;
    int  fill_gain_shift;
    bit  freq_loop_en;
    bit  fill_loop_en;
    bit  timing_loop_en;
    bit  hold_acquire;
    int  unlock_misses;
    int  slot_period;
    int  freq_init  [CARRIERS];
    int  ratio_init [CARRIERS];

    // frequency correction
    int  phase     [CARRIERS];
    int  freq_word [CARRIERS];

    // decimator, rail 0 is I and rail 1 is Q
    int  integrator [CARRIERS][2][4];
    int  comb_delay [CARRIERS][2][4];
    int  count      [CARRIERS];

    // resampler
    int  past  [CARRIERS][2][3];
    int  mu    [CARRIERS];
    int  ratio [CARRIERS];

    // correlation history, index 63 newest
    int  history [CARRIERS][2][HISTORY];

    // loop controller
    bit     locked          [CARRIERS];
    bit     searching       [CARRIERS];
    int     search_count    [CARRIERS];
    longint best_metric     [CARRIERS];
    int     best_root       [CARRIERS];
    int     best_position   [CARRIERS];
    int     root            [CARRIERS];
    int     peak_position   [CARRIERS];
    int     boundary        [CARRIERS];
    int     timing_error    [CARRIERS];
    longint peak_metric     [CARRIERS];
    longint peak_freq_error [CARRIERS];
    int     miss_count      [CARRIERS];
    bit     miss_uncertain  [CARRIERS];
    bit     window_open     [CARRIERS];
    bit     window_found    [CARRIERS];
    longint window_metric   [CARRIERS];
    int     window_position [CARRIERS];
    longint window_error_sum  [CARRIERS];
    longint previous_error    [CARRIERS];
    bit     error_sum_open    [CARRIERS];
    int     result_count    [CARRIERS];
    int     decimated_count [CARRIERS];
    bit     previous_locked   [CARRIERS];
    int     previous_boundary [CARRIERS];

    // whether the model still predicts the carrier exactly
    bit  data_exact [CARRIERS];
    bit  sync_exact [CARRIERS];
    int  samples    [CARRIERS];

    // A frequency step applies in the cycle in which the window's close is
    // decided, some cycles after the deciding sample. Where the stimulus
    // holds the carrier's next sample back until then, the step applies to
    // that sample and the model stays exact.
    bit  steps_held;

    // ambiguities of the stimulus, for the testbench to report
    int    ambiguities;
    string ambiguity_text;

    // outputs of the last call of process()
    int     outputs;
    logic [31:0] output_word [2];
    int     corrected_i;
    int     corrected_q;
    bit     decimated;
    int     decimated_i;
    int     decimated_q;
    bit     strobe;
    bit     strobe_uncertain;
    int     strobe_cycles;
    bit     result;
    longint metric     [ROOTS];
    longint freq_error [ROOTS];
    longint energy;
    bit     detect     [ROOTS];
    bit     state_changed;
    bit     stepped;
    int     results_seen [CARRIERS];
    int     locks_seen   [CARRIERS];
    int     peaks_seen   [CARRIERS];
    int     unlocks_seen [CARRIERS];
    int     misses_seen  [CARRIERS];
    int     unlock_count [CARRIERS];
    int     peaks_since_lock [CARRIERS];

    function new();
      slot_period = SLOT_PERIOD_RESET;
      steps_held  = 0;
      reset_registers();
      clear();
    endfunction

    // Both resets together also reload TX_SLOT_PERIOD, which a reset of one
    // domain alone keeps.
    function void reset_both();
      slot_period = SLOT_PERIOD_RESET;
      reset_registers();
    endfunction

    // core reset values of the configuration
    function void reset_registers();
      threshold       = 64;
      half_frame      = 4800;
      strobe_offset   = 3633;
      strobe_width    = 0;
      decim_shift     = 20;
      fill_target     = 64;
      freq_step_shift = 4;
      fill_gain_shift = 2;
      freq_loop_en    = 1;
      fill_loop_en    = 1;
      timing_loop_en  = 1;
      hold_acquire    = 0;
      unlock_misses   = 3;
      for (int c = 0; c < CARRIERS; c++) begin
        freq_init[c]  = 0;
        ratio_init[c] = 0;
      end
    endfunction

    // datapath clear, as after a core reset or a BIST exit
    function void clear();
      for (int c = 0; c < CARRIERS; c++) begin
        phase[c]     = 0;
        freq_word[c] = freq_init[c];
        count[c]     = 0;
        mu[c]        = 0;
        ratio[c]     = ratio_init[c];
        for (int rail = 0; rail < 2; rail++) begin
          for (int s = 0; s < 4; s++) begin
            integrator[c][rail][s] = 0;
            comb_delay[c][rail][s] = 0;
          end
          for (int s = 0; s < 3; s++) past[c][rail][s] = 0;
          for (int q = 0; q < HISTORY; q++) history[c][rail][q] = 0;
        end
        locked[c]            = 0;
        searching[c]         = 0;
        search_count[c]      = 0;
        best_metric[c]       = 0;
        best_root[c]         = 0;
        best_position[c]     = 0;
        root[c]              = 0;
        peak_position[c]     = 0;
        boundary[c]          = 0;
        timing_error[c]      = 0;
        peak_metric[c]       = 0;
        peak_freq_error[c]   = 0;
        miss_count[c]        = 0;
        miss_uncertain[c]    = 0;
        window_open[c]       = 0;
        window_found[c]      = 0;
        window_metric[c]     = 0;
        window_position[c]   = 0;
        window_error_sum[c]  = 0;
        previous_error[c]    = 0;
        error_sum_open[c]    = 0;
        result_count[c]      = 0;
        decimated_count[c]   = 0;
        previous_locked[c]   = 0;
        previous_boundary[c] = 0;
        data_exact[c]        = !fill_loop_en;
        sync_exact[c]        = 1;
        samples[c]           = 0;
        results_seen[c]      = 0;
        locks_seen[c]        = 0;
        peaks_seen[c]        = 0;
        unlocks_seen[c]      = 0;
        misses_seen[c]       = 0;
        unlock_count[c]      = 0;
        peaks_since_lock[c]  = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Register writes that reach the datapath
    // ------------------------------------------------------------------------

    function void write_control(int value);
      bit fill_was_on;
      fill_was_on    = fill_loop_en;
      freq_loop_en   = value[0];
      fill_loop_en   = value[1];
      timing_loop_en = value[2];
      hold_acquire   = value[3];
      unlock_misses  = (value >> 4) & 7;
      for (int c = 0; c < CARRIERS; c++) begin
        if (!freq_loop_en) freq_word[c] = freq_init[c];
        if (fill_loop_en) data_exact[c] = 0;
        if (!fill_loop_en && fill_was_on) ratio[c] = ratio_init[c];
        if (!fill_loop_en && samples[c] == 0) data_exact[c] = 1;
      end
    endfunction

    // STROBE_WIDTH shares the register and its write with STROBE_OFFSET
    function void write_strobe_offset(int value);
      strobe_offset = value & 'h1FFF;
      strobe_width  = (value >> 16) & 7;
    endfunction

    function void write_freq_init(int c, int value);
      freq_init[c] = sign_extend24(value);
      if (!freq_loop_en) freq_word[c] = freq_init[c];
    endfunction

    function void write_ratio_init(int c, int value);
      ratio_init[c] = int'($signed(value[15:0]));
      if (!fill_loop_en) ratio[c] = ratio_init[c];
    endfunction

    function void write_slot_period(int value);
      slot_period = value & 'h1FFF;
    endfunction

    function void write_loop_gain(int value);
      freq_step_shift = value & 15;
      fill_gain_shift = (value >> 8) & 15;
    endfunction

    // ------------------------------------------------------------------------
    // Frequency correction
    // ------------------------------------------------------------------------

    function void rotate(int c, int in_i, int in_q);
      int     theta;
      int     index;
      longint sine;
      longint cosine;
      if (!freq_loop_en) freq_word[c] = freq_init[c];
      theta    = phase[c];
      phase[c] = (phase[c] + freq_word[c]) & PHASE_MASK;
      index    = (theta >> 14) & 1023;
      sine     = sine_of(index);
      cosine   = sine_of((index + 256) & 1023);
      corrected_i = saturate16(floor_shift(longint'(in_i) * cosine + longint'(in_q) * sine + 16384, 15));
      corrected_q = saturate16(floor_shift(longint'(in_q) * cosine - longint'(in_i) * sine + 16384, 15));
    endfunction

    // ------------------------------------------------------------------------
    // Resampler
    // ------------------------------------------------------------------------

    function automatic int interpolate(int x0, int x1, int x2, int x3, int phase_value);
      longint v2;
      longint v1;
      longint h1;
      longint h2;
      v2 = longint'(x0) - x1 - x2 + x3;
      v1 = 3 * longint'(x1) - x0 - x2 - x3;
      h1 = v1 + floor_shift(v2 * phase_value, 16);
      h2 = floor_shift(h1 * phase_value, 16);
      return saturate16(longint'(x2) + floor_shift(h2 + 1, 1));
    endfunction

    function void resample(int c);
      int x0 [2];
      int d;
      int m;
      x0[0] = corrected_i;
      x0[1] = corrected_q;
      if (!fill_loop_en) ratio[c] = ratio_init[c];
      d = ratio[c];
      m = mu[c];
      outputs = 0;
      if (m >= 65536) begin
        mu[c] = m - 65536;
      end else if (d > 0 && m < d) begin
        output_word[0] = output_at(c, x0, m);
        output_word[1] = output_at(c, x0, m + 65536 - d);
        outputs = 2;
        mu[c] = m + 65536 - 2 * d;
      end else begin
        output_word[0] = output_at(c, x0, m);
        outputs = 1;
        mu[c] = m - d;
      end
      for (int rail = 0; rail < 2; rail++) begin
        past[c][rail][2] = past[c][rail][1];
        past[c][rail][1] = past[c][rail][0];
        past[c][rail][0] = x0[rail];
      end
    endfunction

    function logic [31:0] output_at(int c, int x0 [2], int phase_value);
      int y [2];
      for (int rail = 0; rail < 2; rail++) begin
        y[rail] = interpolate(x0[rail], past[c][rail][0], past[c][rail][1], past[c][rail][2], phase_value);
      end
      return pack_sample(y[0], y[1]);
    endfunction

    // ------------------------------------------------------------------------
    // Decimator
    // ------------------------------------------------------------------------

    function void decimate(int c);
      int     x [2];
      int     v;
      int     stage;
      int     y [2];
      longint value;
      x[0] = corrected_i;
      x[1] = corrected_q;
      decimated = 0;
      count[c] = (count[c] + 1) % 16;
      for (int rail = 0; rail < 2; rail++) begin
        int old [4];
        for (int s = 0; s < 4; s++) old[s] = integrator[c][rail][s];
        integrator[c][rail][0] = old[0] + x[rail];
        integrator[c][rail][1] = old[1] + old[0];
        integrator[c][rail][2] = old[2] + old[1];
        integrator[c][rail][3] = old[3] + old[2];
        if (count[c] == 0) begin
          v = integrator[c][rail][3];
          for (int s = 0; s < 4; s++) begin
            stage = v - comb_delay[c][rail][s];
            comb_delay[c][rail][s] = v;
            v = stage;
          end
          value = floor_shift(longint'(v) + (longint'(1) <<< (decim_shift - 1)), decim_shift);
          y[rail] = int'(clamp(value, -128, 127));
        end
      end
      if (count[c] == 0) begin
        decimated   = 1;
        decimated_i = y[0];
        decimated_q = y[1];
      end
    endfunction

    // ------------------------------------------------------------------------
    // Correlator
    // ------------------------------------------------------------------------

    function void correlate(int c);
      longint first_real  [ROOTS];
      longint first_imag  [ROOTS];
      longint second_real [ROOTS];
      longint second_imag [ROOTS];
      for (int q = 0; q < HISTORY - 1; q++) begin
        history[c][0][q] = history[c][0][q + 1];
        history[c][1][q] = history[c][1][q + 1];
      end
      history[c][0][HISTORY - 1] = decimated_i;
      history[c][1][HISTORY - 1] = decimated_q;
      energy = 0;
      for (int r = 0; r < ROOTS; r++) begin
        first_real[r]  = 0;
        first_imag[r]  = 0;
        second_real[r] = 0;
        second_imag[r] = 0;
      end
      for (int m = 0; m < HISTORY; m++) begin
        longint hi;
        longint hq;
        hi = history[c][0][m];
        hq = history[c][1][m];
        energy += hi * hi + hq * hq;
        for (int r = 0; r < ROOTS; r++) begin
          longint a;
          longint b;
          longint term_real;
          longint term_imag;
          a = coef_real_negative[r][m] ? -1 : 1;
          b = coef_imag_negative[r][m] ? -1 : 1;
          term_real = hi * a + hq * b;
          term_imag = hq * a - hi * b;
          if (m < 32) begin
            first_real[r] += term_real;
            first_imag[r] += term_imag;
          end else begin
            second_real[r] += term_real;
            second_imag[r] += term_imag;
          end
        end
      end
      for (int r = 0; r < ROOTS; r++) begin
        longint sum_real;
        longint sum_imag;
        sum_real      = first_real[r] + second_real[r];
        sum_imag      = first_imag[r] + second_imag[r];
        metric[r]     = sum_real * sum_real + sum_imag * sum_imag;
        freq_error[r] = first_real[r] * second_imag[r] - first_imag[r] * second_real[r];
        detect[r]     = 2 * metric[r] > longint'(threshold) * energy;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Loop controller
    // ------------------------------------------------------------------------

    function void note_ambiguity(int c, string text);
      ambiguities++;
      ambiguity_text = $sformatf("carrier %0d result %0d: %s", c, result_count[c], text);
    endfunction

    // A lock and a peak at the window's last result pass no step.
    function void peak_update(int c, int error, int position, longint peak, longint peak_error, bit may_step);
      int step;
      timing_error[c] = error;
      if (timing_loop_en) peak_position[c] = position;
      peak_metric[c]     = peak;
      peak_freq_error[c] = peak_error;
      if (freq_loop_en && may_step && peak_error != 0) begin
        step = 1 << freq_step_shift;
        freq_word[c] = sign_extend24(peak_error > 0 ? freq_word[c] + step : freq_word[c] - step);
        stepped = 1;
        if (!steps_held) begin
          sync_exact[c] = 0;
          data_exact[c] = 0;
        end
      end
      boundary[c] = int'(modulo(peak_position[c] + strobe_offset, half_frame));
      state_changed = 1;
    endfunction

    function void acquire(int c);
      int     n;
      int     chosen;
      longint floor_metric;
      n = result_count[c];
      floor_metric = searching[c] ? best_metric[c] : -1;
      chosen = -1;
      for (int r = 0; r < ROOTS; r++) begin
        if (detect[r] && metric[r] > floor_metric) begin
          floor_metric = metric[r];
          chosen = r;
        end
      end
      if (!searching[c]) begin
        if (chosen >= 0) begin
          searching[c]       = 1;
          search_count[c]    = 8;
          best_metric[c]     = metric[chosen];
          best_root[c]       = chosen;
          best_position[c]   = n;
        end
        return;
      end
      if (chosen >= 0) begin
        best_metric[c]     = metric[chosen];
        best_root[c]       = chosen;
        best_position[c]   = n;
      end
      search_count[c]--;
      if (search_count[c] == 0) begin
        locked[c]         = 1;
        searching[c]      = 0;
        root[c]           = best_root[c];
        peak_position[c]  = best_position[c];
        miss_count[c]     = 0;
        miss_uncertain[c] = 0;
        window_open[c]    = 0;
        window_found[c]   = 0;
        window_metric[c]  = 0;
        locks_seen[c]++;
        peaks_since_lock[c] = 0;
        peak_update(c, 0, best_position[c], best_metric[c], 0, 0);
      end
    endfunction

    // The window after a lock, or after a peak update that moved p forward,
    // can close without having opened. Such a partial window is left out
    // here, and a detection or a deciding miss inside it is an ambiguity.
    //
    // The error sum of a window's best result adds the rounded errors of the
    // results before and after it. The sum is opened by a new best and
    // completed by the next result, in or after the window.
    function void track(int c);
      int     n;
      int     r;
      int     rel;
      int     error;
      longint rounded;
      bit     take;
      n       = result_count[c];
      r       = root[c];
      rel     = int'(modulo(n - peak_position[c] + 8, half_frame));
      rounded = floor_shift(freq_error[r] + 128, 8);
      take    = 0;
      if (rel == 0) begin
        window_open[c]   = 1;
        window_found[c]  = 0;
        window_metric[c] = 0;
      end
      if (rel <= 16) begin
        if (!window_open[c]) begin
          if (detect[r]) note_ambiguity(c, "detection in a window that did not open");
        end else if (detect[r] && metric[r] > window_metric[c]) begin
          take                = 1;
          window_found[c]     = 1;
          window_metric[c]    = metric[r];
          window_position[c]  = n;
        end
      end
      if (take) begin
        window_error_sum[c] = previous_error[c] + rounded;
      end else if (error_sum_open[c]) begin
        window_error_sum[c] += rounded;
      end
      error_sum_open[c] = take;
      previous_error[c] = rounded;
      if (rel == 16) begin
        if (!window_open[c]) begin
          if (miss_count[c] >= unlock_misses) note_ambiguity(c, "unlocking miss decided by a window that did not open");
          miss_uncertain[c] = 1;
          return;
        end
        window_open[c] = 0;
        if (window_found[c]) begin
          error = int'(modulo(window_position[c] - peak_position[c] + 8, half_frame)) - 8;
          miss_count[c]     = 0;
          miss_uncertain[c] = 0;
          peaks_seen[c]++;
          peaks_since_lock[c]++;
          peak_update(c, error, window_position[c], window_metric[c], window_error_sum[c], !take);
        end else begin
          miss_count[c]++;
          misses_seen[c]++;
          if (miss_uncertain[c] && miss_count[c] == unlock_misses) begin
            note_ambiguity(c, "miss count differs by one after a window that did not open");
          end
          state_changed = 1;

          // A lowered UNLOCK_MISSES can leave the count above it, so the
          // comparison is at least, never equal.
          if (miss_count[c] >= unlock_misses + 1) begin
            locked[c]       = 0;
            searching[c]    = 0;
            unlocks_seen[c]++;
            unlock_count[c] = miss_count[c];
          end
        end
      end
    endfunction

    // A close whose outcome the stimulus could not place: the carrier
    // unlocked with the count that it reached.
    function void unlock_now(int c);
      locked[c]       = 0;
      searching[c]    = 0;
      unlocks_seen[c]++;
      unlock_count[c] = miss_count[c];
      state_changed   = 1;
    endfunction

    function void loop_result(int c);
      previous_locked[c]   = locked[c];
      previous_boundary[c] = boundary[c];
      if (!locked[c]) begin
        if (!hold_acquire) acquire(c);
      end else begin
        track(c);
      end
      result_count[c] = (result_count[c] + 1) % half_frame;
      results_seen[c]++;
    endfunction

    // ------------------------------------------------------------------------
    // One accepted sample
    // ------------------------------------------------------------------------

    function void process(int c, logic [31:0] word);
      bit alternative;
      int m;
      outputs          = 0;
      decimated        = 0;
      result           = 0;
      strobe           = 0;
      strobe_uncertain = 0;
      strobe_cycles    = 0;
      state_changed    = 0;
      stepped          = 0;
      if (c < 0 || c >= CARRIERS) return;
      samples[c]++;
      rotate(c, sample_i(word), sample_q(word));
      resample(c);
      decimate(c);
      if (!decimated) return;

      // strobe on delivery, with the state of the results before this one
      m = decimated_count[c];
      strobe = locked[c] && m == boundary[c];
      alternative = previous_locked[c] && m == previous_boundary[c];
      strobe_uncertain = alternative != strobe;
      strobe_cycles = strobe_width + 1;
      decimated_count[c] = (m + 1) % half_frame;

      correlate(c);
      result = 1;
      loop_result(c);
    endfunction

  endclass

endpackage
