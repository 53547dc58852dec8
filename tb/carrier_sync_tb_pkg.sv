// ----------------------------------------------------------------------------
// carrier_sync_tb_pkg.sv
// Stimulus and checkers of the testbench
// ----------------------------------------------------------------------------

package carrier_sync_tb_pkg;

  import carrier_sync_model_pkg::*;

  localparam int SLOT_STEP    = 4608;
  localparam int SLOT_MODULUS = 6875;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int     error_count;
  longint current_cycle;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40) $display("ERROR cycle %0d: %s", current_cycle, text);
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

  // ==========================================================================
  // Signal of one carrier
  // ==========================================================================

  class carrier_signal;
    random_source random;
    longint index;
    real    noise_rms;
    real    pss_rms;
    int     pss_root;
    longint pss_first;
    int     pss_period;
    int     pss_count;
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
      pss_rms       = 0.0;
      pss_root      = -1;
      pss_first     = 0;
      pss_period    = 1 << 30;
      pss_count     = -1;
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
      re = dc + noise_rms * random.gaussian();
      im = dc + noise_rms * random.gaussian();
      if (tone_rms > 0.0) begin
        re += tone_rms * $cos(2.0 * PI * tone_phase);
        im += tone_rms * $sin(2.0 * PI * tone_phase);
        tone_phase += tone_cycles;
        tone_phase -= $floor(tone_phase);
      end
      if (pss_root >= 0 && index >= pss_first) begin
        occurrence = (index - pss_first) / pss_period;
        offset     = (index - pss_first) % pss_period;
        if (offset < 1024 && (pss_count < 0 || occurrence < pss_count)) begin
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
    TRAFFIC_OVERDRIVE
  } traffic_mode_t;

  class traffic_source;
    random_source  random;
    carrier_signal signal [CARRIERS];
    traffic_mode_t mode;
    bit            paused [CARRIERS];
    bit            valid_pattern [SLOT_MODULUS];
    longint        pattern_start;
    int            order [$];
    int            run_max;
    int            overdrive_carrier;
    int            tag_error_period;
    int            tag_errors_sent;
    int            review_position;
    int            review_plan [$];
    bit            stop_at_boundary;
    bit            at_boundary;

    function new(int unsigned seed);
      random = new(seed);
      for (int c = 0; c < CARRIERS; c++) begin
        signal[c] = new(seed * 7 + 101 * (c + 1));
        paused[c] = 0;
      end
      mode              = TRAFFIC_OFF;
      pattern_start     = 0;
      run_max           = 16;
      overdrive_carrier = 0;
      tag_error_period  = 0;
      tag_errors_sent   = 0;
      review_position   = 0;
      stop_at_boundary  = 0;
      at_boundary       = 1;
      build_pattern();
    endfunction

    // 4,608 offers in 6,875 cycles, in bursts of 1 to 24 back to back
    function void build_pattern();
      int bursts [$];
      int total;
      int gap_before;
      int place;
      longint sum;
      total = 0;
      while (total < SLOT_STEP) begin
        int length;
        length = random.range(1, 24);
        if (total + length > SLOT_STEP) length = SLOT_STEP - total;
        bursts.push_back(length);
        total += length;
      end
      for (int i = 0; i < SLOT_MODULUS; i++) valid_pattern[i] = 0;
      place = 0;
      sum   = 0;
      gap_before = 0;
      foreach (bursts[i]) begin
        int gap;
        longint next_sum;
        next_sum = sum + bursts[i];
        gap = int'((next_sum * (SLOT_MODULUS - SLOT_STEP)) / SLOT_STEP - (sum * (SLOT_MODULUS - SLOT_STEP)) / SLOT_STEP);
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
    // a count of 15, and the rest of the 286 cycles restores that count.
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
      for (int k = 0; k < 264; k++) begin
        if ((k + 1) * 170 / 264 > k * 170 / 264) review_plan.push_back(spread.pop_front());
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
      c    = -1;
      data = 0;
      tag  = 0;
      case (mode)
        TRAFFIC_NOMINAL: begin
          at_boundary = 1;
          if (!stop_at_boundary && valid_pattern[int'((cycle - pattern_start) % SLOT_MODULUS)]) c = next_carrier(-1);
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
        TRAFFIC_REVIEW_BURST: begin
          if (review_position == 0) begin
            at_boundary = 1;
            if (!stop_at_boundary) plan_review_round();
          end
          if (!stop_at_boundary || review_position != 0) begin
            at_boundary = 0;
            c = review_plan[review_position];
            review_position = (review_position + 1) % 286;
          end
        end
        default: at_boundary = 1;
      endcase
      if (c >= 0 && paused[c]) c = -1;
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

  function automatic bit is_slot(longint offset);
    if (offset < 0) return 0;
    return (SLOT_STEP * (offset + 1)) / SLOT_MODULUS > (SLOT_STEP * offset) / SLOT_MODULUS;
  endfunction

  function automatic longint slot_index(longint offset);
    return (SLOT_STEP * (offset + 1)) / SLOT_MODULUS - 1;
  endfunction

  function automatic longint slot_offset(longint index);
    return (SLOT_MODULUS * (index + 1) + SLOT_STEP - 1) / SLOT_STEP - 1;
  endfunction

  // Queues are kept in one object a carrier, since an element of an
  // array of queues is copied when a method changes it.
  class carrier_record;
    logic [31:0] expected_word   [$];
    bit          droppable       [$];
    longint      write_cycle     [$];
    longint      transfer_cycle  [$];
    longint      strobe_cycle    [$];
    bit          strobe_optional [$];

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
    endfunction

    function void push_strobe(longint cycle, bit optional);
      strobe_cycle.push_back(cycle);
      strobe_optional.push_back(optional);
    endfunction

    function void pop_strobe();
      void'(strobe_cycle.pop_front());
      void'(strobe_optional.pop_front());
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

    // slot phase
    bit          running;
    bit          locked;
    bit          broken;
    longint      start_cycle;
    longint      slot_base;
    longint      candidates [$];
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
    longint      window_start;
    longint      transfers_total;
    longint      words_checked;

    function new();
      for (int c = 0; c < CARRIERS; c++) record[c] = new();
      fill_target = 64;
      for (int c = 0; c < CARRIERS; c++) check_data[c] = 1;
      latency_low      = 3;
      latency_high     = 12;
      prime_delay_low  = 3;
      prime_delay_high = 24;
      transfers_total  = 0;
      words_checked    = 0;
      clear();
    endfunction

    // datapath cleared: in-flight words are discarded
    function void clear();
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
      candidates.delete();
      log_cycle.delete();
      log_carrier.delete();
      log_tready.delete();
      log_tvalid.delete();
      owed_cycle.delete();
      owed_carrier.delete();
      backlog = 0;
      last_tready_low = -100;
      tready_high_since = 0;
    endfunction

    // the datapath runs again from cycle ready_cycle (rx_tready rose)
    function void start(longint ready_cycle);
      clear();
      running     = 1;
      start_cycle = ready_cycle;
      for (longint d = ready_cycle - 16; d <= ready_cycle + 32; d++) candidates.push_back(d);
    endfunction

    // resampler outputs of a sample accepted in accept_cycle
    function void add_outputs(int c, longint accept_cycle, int count, logic [31:0] words [2]);
      for (int k = 0; k < count; k++) begin
        longint written;
        written = accept_cycle + 16 + k;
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

    function int transferred_by(int c, longint cycle);
      int count;
      count = 0;
      foreach (record[c].transfer_cycle[i]) if (record[c].transfer_cycle[i] <= cycle) count++;
      return count;
    endfunction

    // bounds of the fill level seen by a register read between two cycles
    function void fill_bounds(int c, longint first, longint last, output int low, output int high);
      low  = written_by(c, first) - transferred_by(c, last + latency_high);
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

    function void priming_timing(int c, longint nominal, longint index);
      longint reached;
      longint previous;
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
      if (index >= 6) begin
        previous = slot_base + slot_offset(index - 6);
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
      longint offset;
      int     slot_carrier;
      longint index;
      slot_carrier = -1;
      index = -1;
      offset = cycle - slot_base;
      if (!tready) last_tready_low = cycle;
      if (is_slot(offset)) begin
        index = slot_index(offset);
        slot_carrier = int'(index % CARRIERS);
        if (primed[slot_carrier]) begin
          owed_cycle.push_back(cycle);
          owed_carrier.push_back(slot_carrier);
          slot_carrier = -1;
        end
      end
      if (transfer) begin
        if (owed_cycle.size() > 0 && owed_carrier[0] == carrier) begin
          served_timing(carrier, owed_cycle[0]);
          void'(owed_cycle.pop_front());
          void'(owed_carrier.pop_front());
        end else if (owed_cycle.size() == 0 && slot_carrier == carrier) begin
          priming_timing(carrier, cycle, index);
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

    // one cycle of the transmit port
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
      if (!running || broken) begin
        if (transfer) sent[carrier]++;
        return;
      end
      if (!locked) begin
        log_cycle.push_back(cycle);
        log_carrier.push_back(transfer ? carrier : -1);
        log_tready.push_back(tready);
        log_tvalid.push_back(tvalid);
        if (transfer) begin
          longint kept [$];
          foreach (candidates[i]) begin
            longint offset;
            offset = cycle - candidates[i];
            if (is_slot(offset) && slot_index(offset) % CARRIERS == carrier) kept.push_back(candidates[i]);
          end
          candidates = kept;
          sent[carrier]++;
          if (candidates.size() == 0) begin
            report_error($sformatf("carrier %0d sent in cycle %0d, which fits no slot phase", carrier, cycle));
            broken = 1;
            return;
          end
          if (candidates.size() == 1) replay();
        end
        return;
      end
      strict_cycle(cycle, tvalid, tready, transfer, carrier);
      if (transfer) sent[carrier]++;
    endfunction

    // the phase is known: check the cycles seen so far
    function void replay();
      int count [CARRIERS];
      locked    = 1;
      slot_base = candidates[0];
      for (int c = 0; c < CARRIERS; c++) begin
        count[c] = sent[c];
        sent[c]  = 0;
      end
      foreach (log_cycle[i]) begin
        strict_cycle(log_cycle[i], log_tvalid[i], log_tready[i], log_carrier[i] >= 0, log_carrier[i]);
        if (log_carrier[i] >= 0) sent[log_carrier[i]]++;
      end
      for (int c = 0; c < CARRIERS; c++) begin
        if (count[c] != sent[c]) report_error("transmit replay lost count");
      end
      log_cycle.delete();
      log_carrier.delete();
      log_tready.delete();
      log_tvalid.delete();
    endfunction

    function int pending(int c);
      return record[c].expected_word.size();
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

    function new();
      delay = -1;
      for (int c = 0; c < CARRIERS; c++) begin
        record[c] = new();
        seen[c]   = 0;
      end
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < CARRIERS; c++) begin
        record[c].clear_strobes();
        ignored[c] = 0;
      end
    endfunction

    function void expect_strobe(int c, longint accept_cycle, bit optional);
      record[c].push_strobe(accept_cycle, optional);
    endfunction

    function void step(longint cycle, logic [CARRIERS-1:0] strobes);
      for (int c = 0; c < CARRIERS; c++) begin
        while (record[c].strobe_cycle.size() > 0) begin
          longint limit;
          limit = record[c].strobe_cycle[0] + (delay >= 0 ? delay : 24);
          if (cycle <= limit) break;
          if (!record[c].strobe_optional[0]) begin
            report_error($sformatf("carrier %0d frame strobe missing for the sample accepted in cycle %0d", c, record[c].strobe_cycle[0]));
          end
          record[c].pop_strobe();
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
              record[c].pop_strobe();
            end else if (distance == delay) begin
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
