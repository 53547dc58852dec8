// ----------------------------------------------------------------------------
// carrier_sync_tb_pkg.sv
// Stimulus and checkers of the testbench
// ----------------------------------------------------------------------------

package carrier_sync_tb_pkg;

  import carrier_sync_model_pkg::*;


  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int     error_count;
  longint current_cycle;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40) $display("ERROR cycle %0d: %s", current_cycle, text);
  endfunction

  // An error that is printed however many came before it, for checks whose
  // message names the fault
  function automatic void report_check(string text);
    error_count++;
    $display("ERROR cycle %0d: %s", current_cycle, text);
  endfunction

  function automatic void report_note(string text);
    $display("NOTE  cycle %0d: %s", current_cycle, text);
  endfunction

  // ==========================================================================
  // Random numbers (xorshift, so runs repeat whatever the simulator seed)
  // ==========================================================================

  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed == 0 ? 32'h6d2b79f5 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    // unit variance
    function real gaussian();
      return (uniform() + uniform() + uniform() + uniform() - 2.0) * 1.7320508;
    endfunction
  endclass

  // ==========================================================================
  // PSS waveform at 15.36 Msps, unit power
  // ==========================================================================

  real pss_wave_real [ROOTS][1024];
  real pss_wave_imag [ROOTS][1024];

  function automatic void build_pss_waves();
    int root_index [ROOTS] = '{25, 29, 34};
    real scale;
    scale = 1.0 / $sqrt(62.0);
    for (int r = 0; r < ROOTS; r++) begin
      for (int t = 0; t < 1024; t++) begin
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
          angle = -PI * real'(step) / 63.0 + 2.0 * PI * real'((subcarrier * t) % 1024) / 1024.0;
          sum_real += $cos(angle);
          sum_imag += $sin(angle);
        end
        pss_wave_real[r][t] = sum_real * scale;
        pss_wave_imag[r][t] = sum_imag * scale;
      end
    end
  endfunction

  // largest value on either rail of one root's waveform
  function automatic real pss_wave_peak(int root);
    real peak;
    peak = 0.0;
    for (int t = 0; t < 1024; t++) begin
      if (pss_wave_real[root][t] > peak) peak = pss_wave_real[root][t];
      if (-pss_wave_real[root][t] > peak) peak = -pss_wave_real[root][t];
      if (pss_wave_imag[root][t] > peak) peak = pss_wave_imag[root][t];
      if (-pss_wave_imag[root][t] > peak) peak = -pss_wave_imag[root][t];
    end
    return peak;
  endfunction

  // ==========================================================================
  // Signal of one carrier
  // ==========================================================================

  class carrier_signal;
    random_source random;
    longint index;
    real    noise_rms;
    real    noise_peak;
    real    pss_rms;
    int     pss_root;
    longint pss_first;
    int     pss_period;
    int     pss_count;
    int     pss_gap_first;
    int     pss_gap_count;
    int     pss_prefix;
    bit     pss_absent [int];
    real    offset_cycles;
    real    tone_rms;
    real    tone_cycles;
    real    dc;
    bit     full_scale;
    real    rotation;
    real    tone_phase;

    function new(int unsigned seed);
      random        = new(seed);
      index         = 0;
      noise_rms     = 300.0;
      noise_peak    = 0.0;
      pss_rms       = 0.0;
      pss_root      = -1;
      pss_first     = 0;
      pss_period    = 1 << 30;
      pss_count     = -1;
      pss_gap_first = 0;
      pss_gap_count = 0;
      pss_prefix    = 0;
      offset_cycles = 0.0;
      tone_rms      = 0.0;
      tone_cycles   = 0.0;
      dc            = 0.0;
      full_scale    = 0;
      rotation      = 0.0;
      tone_phase    = 0.0;
    endfunction

    function automatic int to_sample(real value);
      if (value > 32767.0)  return 32767;
      if (value < -32768.0) return -32768;
      return int'(value);
    endfunction

    function automatic int full_scale_value();
      int pick;
      int value;
      pick = random.range(0, 15);
      if (pick == 0) return -32768;
      if (pick == 1) return 32767;
      value = int'(random.next() & 32'hffff);
      return value >= 32768 ? value - 65536 : value;
    endfunction

    // the PSS occurrence under way or the last one begun
    function int pss_occurrence();
      if (pss_root < 0 || index < pss_first) return -1;
      return int'((index - pss_first) / pss_period);
    endfunction

    function logic [31:0] next();
      real    re;
      real    im;
      real    rotated_re;
      real    rotated_im;
      longint offset;
      longint occurrence;
      logic [31:0] word;
      if (full_scale) begin
        word  = pack_sample(full_scale_value(), full_scale_value());
        index++;
        return word;
      end
      if (noise_peak > 0.0) begin
        re = dc + noise_peak * (2.0 * random.uniform() - 1.0);
        im = dc + noise_peak * (2.0 * random.uniform() - 1.0);
      end else begin
        re = dc + noise_rms * random.gaussian();
        im = dc + noise_rms * random.gaussian();
      end
      if (tone_rms > 0.0) begin
        re += tone_rms * $cos(2.0 * PI * tone_phase);
        im += tone_rms * $sin(2.0 * PI * tone_phase);
        tone_phase += tone_cycles;
        tone_phase -= $floor(tone_phase);
      end
      if (pss_root >= 0 && index >= pss_first) begin
        occurrence = (index - pss_first) / pss_period;
        offset     = (index - pss_first) % pss_period;
        if (offset < 1024 + pss_prefix && (pss_count < 0 || occurrence < pss_count) && !pss_absent.exists(int'(occurrence)) &&
            (occurrence < pss_gap_first || occurrence >= pss_gap_first + pss_gap_count)) begin
          // the cyclic prefix repeats the last samples of the useful part
          offset = (offset + 1024 - pss_prefix) % 1024;
          re += pss_rms * pss_wave_real[pss_root][offset];
          im += pss_rms * pss_wave_imag[pss_root][offset];
        end
      end
      rotated_re = re * $cos(2.0 * PI * rotation) - im * $sin(2.0 * PI * rotation);
      rotated_im = re * $sin(2.0 * PI * rotation) + im * $cos(2.0 * PI * rotation);
      rotation += offset_cycles;
      rotation -= $floor(rotation);
      index++;
      return pack_sample(to_sample(rotated_re), to_sample(rotated_im));
    endfunction
  endclass

  // ==========================================================================
  // Receive traffic: which carrier offers a sample in which cycle
  // ==========================================================================

  typedef enum int {
    TRAFFIC_OFF,
    TRAFFIC_NOMINAL,
    TRAFFIC_FULL,
    TRAFFIC_REVIEW_BURST,
    TRAFFIC_OVERDRIVE,
    TRAFFIC_ROTATE
  } traffic_mode_t;

  class traffic_source;
    random_source  random;
    carrier_signal signal [CARRIERS];
    traffic_mode_t mode;
    bit            paused [CARRIERS];
    longint        hold_until [CARRIERS];
    bit            valid_pattern [];
    int            pattern_period;
    longint        pattern_start;
    int            order [$];
    int            run_max;
    int            overdrive_carrier;
    int            rotate_carrier;
    int            tag_error_period;
    int            tag_errors_sent;
    int            review_position;
    int            review_round;
    int            review_plan [$];
    bit            stop_at_boundary;
    bit            at_boundary;

    function new(int unsigned seed);
      random = new(seed);
      for (int c = 0; c < CARRIERS; c++) begin
        signal[c] = new(seed * 7 + 101 * (c + 1));
        paused[c] = 0;
        hold_until[c] = 0;
      end
      mode              = TRAFFIC_OFF;
      pattern_start     = 0;
      run_max           = 16;
      overdrive_carrier = 0;
      rotate_carrier    = 0;
      tag_error_period  = 0;
      tag_errors_sent   = 0;
      review_position   = 0;
      stop_at_boundary  = 0;
      at_boundary       = 1;
      pace(SLOT_PERIOD_RESET);
    endfunction

    // 4,608 offers in every period of the given cycles, in bursts of 1 to 24
    // back to back, so that the carriers come at the slot rate of that period
    function void pace(int period);
      int bursts [$];
      int total;
      int gap_before;
      int place;
      longint sum;
      if (period < SLOT_STEP) period = SLOT_STEP;
      pattern_period = period;
      review_round   = 286 + (period - SLOT_PERIOD_RESET) * 192 / SLOT_STEP;
      valid_pattern  = new[period];
      total = 0;
      while (total < SLOT_STEP) begin
        int length;
        length = random.range(1, 24);
        if (total + length > SLOT_STEP) length = SLOT_STEP - total;
        bursts.push_back(length);
        total += length;
      end
      for (int i = 0; i < period; i++) valid_pattern[i] = 0;
      place = 0;
      sum   = 0;
      gap_before = 0;
      foreach (bursts[i]) begin
        int gap;
        longint next_sum;
        next_sum = sum + bursts[i];
        gap = int'((next_sum * (period - SLOT_STEP)) / SLOT_STEP - (sum * (period - SLOT_STEP)) / SLOT_STEP);
        for (int k = 0; k < bursts[i]; k++) valid_pattern[place + k] = 1;
        place += bursts[i] + gap;
        sum = next_sum;
      end
    endfunction

    // one round gives every carrier the same number of samples
    function void refill_order();
      int length;
      int permutation [CARRIERS];
      for (int c = 0; c < CARRIERS; c++) permutation[c] = c;
      for (int c = CARRIERS - 1; c > 0; c--) begin
        int other;
        int keep;
        other = random.range(0, c);
        keep = permutation[c];
        permutation[c] = permutation[other];
        permutation[other] = keep;
      end
      length = random.range(1, run_max);
      if (random.range(0, 1) == 0) begin
        for (int c = 0; c < CARRIERS; c++) for (int k = 0; k < length; k++) order.push_back(permutation[c]);
      end else begin
        for (int k = 0; k < length; k++) for (int c = 0; c < CARRIERS; c++) order.push_back(permutation[c]);
      end
    endfunction

    function int next_carrier(int skip);
      int c;
      do begin
        if (order.size() == 0) refill_order();
        c = order.pop_front();
      end while (c == skip);
      return c;
    endfunction

    // The review case: six decimations complete in cycles 0 to 5, then
    // carrier 5 sends 16 samples back to back. Every carrier starts it at
    // a count of 15, and the rest of the round restores that count. The
    // round's 192 offers take 286 cycles at a period of 6,875, and as many
    // more as keep the slot rate at another period.
    function void plan_review_round();
      int remaining [CARRIERS];
      int spread [$];
      int offers;
      review_plan.delete();
      for (int c = 0; c < CARRIERS; c++) review_plan.push_back(c);
      for (int k = 0; k < 16; k++) review_plan.push_back(5);
      for (int c = 0; c < 5; c++) remaining[c] = 31;
      remaining[5] = 15;
      offers = 0;
      while (offers < 170) begin
        for (int c = 0; c < CARRIERS; c++) begin
          if (remaining[c] > 0) begin
            spread.push_back(c);
            remaining[c]--;
            offers++;
          end
        end
      end
      for (int k = 0; k < review_round - 22; k++) begin
        if ((k + 1) * 170 / (review_round - 22) > k * 170 / (review_round - 22)) review_plan.push_back(spread.pop_front());
        else review_plan.push_back(-1);
      end
    endfunction

    function void start(traffic_mode_t new_mode, longint cycle);
      mode            = new_mode;
      pattern_start   = cycle;
      review_position = 0;
      at_boundary     = 1;
    endfunction

    // the carrier and sample offered in this cycle, or -1
    function int offer(longint cycle, output logic [31:0] data, output logic [2:0] tag);
      int c;
      int place;
      bit due;
      c    = -1;
      data = 0;
      tag  = 0;
      case (mode)
        TRAFFIC_NOMINAL: begin
          at_boundary = 1;
          place = int'((cycle - pattern_start) % longint'(pattern_period));
          due   = valid_pattern[place];
          if (!stop_at_boundary && due) c = next_carrier(-1);
        end
        TRAFFIC_FULL: begin
          at_boundary = 1;
          if (!stop_at_boundary) c = next_carrier(-1);
        end
        TRAFFIC_OVERDRIVE: begin
          at_boundary = 1;
          if (!stop_at_boundary) begin
            if (cycle % 2 == 0) c = overdrive_carrier;
            else c = next_carrier(overdrive_carrier);
          end
        end
        // one sample every cycle, the carriers not paused in turn
        TRAFFIC_ROTATE: begin
          at_boundary = 1;
          for (int k = 0; k < CARRIERS && c < 0 && !stop_at_boundary; k++) begin
            rotate_carrier = (rotate_carrier + 1) % CARRIERS;
            if (!paused[rotate_carrier]) c = rotate_carrier;
          end
        end
        TRAFFIC_REVIEW_BURST: begin
          if (review_position == 0) begin
            at_boundary = 1;
            if (!stop_at_boundary) plan_review_round();
          end
          if (!stop_at_boundary || review_position != 0) begin
            at_boundary = 0;
            c = review_plan[review_position];
            review_position = (review_position + 1) % review_round;
          end
        end
        default: at_boundary = 1;
      endcase
      if (c >= 0 && (paused[c] || cycle < hold_until[c])) c = -1;
      if (c >= 0) begin
        data = signal[c].next();
        tag  = c[2:0];
        return c;
      end
      if (tag_error_period > 0 && mode != TRAFFIC_OFF && cycle % tag_error_period == 0) begin
        tag  = random.range(0, 1) == 0 ? 3'd6 : 3'd7;
        data = random.next();
        tag_errors_sent++;
        return int'(tag);
      end
      return -1;
    endfunction
  endclass

  // ==========================================================================
  // Transmit checker: data in order, slots, priming and underflow timing
  // ==========================================================================

  // The slot accumulator as the transmit port shows it. Cycles are those of
  // the port's transfers, so the start cycle takes up the read latency. Each
  // write of the period that the account has taken applies from its cycle
  // on, and the account keeps them for a replay.
  class slot_account;
    longint start;
    int     period;
    int     sum;
    int     position;
    int     writes;
    longint change_cycle [$];
    int     change_value [$];
    longint last_slot [CARRIERS];
    longint previous_slot;
    bit     served [CARRIERS];
    int     doubts;

    function new(longint first, int first_period);
      start    = first;
      period   = first_period;
      sum      = 0;
      position = 0;
      writes   = 0;
      doubts   = 0;
      previous_slot = -1;
      for (int c = 0; c < CARRIERS; c++) begin
        last_slot[c] = -1;
        served[c]    = 0;
      end
    endfunction

    function slot_account copy();
      slot_account twin;
      twin = new(start, period);
      twin.sum      = sum;
      twin.position = position;
      twin.writes   = writes;
      twin.doubts   = doubts;
      twin.change_cycle = change_cycle;
      twin.change_value = change_value;
      twin.previous_slot = previous_slot;
      for (int c = 0; c < CARRIERS; c++) begin
        twin.last_slot[c] = last_slot[c];
        twin.served[c]    = served[c];
      end
      return twin;
    endfunction

    function void take_write(longint cycle, int value);
      period = value;
      writes++;
      change_cycle.push_back(cycle);
      change_value.push_back(value);
    endfunction

    // the carrier whose slot comes in this cycle, or -1
    function int advance(longint cycle);
      int carrier;
      if (cycle < start) return -1;

      // At 4,608 or less a slot comes in every cycle, and the sum runs on
      // modulo 8,192 for a later, larger period.
      if (period <= SLOT_STEP) begin
        sum = (sum + SLOT_STEP - period) % 8192;
      end else if (sum + SLOT_STEP < period) begin
        sum += SLOT_STEP;
        return -1;
      end else begin
        sum = sum + SLOT_STEP - period;
      end
      carrier = position;
      position = (position + 1) % CARRIERS;
      previous_slot = last_slot[carrier];
      last_slot[carrier] = cycle;
      return carrier;
    endfunction

    // equal for accounts with the same slots from here on
    function longint future_key(longint cycle);
      longint key;
      key = longint'(sum) + 64'd8192 * (longint'(position) + 64'd8 * (longint'(period) + 64'd8192 * longint'(writes)));
      if (start > cycle) key += (start + 1) * (64'd1 << 40);
      return key;
    endfunction
  endclass

  // Queues are kept in one object a carrier, since an element of an
  // array of queues is copied when a method changes it.
  class carrier_record;
    logic [31:0] expected_word   [$];
    bit          droppable       [$];
    longint      write_cycle     [$];
    longint      transfer_cycle  [$];
    longint      strobe_cycle    [$];
    bit          strobe_optional [$];
    int          strobe_width    [$];

    function void clear_words();
      expected_word.delete();
      droppable.delete();
      write_cycle.delete();
      transfer_cycle.delete();
    endfunction

    function void push_word(logic [31:0] word, bit may_drop, longint written);
      expected_word.push_back(word);
      droppable.push_back(may_drop);
      write_cycle.push_back(written);
    endfunction

    function void pop_word();
      void'(expected_word.pop_front());
      void'(droppable.pop_front());
    endfunction

    function void push_transfer(longint cycle);
      transfer_cycle.push_back(cycle);
    endfunction

    function void clear_strobes();
      strobe_cycle.delete();
      strobe_optional.delete();
      strobe_width.delete();
    endfunction

    function void push_strobe(longint cycle, bit optional, int width);
      strobe_cycle.push_back(cycle);
      strobe_optional.push_back(optional);
      strobe_width.push_back(width);
    endfunction

    function void pop_strobe();
      void'(strobe_cycle.pop_front());
      void'(strobe_optional.pop_front());
      void'(strobe_width.pop_front());
    endfunction
  endclass

  class transmit_checker;

    // expected words in order, with their macro write cycles
    carrier_record record [CARRIERS];
    longint      last_write         [CARRIERS];
    int          sent               [CARRIERS];
    bit          check_data         [CARRIERS];
    bit          timing_known       [CARRIERS];
    bit          droppable_now      [CARRIERS];
    int          fill_target;

    // Slot period, and the writes of it that the open accounts may still
    // take: each write can land in any cycle from its start to a margin
    // after its end, which covers the read latency.
    int          period;
    int          write_values [$];
    longint      write_closes [$];
    bit          write_open;
    int          period_changes;

    // Slot phase. Until one account of the accumulator fits every transfer,
    // the cycles are logged, and the account found then replays them.
    bit          running;
    bit          locked;
    bit          broken;
    bit          blind;
    bit          merged;
    bit          logged_transfer;
    longint      start_cycle;
    slot_account account;
    slot_account base;
    slot_account hypotheses [$];
    longint      replay_changes [$];
    int          replay_values  [$];
    longint      log_cycle    [$];
    int          log_carrier  [$];
    bit          log_tready   [$];
    bit          log_tvalid   [$];

    // slot state once the phase is known
    bit          primed    [CARRIERS];
    longint      owed_cycle   [$];
    int          owed_carrier [$];
    bit          backlog;
    longint      last_tready_low;
    longint      tready_high_since;
    int          underflows    [CARRIERS];
    int          primings      [CARRIERS];
    longint      primed_cycle  [CARRIERS];
    longint      underflow_cycle [CARRIERS];
    int          latency_low;
    int          latency_high;
    int          prime_delay_low;
    int          prime_delay_high;
    longint      transfers_total;
    longint      words_checked;
    longint      slots_judged;

    function new();
      for (int c = 0; c < CARRIERS; c++) record[c] = new();
      fill_target = 64;
      period      = SLOT_PERIOD_RESET;
      for (int c = 0; c < CARRIERS; c++) check_data[c] = 1;
      latency_low      = 3;
      latency_high     = 12;
      prime_delay_low  = 3;
      prime_delay_high = 24;
      transfers_total  = 0;
      words_checked    = 0;
      slots_judged     = 0;
      period_changes   = 0;
      write_open       = 0;
      clear();
    endfunction

    // datapath cleared: in-flight words are discarded, and a write of the
    // period that has ended is in force
    function void clear();
      for (int c = 0; c < CARRIERS; c++) begin
        written_cursor[c]       = 0;
        written_cursor_cycle[c] = 0;
      end
      if (write_values.size() > 0) period = write_values[$];
      else if (locked && account != null) period = account.period;
      else if (hypotheses.size() > 0) period = hypotheses[0].period;
      forget_writes();
      for (int c = 0; c < CARRIERS; c++) begin
        record[c].clear_words();
        last_write[c]   = -100;
        sent[c]         = 0;
        timing_known[c] = 1;
        droppable_now[c] = 0;
        primed[c]       = 0;
        underflows[c]   = 0;
        primings[c]     = 0;
        primed_cycle[c] = -1;
        underflow_cycle[c] = -1;
      end
      running = 0;
      locked  = 0;
      broken  = 0;
      blind   = 0;
      merged  = 0;
      account = null;
      base    = null;
      hypotheses.delete();
      forget_log();
      owed_cycle.delete();
      owed_carrier.delete();
      backlog = 0;
      last_tready_low = -100;
      tready_high_since = 0;
    endfunction

    function void forget_log();
      logged_transfer = 0;
      log_cycle.delete();
      log_carrier.delete();
      log_tready.delete();
      log_tvalid.delete();
    endfunction

    // the datapath runs again from cycle ready_cycle (rx_tready rose)
    function void start(longint ready_cycle);
      clear();
      running     = 1;
      start_cycle = ready_cycle;
      forget_writes();
      for (longint d = ready_cycle - 16; d <= ready_cycle + 32; d++) begin
        slot_account candidate;
        candidate = new(d, period);
        hypotheses.push_back(candidate);
      end
    endfunction

    // writes that the open accounts may take, all but one still in flight
    function void forget_writes();
      int value;
      if (write_open) value = write_values[$];
      write_values.delete();
      write_closes.delete();
      if (write_open) begin
        write_values.push_back(value);
        write_closes.push_back(64'h7FFF_FFFF_FFFF_FFFF);
      end
    endfunction

    // ------------------------------------------------------------------------
    // TX_SLOT_PERIOD written
    // ------------------------------------------------------------------------

    // A write whose outcome is known while no slot is judged
    function void set_period(int value);
      longint cycles [$];
      bit     tvalids [$];
      bit     treadys [$];
      period = value;
      forget_writes();
      if (!running) return;
      if (locked || logged_transfer) begin
        report_error("slot period set while slots were judged");
        return;
      end
      cycles  = log_cycle;
      tvalids = log_tvalid;
      treadys = log_tready;
      start(start_cycle);
      period = value;
      foreach (hypotheses[i]) hypotheses[i].period = value;
      foreach (cycles[i]) unresolved_cycle(cycles[i], tvalids[i], treadys[i], 0, -1);
    endfunction

    // The core performs the write between the access's start and end.
    function void period_write_begin(int value);
      period_changes++;
      write_open = 1;
      if (running && !blind && locked) begin
        locked = 0;
        base   = account.copy();
        base.change_cycle.delete();
        base.change_value.delete();
        base.writes = 0;
        hypotheses.delete();
        hypotheses.push_back(base.copy());
        write_values.delete();
        write_closes.delete();
        forget_log();
      end
      write_values.push_back(value);
      write_closes.push_back(64'h7FFF_FFFF_FFFF_FFFF);
    endfunction

    function void period_write_end(longint cycle, bit taken);
      int count;
      write_open = 0;
      count = write_values.size();
      if (!running || blind) begin
        if (taken) period = write_values[$];
        write_values.delete();
        write_closes.delete();
        return;
      end
      write_closes[count - 1] = cycle + 40;
      if (!taken) begin
        hypotheses = hypotheses.find(h) with (h.writes < count);
        void'(write_values.pop_back());
        void'(write_closes.pop_back());
      end
    endfunction

    // ------------------------------------------------------------------------
    // Words
    // ------------------------------------------------------------------------

    // resampler outputs of a sample accepted in accept_cycle
    function void add_outputs(int c, longint accept_cycle, int count, logic [31:0] words [2]);
      for (int k = 0; k < count; k++) begin
        longint written;
        written = accept_cycle + WRITE_DELAY + k;
        if (written <= last_write[c]) written = last_write[c] + 1;
        last_write[c] = written;
        record[c].push_word(words[k], droppable_now[c], written);
      end
    endfunction

    function int written_by(int c, longint cycle);
      int count;
      count = 0;
      foreach (record[c].write_cycle[i]) if (record[c].write_cycle[i] < cycle) count++;
      return count;
    endfunction

    // the same count for a cycle that only moves forward
    int     written_cursor [CARRIERS];
    longint written_cursor_cycle [CARRIERS];

    function int written_before(int c, longint cycle);
      if (cycle < written_cursor_cycle[c] || written_cursor[c] > record[c].write_cycle.size()) written_cursor[c] = 0;
      while (written_cursor[c] < record[c].write_cycle.size() && record[c].write_cycle[written_cursor[c]] < cycle) written_cursor[c]++;
      written_cursor_cycle[c] = cycle;
      return written_cursor[c];
    endfunction

    function int transferred_by(int c, longint cycle);
      int count;
      count = 0;
      foreach (record[c].transfer_cycle[i]) if (record[c].transfer_cycle[i] <= cycle) count++;
      return count;
    endfunction

    // bounds of the fill level seen by a register read between two cycles
    function void fill_bounds(int c, longint first, longint last, output int low, output int high);
      low  = written_by(c, first - WRITE_SLACK) - transferred_by(c, last + latency_high);
      high = written_by(c, last) - transferred_by(c, first);
      if (low < 0) low = 0;
      if (high > 256) high = 256;
    endfunction

    // data of one transfer
    function void check_word(int c, logic [31:0] data);
      if (!check_data[c]) begin
        if (record[c].expected_word.size() > 0) begin
          record[c].pop_word();
        end
        return;
      end
      while (record[c].expected_word.size() > 0 && record[c].droppable[0] && record[c].expected_word[0] != data) begin
        record[c].pop_word();
      end
      if (record[c].expected_word.size() == 0) begin
        report_error($sformatf("carrier %0d sent %08h, but no word was due", c, data));
        return;
      end
      words_checked++;
      if (record[c].expected_word[0] !== data) begin
        report_error($sformatf("carrier %0d word %0d: sent %08h, model %08h", c, sent[c], data, record[c].expected_word[0]));
      end
      record[c].pop_word();
    endfunction

    // ------------------------------------------------------------------------
    // Slot timing once the phase is known
    // ------------------------------------------------------------------------

    // constraint on the slot-to-tvalid latency from a served word
    function void served_timing(int c, longint nominal);
      int index;
      index = sent[c];
      if (!timing_known[c]) return;
      if (index >= record[c].write_cycle.size()) begin
        report_error($sformatf("carrier %0d sent word %0d, which the model had not written", c, index));
        return;
      end
      if (nominal - record[c].write_cycle[index] - 1 < latency_high) latency_high = int'(nominal - record[c].write_cycle[index] - 1);
      if (latency_high < latency_low) begin
        report_error($sformatf("carrier %0d word %0d sent in cycle %0d, written in cycle %0d: too early for a read latency of %0d",
                               c, index, nominal, record[c].write_cycle[index], latency_low));
        latency_high = latency_low;
      end
    endfunction

    function void priming_timing(int c, longint nominal, longint previous);
      longint reached;
      int needed;
      primings[c]++;
      primed_cycle[c] = nominal;
      if (!timing_known[c]) return;
      needed = sent[c] + fill_target - 1;
      if (needed >= record[c].write_cycle.size()) begin
        report_error($sformatf("carrier %0d primed in cycle %0d with only %0d of %0d words written",
                               c, nominal, record[c].write_cycle.size() - sent[c], fill_target));
        return;
      end
      reached = record[c].write_cycle[needed] + 1;
      if (nominal - reached < prime_delay_high) prime_delay_high = int'(nominal - reached);
      if (previous >= 0 && !merged) begin
        if (previous - reached + 1 > prime_delay_low) prime_delay_low = int'(previous - reached + 1);
      end
      if (prime_delay_low > prime_delay_high || prime_delay_high < latency_low) begin
        report_error($sformatf("carrier %0d primed at the slot of cycle %0d, the fill reached %0d in cycle %0d: priming delay %0d..%0d, read latency from %0d",
                               c, nominal, fill_target, reached, prime_delay_low, prime_delay_high, latency_low));
        prime_delay_low  = 3;
        prime_delay_high = 24;
      end
    endfunction

    function void underflow_timing(int c, longint nominal);
      underflows[c]++;
      underflow_cycle[c] = nominal;
      if (!timing_known[c]) return;
      if (sent[c] < record[c].write_cycle.size()) begin
        if (nominal - record[c].write_cycle[sent[c]] > latency_low) latency_low = int'(nominal - record[c].write_cycle[sent[c]]);
      end
      if (latency_low > latency_high) begin
        report_error($sformatf("carrier %0d slot of cycle %0d left empty, but word %0d was written in cycle %0d",
                               c, nominal, sent[c], record[c].write_cycle[sent[c]]));
        latency_low = latency_high;
      end
    endfunction

    // one cycle once the slot phase is known
    function void strict_cycle(longint cycle, bit tvalid, bit tready, bit transfer, int carrier);
      int     slot_carrier;
      longint previous;
      while (replay_changes.size() > 0 && replay_changes[0] <= cycle) begin
        account.period = replay_values[0];
        void'(replay_changes.pop_front());
        void'(replay_values.pop_front());
      end
      slot_carrier = account.advance(cycle);
      previous     = account.previous_slot;
      if (slot_carrier >= 0) slots_judged++;
      if (!tready) last_tready_low = cycle;
      if (slot_carrier >= 0 && primed[slot_carrier]) begin
        owed_cycle.push_back(cycle);
        owed_carrier.push_back(slot_carrier);
        slot_carrier = -1;
      end
      if (transfer) begin
        if (owed_cycle.size() > 0 && owed_carrier[0] == carrier) begin
          served_timing(carrier, owed_cycle[0]);
          void'(owed_cycle.pop_front());
          void'(owed_carrier.pop_front());
        end else if (owed_cycle.size() == 0 && slot_carrier == carrier) begin
          priming_timing(carrier, cycle, previous);
          served_timing(carrier, cycle);
          primed[carrier] = 1;
        end else begin
          report_error($sformatf("carrier %0d sent in cycle %0d, but the slot owed is %s", carrier, cycle,
                                 owed_cycle.size() > 0 ? $sformatf("carrier %0d's of cycle %0d", owed_carrier[0], owed_cycle[0]) :
                                 slot_carrier >= 0 ? $sformatf("unprimed carrier %0d's", slot_carrier) : "none"));
          broken = 1;
        end
      end
      if (owed_cycle.size() > 0 && owed_cycle[0] <= cycle) begin
        if (owed_cycle.size() > 1 || cycle - last_tready_low <= 12) backlog = 1;
        if (!backlog && owed_cycle[0] == cycle) begin
          underflow_timing(owed_carrier[0], cycle);
          primed[owed_carrier[0]] = 0;
          void'(owed_cycle.pop_front());
          void'(owed_carrier.pop_front());
        end else if (backlog && cycle - owed_cycle[0] > 40 && cycle - last_tready_low > 40) begin
          report_error($sformatf("carrier %0d slot of cycle %0d still owed in cycle %0d", owed_carrier[0], owed_cycle[0], cycle));
          void'(owed_cycle.pop_front());
          void'(owed_carrier.pop_front());
        end
      end
      if (owed_cycle.size() == 0 && cycle - last_tready_low > 12) backlog = 0;
    endfunction

    // ------------------------------------------------------------------------
    // One cycle of the transmit port
    // ------------------------------------------------------------------------

    function void step(longint cycle, bit tvalid, bit tready, logic [31:0] data, int carrier);
      bit transfer;
      transfer = tvalid && tready;
      if (transfer) begin
        if (carrier >= CARRIERS) begin
          report_error($sformatf("transfer with tx_tuser %0d", carrier));
          return;
        end
        check_word(carrier, data);
        record[carrier].push_transfer(cycle);
        transfers_total++;
      end
      if (!running || broken || blind) begin
        if (transfer) sent[carrier]++;
        return;
      end
      if (!locked) begin
        unresolved_cycle(cycle, tvalid, tready, transfer, carrier);
        return;
      end
      strict_cycle(cycle, tvalid, tready, transfer, carrier);
      if (transfer) sent[carrier]++;
    endfunction

    // Every account still open steps once. A transfer keeps only those
    // that give its carrier a slot in this cycle, since no transfer waits
    // while the phase or a change of period is unknown.
    function void unresolved_cycle(longint cycle, bit tvalid, bit tready, bit transfer, int carrier);
      slot_account kept [$];
      slot_account distinct [longint];
      bit          window;
      int          closed;
      bit          holding [CARRIERS];
      bit          likely  [CARRIERS];
      log_cycle.push_back(cycle);
      log_carrier.push_back(transfer ? carrier : -1);
      log_tready.push_back(tready);
      log_tvalid.push_back(tvalid);
      if (transfer) begin
        sent[carrier]++;
        logged_transfer = 1;
      end

      // A write in flight may land in this cycle, in order after those
      // before it. One whose margin has passed must have landed.
      closed = 0;
      while (closed < write_closes.size() && write_closes[closed] < cycle) closed++;
      window = closed < write_closes.size();
      hypotheses = hypotheses.find(h) with (h.writes >= closed);
      if (window) begin
        int count;
        count = hypotheses.size();
        for (int i = 0; i < count; i++) begin
          int taken;
          taken = hypotheses[i].writes;
          if (taken < write_values.size()) begin
            slot_account changed;
            changed = hypotheses[i].copy();
            changed.take_write(cycle, write_values[taken]);
            hypotheses.push_back(changed);
          end
        end
      end

      // A carrier that was served at its last slot is primed, so an empty
      // slot of it while its FIFO surely holds words rules the account out.
      for (int c = 0; c < CARRIERS; c++) begin
        holding[c] = timing_known[c] && written_before(c, cycle - WRITE_DELAY_BOUND - 16) - sent[c] >= 2;
        likely[c]  = timing_known[c] && record[c].write_cycle.size() > sent[c] && record[c].write_cycle[sent[c]] < cycle - 3;
      end
      foreach (hypotheses[i]) begin
        slot_account open_account;
        int slot;
        open_account = hypotheses[i];
        slot = open_account.advance(cycle);
        if (transfer) begin
          if (slot == carrier) begin
            open_account.served[carrier] = 1;
            kept.push_back(open_account);
          end
        end else if (slot >= 0) begin
          if (!(open_account.served[slot] && holding[slot])) begin
            if (open_account.served[slot] && likely[slot]) open_account.doubts++;
            open_account.served[slot] = 0;
            kept.push_back(open_account);
          end
        end else begin
          kept.push_back(open_account);
        end
      end
      if (kept.size() == 0) begin
        report_error($sformatf("carrier %0d sent in cycle %0d, which fits no slot phase%s", carrier, cycle,
                               write_values.size() > 0 ? $sformatf(" nor writes of the period up to %0d", write_values[$]) : ""));
        broken = 1;
        return;
      end

      // accounts with the same future are one
      hypotheses.delete();
      foreach (kept[i]) begin
        longint key;
        key = kept[i].future_key(cycle);
        if (!distinct.exists(key)) begin
          distinct[key] = kept[i];
          hypotheses.push_back(kept[i]);
        end else if (logged_transfer) begin
          merged = 1;
        end
      end
      // Writes in quick succession with no transfer between them leave too
      // many accounts, so slots are not judged again until the next clear.
      if (hypotheses.size() > 20000) begin
        report_note($sformatf("%0d slot accounts open, slots not judged until the datapath is cleared", hypotheses.size()));
        period = write_values.size() > 0 ? write_values[$] : period;
        hypotheses.delete();
        blind = 1;
        return;
      end
      if (!window && hypotheses.size() > 1 && hypotheses.size() <= 64 && cycle % 256 == 0) merge_equivalent(cycle);
      if (hypotheses.size() == 1 && !window && hypotheses[0].start <= cycle) replay();
    endfunction

    // Accounts whose sums differ but whose slots agree over a whole period
    // agree for ever, as the sums repeat after one period, and no transfer
    // can tell them apart. The first stands for them all.
    function void merge_equivalent(longint cycle);
      slot_account first;
      slot_account best;
      int          limit;
      best = hypotheses[0];
      foreach (hypotheses[i]) if (hypotheses[i].doubts < best.doubts) best = hypotheses[i];
      first = hypotheses[0].copy();
      if (first.period <= SLOT_STEP) return;
      limit = first.period;
      foreach (hypotheses[i]) begin
        slot_account other;
        slot_account reference;
        if (i == 0) continue;
        if (hypotheses[i].start > cycle || hypotheses[i].period != first.period || hypotheses[i].position != first.position) return;
        other     = hypotheses[i].copy();
        reference = first.copy();
        for (int k = 1; k <= limit; k++) begin
          if (reference.advance(cycle + k) != other.advance(cycle + k)) return;
        end
      end
      hypotheses = '{best};
      merged = 1;
    endfunction

    // The phase is known: the logged cycles are checked again from the
    // account's own start, with its writes at their cycles.
    function void replay();
      int count [CARRIERS];
      slot_account found;
      found  = hypotheses[0];
      locked = 1;
      if (base != null) account = base.copy();
      else account = new(found.start, period);
      replay_changes = found.change_cycle;
      replay_values  = found.change_value;
      hypotheses.delete();
      for (int c = 0; c < CARRIERS; c++) begin
        count[c] = sent[c];
        sent[c]  = sent[c] - count_logged(c);
      end
      foreach (log_cycle[i]) begin
        strict_cycle(log_cycle[i], log_tvalid[i], log_tready[i], log_carrier[i] >= 0, log_carrier[i]);
        if (log_carrier[i] >= 0) sent[log_carrier[i]]++;
      end
      for (int c = 0; c < CARRIERS; c++) begin
        if (count[c] != sent[c]) report_error("transmit replay lost count");
      end
      if (replay_changes.size() > 0) report_error("slot period change not reached in replay");
      if (account.sum != found.sum || account.position != found.position) report_error("transmit replay ended in another slot state");
      period = account.period;
      write_values.delete();
      write_closes.delete();
      base   = null;
      merged = 0;
      forget_log();
    endfunction

    function int count_logged(int c);
      int count;
      count = 0;
      foreach (log_carrier[i]) if (log_carrier[i] == c) count++;
      return count;
    endfunction

    function int pending(int c);
      return record[c].expected_word.size();
    endfunction

    function string describe();
      if (!running) return "transmit port not running";
      if (broken) return "slot phase lost";
      if (blind) return "slots not judged after overlapping writes of the period";
      if (!locked) begin
        string text;
        text = $sformatf("slot phase open among %0d accounts, %0d writes of the period", hypotheses.size(), write_values.size());
        foreach (hypotheses[i]) if (i < 4) text = {text, $sformatf("; start %0d period %0d sum %0d next carrier %0d",
                                                    hypotheses[i].start, hypotheses[i].period, hypotheses[i].sum, hypotheses[i].position)};
        return text;
      end
      return $sformatf("slot phase known, period %0d", account.period);
    endfunction
  endclass

  // ==========================================================================
  // Frame strobes
  // ==========================================================================

  class strobe_checker;
    carrier_record record [CARRIERS];
    bit     ignored [CARRIERS];
    int     delay;
    int     seen [CARRIERS];

    // stretch in progress: cycles high so far and the lengths it may have
    int     stretch_length [CARRIERS];
    int     stretch_short  [CARRIERS];
    int     stretch_long   [CARRIERS];
    longint stretch_rise   [CARRIERS];
    string  early_fall     [CARRIERS];

    // finished stretches
    int     rises          [CARRIERS];
    longint last_rise      [CARRIERS];
    int     last_length    [CARRIERS];
    int     full_stretches [CARRIERS][9];

    // A write of STROBE_WIDTH is in flight from write_first to write_last.
    // A strobe that starts in between may take either width.
    bit     write_known;
    longint write_first;
    longint write_last;
    int     width_before;
    int     width_after;

    function new();
      delay = -1;
      for (int c = 0; c < CARRIERS; c++) begin
        record[c] = new();
        seen[c]   = 0;
        rises[c]  = 0;
        last_rise[c]   = -1;
        last_length[c] = 0;
        for (int w = 0; w < 9; w++) full_stretches[c][w] = 0;
      end
      write_known  = 0;
      width_before = 1;
      width_after  = 1;
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < CARRIERS; c++) begin
        record[c].clear_strobes();
        ignored[c]        = 0;
        stretch_length[c] = 0;
        early_fall[c]     = "";
      end
    endfunction

    // the core reset returns STROBE_WIDTH to one cycle
    function void reset_width();
      write_known  = 0;
      width_before = 1;
      width_after  = 1;
    endfunction

    function void width_write_begin(longint cycle, int old_width, int new_width);
      write_known  = 1;
      write_first  = cycle;
      write_last   = 64'h7FFF_FFFF_FFFF_FFFF;
      width_before = old_width;
      width_after  = new_width;
    endfunction

    function void width_write_end(longint cycle);
      write_last = cycle;
    endfunction

    // lengths that a stretch rising in this cycle may have
    function void stretch_bounds(int c, longint rise, output int low, output int high);
      longint start;
      low   = record[c].strobe_width[0];
      high  = low;
      start = rise - 1;
      if (write_known && start >= write_first) begin
        if (start > write_last) begin
          low  = width_after;
          high = width_after;
        end else begin
          low  = width_before < width_after ? width_before : width_after;
          high = width_before < width_after ? width_after : width_before;
        end
      end
    endfunction

    // a stretch whose strobe fell in this cycle, independent of the model
    function bit width_allowed(int length, longint cycle);
      if (length == width_after) return 1;
      return write_known && length == width_before && cycle - write_last <= 40;
    endfunction

    function void expect_strobe(int c, longint accept_cycle, bit optional, int width);
      record[c].push_strobe(accept_cycle, optional, width);
    endfunction

    function void begin_stretch(int c, longint cycle);
      int low;
      int high;
      stretch_bounds(c, cycle, low, high);
      stretch_length[c] = 1;
      stretch_short[c]  = low;
      stretch_long[c]   = high;
      stretch_rise[c]   = cycle;
      rises[c]++;
      last_rise[c] = cycle;
      if (high == 1) end_stretch(c);
    endfunction

    function void end_stretch(int c);
      last_length[c] = stretch_length[c];
      full_stretches[c][stretch_length[c]]++;
      stretch_length[c] = 0;
    endfunction

    function void step(longint cycle, logic [CARRIERS-1:0] strobes);
      for (int c = 0; c < CARRIERS; c++) begin
        if (early_fall[c] != "") report_error(early_fall[c]);
        early_fall[c] = "";
        while (record[c].strobe_cycle.size() > 0) begin
          longint limit;
          limit = record[c].strobe_cycle[0] + (delay >= 0 ? delay : 24);
          if (cycle <= limit) break;
          if (!record[c].strobe_optional[0]) begin
            report_error($sformatf("carrier %0d frame strobe missing for the sample accepted in cycle %0d", c, record[c].strobe_cycle[0]));
          end
          record[c].pop_strobe();
        end

        // a stretch runs on, high in every cycle until its width
        if (stretch_length[c] > 0) begin
          if (strobes[c] === 1'b1) begin
            seen[c]++;
            stretch_length[c]++;
            if (stretch_length[c] == stretch_long[c]) end_stretch(c);
            continue;
          end
          // The ports drop at BIST entry in this cycle or the next, so the
          // error waits one cycle for rx_tready to fall.
          if (stretch_length[c] != stretch_short[c]) begin
            early_fall[c] = ($sformatf("carrier %0d frame strobe fell in cycle %0d after %0d of %0d cycles (rose in cycle %0d)",
                                   c, cycle, stretch_length[c], stretch_long[c], stretch_rise[c]));
          end
          end_stretch(c);
        end

        if (strobes[c] === 1'b1) begin
          seen[c]++;
          if (ignored[c]) begin
          end else if (record[c].strobe_cycle.size() == 0) begin
            report_error($sformatf("carrier %0d frame strobe in cycle %0d, none due", c, cycle));
          end else begin
            longint distance;
            distance = cycle - record[c].strobe_cycle[0];
            if (delay < 0 && distance >= 1 && distance <= 24) begin
              delay = int'(distance);
              report_note($sformatf("frame strobe %0d cycles after the accept of the last input sample", delay));
              begin_stretch(c, cycle);
              record[c].pop_strobe();
            end else if (distance == delay) begin
              begin_stretch(c, cycle);
              record[c].pop_strobe();
            end else begin
              report_error($sformatf("carrier %0d frame strobe in cycle %0d, %0d cycles after the accept in cycle %0d (delay %0d)",
                                     c, cycle, distance, record[c].strobe_cycle[0], delay));
            end
          end
        end else if (strobes[c] !== 1'b0) begin
          report_error($sformatf("frame_strobe[%0d] is unknown", c));
        end
      end
    endfunction
  endclass

endpackage
