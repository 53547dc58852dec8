// ----------------------------------------------------------------------------
// pss_correlator.sv
// PSS matched filters over the correlation buffers
// ----------------------------------------------------------------------------

module pss_correlator #(
  parameter int TAPS_PER_CYCLE = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               test_enable,

  input  logic [7:0]         threshold,

  // decimated samples
  input  logic               dec_valid,
  input  logic [2:0]         dec_carrier,
  input  logic signed [7:0]  dec_i,
  input  logic signed [7:0]  dec_q,

  // correlation buffers u_corr_buffer_0 to _3, macro m in bits [32m+31:32m]
  output logic [3:0]         buf_a_men,
  output logic [3:0]         buf_a_wen,
  output logic [4*8-1:0]     buf_a_addr,
  output logic [4*32-1:0]    buf_a_din,
  output logic [4*32-1:0]    buf_a_bm,
  output logic [3:0]         buf_b_men,
  output logic [3:0]         buf_b_ren,
  output logic [4*8-1:0]     buf_b_addr,
  input  logic [4*32-1:0]    buf_b_rdata,

  // one result for each sweep, root r in the slice r
  output logic               result_valid,
  output logic [2:0]         result_carrier,
  output logic [3*30-1:0]    result_metric,
  output logic [3*32-1:0]    result_freq_error,
  output logic [21:0]        result_energy,
  output logic [2:0]         result_detect,

  // one-cycle pulse for a decimated sample lost to a full queue
  output logic               queue_overflow
);

  import carrier_sync_pkg::CARRIERS;
  import carrier_sync_pkg::ROOTS;
  import sync_tables_pkg::PSS_REAL_NEGATIVE;
  import sync_tables_pkg::PSS_IMAG_NEGATIVE;

  localparam int TAPS        = TAPS_PER_CYCLE;
  localparam int BLOCKS      = 64 / TAPS;
  localparam int ROW_CYCLES  = 8 / TAPS;
  localparam int COUNT_BITS  = $clog2(BLOCKS);
  localparam int TREE_BITS   = 9 + $clog2(TAPS);
  localparam int HALF_BITS   = 14;
  localparam int WORD_BITS   = 15;
  localparam int QUEUE_DEPTH = 8;

  localparam logic [COUNT_BITS-1:0] LAST_BLOCK   = COUNT_BITS'(BLOCKS - 1);
  localparam logic [COUNT_BITS-1:0] SECOND_HALF  = COUNT_BITS'(BLOCKS / 2);
  localparam logic [COUNT_BITS-1:0] FIRST_WRAP   = COUNT_BITS'(BLOCKS - ROW_CYCLES);

  // --------------------------------------------------------------------------
  // Queue of decimated samples
  // --------------------------------------------------------------------------

  logic [18:0]  queue_entry [QUEUE_DEPTH];
  logic [2:0]   queue_head;
  logic [2:0]   queue_tail;
  logic [3:0]   queue_count;
  logic [4:0]   queue_waiting;
  logic         queue_push;
  logic         queue_pop;

  logic [2:0]   head_carrier;
  logic [7:0]   head_i;
  logic [7:0]   head_q;

  logic         pending_valid;
  logic [2:0]   pending_carrier;
  logic [5:0]   pending_pointer;

  // The entry that is written and waits for its sweep still counts.
  assign queue_waiting = {1'b0, queue_count} + {4'd0, pending_valid};
  assign queue_push    = dec_valid && (queue_waiting < 5'd8);

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [18:0] entry_value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && (queue_tail == 3'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {dec_carrier, dec_q, dec_i};
    end

    assign queue_entry[entry] = entry_value;
  end

  assign {head_carrier, head_q, head_i} = queue_entry[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
      queue_overflow <= 1'b0;
    end else if (clear) begin
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
      queue_overflow <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count    <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
      queue_overflow <= dec_valid && !queue_push;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer write
  // --------------------------------------------------------------------------

  logic [5:0]  write_pointer [CARRIERS];
  logic [5:0]  head_pointer;
  logic [5:0]  next_pointer;
  logic        sweep_start;

  logic [3:0]  write_enable;
  logic [7:0]  write_address;
  logic [15:0] write_sample;
  logic        write_half;
  logic        write_clk;

  always_comb begin
    head_pointer = 6'd63;
    for (int c = 0; c < CARRIERS; c++) begin
      if (head_carrier == 3'(c)) begin
        head_pointer = write_pointer[c];
      end
    end
  end

  assign next_pointer = head_pointer + 6'd1;

  // A write of the carrier whose sweep starts now would hit the row that the
  // sweep reads first, so it waits one cycle.
  assign queue_pop = (queue_count != 4'd0)
                  && (!pending_valid || (sweep_start && (head_carrier != pending_carrier)));

  for (genvar c = 0; c < CARRIERS; c++) begin : g_pointer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[c] <= 6'd63;
      end else if (clear) begin
        write_pointer[c] <= 6'd63;
      end else if (queue_pop && (head_carrier == 3'(c))) begin
        write_pointer[c] <= next_pointer;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else if (clear) begin
      write_enable <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        write_enable[m] <= queue_pop && (next_pointer[2:1] == 2'(m));
      end
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= {2'b00, head_carrier, next_pointer[5:3]};
    write_sample  <= {head_q, head_i};
    write_half    <= next_pointer[0];
  end

  assign buf_a_men  = write_enable;
  assign buf_a_wen  = write_enable;
  assign buf_a_addr = {4{write_address}};
  assign buf_a_din  = {8{write_sample}};
  assign buf_a_bm   = {4{{16{write_half}}, {16{~write_half}}}};

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  logic                  sweep_active;
  logic [COUNT_BITS-1:0] sweep_count;
  logic [2:0]            sweep_carrier;
  logic [2:0]            sweep_offset;
  logic [5:0]            oldest_next;
  logic                  read_enable;
  logic [2:0]            read_row;
  logic                  read_next;

  assign sweep_start = pending_valid && (!sweep_active || (sweep_count == LAST_BLOCK));
  assign oldest_next = pending_pointer + 6'd1;

  // At four taps a row feeds two cycles, so rows are read every other cycle.
  assign read_next = (ROW_CYCLES == 1) || sweep_count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (clear) begin
      pending_valid <= 1'b0;
    end else if (queue_pop) begin
      pending_valid <= 1'b1;
    end else if (sweep_start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge write_clk) begin
    pending_carrier <= head_carrier;
    pending_pointer <= next_pointer;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active  <= 1'b0;
      sweep_count   <= '0;
      sweep_carrier <= '0;
      sweep_offset  <= '0;
      read_enable   <= 1'b0;
      read_row      <= '0;
    end else if (clear) begin
      sweep_active  <= 1'b0;
      sweep_count   <= '0;
      read_enable   <= 1'b0;
    end else if (sweep_start) begin
      sweep_active  <= 1'b1;
      sweep_count   <= '0;
      sweep_carrier <= pending_carrier;
      sweep_offset  <= oldest_next[2:0];
      read_enable   <= 1'b1;
      read_row      <= oldest_next[5:3];
    end else if (sweep_active) begin
      sweep_count   <= sweep_count + 1'b1;
      sweep_active  <= sweep_count != LAST_BLOCK;
      read_enable   <= (sweep_count != LAST_BLOCK) && read_next;
      if (read_next) begin
        read_row    <= read_row + 3'd1;
      end
    end
  end

  assign buf_b_men  = {4{read_enable}};
  assign buf_b_ren  = {4{read_enable}};
  assign buf_b_addr = {4{2'b00, sweep_carrier, read_row}};

  // --------------------------------------------------------------------------
  // Row alignment
  // --------------------------------------------------------------------------

  // Read data comes two cycles after the read. A row is kept while the next
  // one arrives, and the sweep's first row is kept for its last block, so
  // that each block holds TAPS samples of consecutive coefficient index.

  logic [ROW_CYCLES:0]    read_delay;
  logic [ROW_CYCLES:0]    first_delay;
  logic                   previous_enable;
  logic                   first_enable;
  logic                   previous_clk;
  logic                   first_clk;
  logic [127:0]           previous_row;
  logic [111:0]           first_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay  <= '0;
      first_delay <= '0;
    end else if (clear) begin
      read_delay  <= '0;
      first_delay <= '0;
    end else begin
      read_delay  <= {read_delay[ROW_CYCLES-1:0], read_enable};
      first_delay <= {first_delay[ROW_CYCLES-1:0], read_enable && (sweep_count == '0)};
    end
  end

  assign previous_enable = read_delay[ROW_CYCLES];
  assign first_enable    = first_delay[ROW_CYCLES];

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (previous_enable),
    .test_enable (test_enable),
    .gated_clk   (previous_clk)
  );

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_row <= buf_b_rdata;
  end

  always_ff @(posedge first_clk) begin
    first_row <= buf_b_rdata[111:0];
  end

  // block sequence
  logic                  block_active;
  logic [COUNT_BITS-1:0] block_count;
  logic [2:0]            block_offset;
  logic [2:0]            block_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_active  <= 1'b0;
      block_count   <= '0;
      block_offset  <= '0;
      block_carrier <= '0;
    end else if (clear) begin
      block_active  <= 1'b0;
      block_count   <= '0;
    end else if (first_enable) begin
      block_active  <= 1'b1;
      block_count   <= '0;
      block_offset  <= sweep_offset;
      block_carrier <= sweep_carrier;
    end else if (block_active) begin
      block_count   <= block_count + 1'b1;
      block_active  <= block_count != LAST_BLOCK;
    end
  end

  // window select
  logic [3:0]         window_shift;
  logic [111:0]       window_upper;
  logic [239:0]       window;
  logic [16*TAPS-1:0] window_shifted;

  logic                  align_valid;
  logic [COUNT_BITS-1:0] align_block;
  logic [2:0]            align_carrier;
  logic [16*TAPS-1:0]    aligned;
  logic                  align_clk;

  always_comb begin
    window_shift = {1'b0, block_offset};
    if (ROW_CYCLES > 1) begin
      window_shift = window_shift + (block_count[0] ? 4'(TAPS) : 4'd0);
    end
  end

  assign window_upper   = (block_count >= FIRST_WRAP) ? first_row : buf_b_rdata[111:0];
  assign window         = {window_upper, previous_row};
  assign window_shifted = (16*TAPS)'(window >> {window_shift, 4'b0000});

  clock_gate u_align_gate (
    .clk         (clk),
    .enable      (block_active),
    .test_enable (test_enable),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    aligned       <= window_shifted;
    align_block   <= block_count;
    align_carrier <= block_carrier;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else if (clear) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= block_active;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes and adder trees
  // --------------------------------------------------------------------------

  // With c = a + jb, the term h conj(c) equals (1 - j) h j^k, where k follows
  // from the two sign bits. Each lane therefore adds one rail of the sample,
  // negated or not, into X and the other into Y, and the factor (1 - j) is
  // applied to the sums at the end. A negation is an inversion here and its
  // carry joins the tree.

  logic signed [TREE_BITS-1:0] tree_x_next [ROOTS];
  logic signed [TREE_BITS-1:0] tree_y_next [ROOTS];
  logic [15:0]                 square_next;

  always_comb begin
    for (int r = 0; r < ROOTS; r++) begin
      tree_x_next[r] = '0;
      tree_y_next[r] = '0;
      for (int i = 0; i < TAPS; i++) begin
        logic [5:0]                  index;
        logic                        real_negative;
        logic                        imag_negative;
        logic signed [7:0]           sample_i;
        logic signed [7:0]           sample_q;
        logic signed [TREE_BITS-1:0] rail_x;
        logic signed [TREE_BITS-1:0] rail_y;

        index         = 6'(TAPS * align_block) + 6'(i);
        real_negative = PSS_REAL_NEGATIVE[r][index];
        imag_negative = PSS_IMAG_NEGATIVE[r][index];
        sample_i      = aligned[16*i +: 8];
        sample_q      = aligned[16*i+8 +: 8];
        rail_x        = (real_negative ^ imag_negative) ? TREE_BITS'(sample_q) : TREE_BITS'(sample_i);
        rail_y        = (real_negative ^ imag_negative) ? TREE_BITS'(sample_i) : TREE_BITS'(sample_q);

        tree_x_next[r] = tree_x_next[r] + (rail_x ^ {TREE_BITS{imag_negative}})
                       + TREE_BITS'(imag_negative);
        tree_y_next[r] = tree_y_next[r] + (rail_y ^ {TREE_BITS{real_negative}})
                       + TREE_BITS'(real_negative);
      end
    end
  end

  // energy of the oldest and the newest sample
  always_comb begin
    logic signed [7:0]  energy_i;
    logic signed [7:0]  energy_q;
    logic signed [15:0] square_i;
    logic signed [15:0] square_q;

    if (align_block == '0) begin
      energy_i = aligned[7:0];
      energy_q = aligned[15:8];
    end else begin
      energy_i = aligned[16*(TAPS-1) +: 8];
      energy_q = aligned[16*(TAPS-1)+8 +: 8];
    end
    square_i    = energy_i * energy_i;
    square_q    = energy_q * energy_q;
    square_next = 16'(square_i) + 16'(square_q);
  end

  logic                        tree_valid;
  logic [COUNT_BITS-1:0]       tree_block;
  logic [2:0]                  tree_carrier;
  logic signed [TREE_BITS-1:0] tree_x [ROOTS];
  logic signed [TREE_BITS-1:0] tree_y [ROOTS];
  logic [15:0]                 tree_square;
  logic                        tree_clk;

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (align_valid),
    .test_enable (test_enable),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_x       <= tree_x_next;
    tree_y       <= tree_y_next;
    tree_square  <= square_next;
    tree_block   <= align_block;
    tree_carrier <= align_carrier;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else if (clear) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= align_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Half sums
  // --------------------------------------------------------------------------

  logic signed [HALF_BITS-1:0] sum_x [ROOTS];
  logic signed [HALF_BITS-1:0] sum_y [ROOTS];
  logic signed [HALF_BITS-1:0] accumulator_x [ROOTS];
  logic signed [HALF_BITS-1:0] accumulator_y [ROOTS];
  logic signed [HALF_BITS-1:0] first_half_x [ROOTS];
  logic signed [HALF_BITS-1:0] first_half_y [ROOTS];
  logic                        half_start;
  logic                        half_end;
  logic                        snapshot;
  logic                        accumulator_clk;
  logic                        half_clk;

  assign half_start = (tree_block == '0) || (tree_block == SECOND_HALF);
  assign half_end   = tree_valid && (tree_block == SECOND_HALF);
  assign snapshot   = tree_valid && (tree_block == LAST_BLOCK);

  always_comb begin
    for (int r = 0; r < ROOTS; r++) begin
      sum_x[r] = (half_start ? '0 : accumulator_x[r]) + HALF_BITS'(tree_x[r]);
      sum_y[r] = (half_start ? '0 : accumulator_y[r]) + HALF_BITS'(tree_y[r]);
    end
  end

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (tree_valid),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (half_end),
    .test_enable (test_enable),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_x <= sum_x;
    accumulator_y <= sum_y;
  end

  always_ff @(posedge half_clk) begin
    first_half_x <= accumulator_x;
    first_half_y <= accumulator_y;
  end

  // --------------------------------------------------------------------------
  // Running energy
  // --------------------------------------------------------------------------

  // Each carrier keeps the energy of its history without the oldest sample.
  // A sweep adds the newest sample to give its energy, and takes off its own
  // oldest sample, which the carrier's next write replaces.

  logic [15:0] oldest_square;
  logic [21:0] carrier_remaining [CARRIERS];
  logic [21:0] remaining_before;
  logic [21:0] energy_next;
  logic [21:0] remaining_next;
  logic [21:0] square_change;
  logic        oldest_clk;

  clock_gate u_oldest_gate (
    .clk         (clk),
    .enable      (tree_valid && (tree_block == '0)),
    .test_enable (test_enable),
    .gated_clk   (oldest_clk)
  );

  always_ff @(posedge oldest_clk) begin
    oldest_square <= tree_square;
  end

  always_comb begin
    remaining_before = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (tree_carrier == 3'(c)) begin
        remaining_before = carrier_remaining[c];
      end
    end
  end

  assign square_change  = 22'(tree_square) - 22'(oldest_square);
  assign energy_next    = remaining_before + 22'(tree_square);
  assign remaining_next = remaining_before + square_change;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_energy
    logic        energy_clk;
    logic [21:0] remaining;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || (snapshot && (tree_carrier == 3'(c)))),
      .test_enable (test_enable),
      .gated_clk   (energy_clk)
    );

    always_ff @(posedge energy_clk or negedge rst_n) begin
      if (!rst_n) begin
        remaining <= '0;
      end else if (clear) begin
        remaining <= '0;
      end else begin
        remaining <= remaining_next;
      end
    end

    assign carrier_remaining[c] = remaining;
  end

  // --------------------------------------------------------------------------
  // Finalization
  // --------------------------------------------------------------------------

  // With the factor (1 - j) taken out of both half sums,
  // metric = 2 (Xc^2 + Yc^2) with Xc = X1 + X2, Yc = Y1 + Y2, and
  // freq_error = 2 (X1 Y2 - Y1 X2). Seven results of two products each are
  // made per sweep: threshold times energy, then metric and frequency error
  // of each root. Eight taps use two multipliers, four taps one.

  localparam int MULTIPLIERS = TAPS / 4;
  localparam int LAST_SLOT   = 2 * (2 * ROOTS + 1) / MULTIPLIERS - 1;
  localparam int LAST_RESULT = 2 * ROOTS;

  logic signed [HALF_BITS-1:0] final_x1 [ROOTS];
  logic signed [HALF_BITS-1:0] final_y1 [ROOTS];
  logic signed [HALF_BITS-1:0] final_x2 [ROOTS];
  logic signed [HALF_BITS-1:0] final_y2 [ROOTS];
  logic [21:0]                 final_energy;
  logic [2:0]                  final_carrier;
  logic                        final_clk;

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (test_enable),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_x1      <= first_half_x;
    final_y1      <= first_half_y;
    final_x2      <= sum_x;
    final_y2      <= sum_y;
    final_energy  <= energy_next;
    final_carrier <= tree_carrier;
  end

  // slot sequence
  logic       slot_active;
  logic [3:0] slot;
  logic [2:0] slot_result;
  logic       slot_part;
  logic [1:0] slot_root;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot        <= '0;
    end else if (clear) begin
      slot_active <= 1'b0;
      slot        <= '0;
    end else if (snapshot) begin
      slot_active <= 1'b1;
      slot        <= '0;
    end else if (slot_active) begin
      slot_active <= slot != 4'(LAST_SLOT);
      slot        <= slot + 4'd1;
    end
  end

  assign slot_result = (MULTIPLIERS == 2) ? slot[2:0] : slot[3:1];
  assign slot_part   = (MULTIPLIERS == 1) && slot[0];
  assign slot_root   = 2'((slot_result - 3'd1) >> 1);

  // operand select
  logic signed [WORD_BITS-1:0] pair_a [2];
  logic signed [WORD_BITS-1:0] pair_b [2];

  always_comb begin
    logic signed [HALF_BITS-1:0] x1;
    logic signed [HALF_BITS-1:0] y1;
    logic signed [HALF_BITS-1:0] x2;
    logic signed [HALF_BITS-1:0] y2;
    logic signed [WORD_BITS-1:0] full_x;
    logic signed [WORD_BITS-1:0] full_y;

    x1 = final_x1[0];
    y1 = final_y1[0];
    x2 = final_x2[0];
    y2 = final_y2[0];
    for (int r = 1; r < ROOTS; r++) begin
      if (slot_root == 2'(r)) begin
        x1 = final_x1[r];
        y1 = final_y1[r];
        x2 = final_x2[r];
        y2 = final_y2[r];
      end
    end
    full_x = WORD_BITS'(x1) + WORD_BITS'(x2);
    full_y = WORD_BITS'(y1) + WORD_BITS'(y2);

    if (slot_result == 3'd0) begin
      pair_a[0] = WORD_BITS'(final_energy[10:0]);
      pair_b[0] = WORD_BITS'(threshold);
      pair_a[1] = WORD_BITS'(final_energy[21:11]);
      pair_b[1] = WORD_BITS'(threshold);
    end else if (slot_result[0]) begin
      pair_a[0] = full_x;
      pair_b[0] = full_x;
      pair_a[1] = full_y;
      pair_b[1] = full_y;
    end else begin
      pair_a[0] = WORD_BITS'(x1);
      pair_b[0] = WORD_BITS'(y2);
      pair_a[1] = WORD_BITS'(y1);
      pair_b[1] = WORD_BITS'(x2);
    end
  end

  logic                        operand_valid;
  logic [2:0]                  operand_result;
  logic                        operand_part;
  logic signed [WORD_BITS-1:0] operand_a [MULTIPLIERS];
  logic signed [WORD_BITS-1:0] operand_b [MULTIPLIERS];
  logic                        operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (slot_active),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_result <= slot_result;
    operand_part   <= slot_part;
    for (int u = 0; u < MULTIPLIERS; u++) begin
      operand_a[u] <= (u == 1 || slot_part) ? pair_a[1] : pair_a[0];
      operand_b[u] <= (u == 1 || slot_part) ? pair_b[1] : pair_b[0];
    end
  end

  // partial products, the multiplier split at bit 7
  logic                        product_valid;
  logic [2:0]                  product_result;
  logic                        product_part;
  logic signed [22:0]          product_low [MULTIPLIERS];
  logic signed [22:0]          product_high [MULTIPLIERS];
  logic signed [30:0]          product [MULTIPLIERS];
  logic                        product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_result <= operand_result;
    product_part   <= operand_part;
    for (int u = 0; u < MULTIPLIERS; u++) begin
      product_low[u]  <= operand_a[u] * $signed({1'b0, operand_b[u][6:0]});
      product_high[u] <= operand_a[u] * $signed(operand_b[u][14:7]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else if (clear) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= slot_active;
      product_valid <= operand_valid;
    end
  end

  always_comb begin
    for (int u = 0; u < MULTIPLIERS; u++) begin
      product[u] = 31'(product_low[u]) + (31'(product_high[u]) <<< 7);
    end
  end

  // products combined
  logic signed [30:0] product_first;
  logic signed [30:0] product_second;
  logic signed [30:0] combined;
  logic               combined_valid;

  if (MULTIPLIERS == 2) begin : g_pair
    assign product_first  = product[0];
    assign product_second = product[1];
  end else begin : g_single
    logic               hold_clk;
    logic signed [30:0] held;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (product_valid && !product_part),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held <= product[0];
    end

    assign product_first  = held;
    assign product_second = product[0];
  end

  assign combined_valid = product_valid && ((MULTIPLIERS == 2) || product_part);

  always_comb begin
    if (product_result == 3'd0) begin
      combined = product_first + (product_second <<< 11);
    end else if (product_result[0]) begin
      combined = product_first + product_second;
    end else begin
      combined = product_first - product_second;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic [29:0] threshold_energy;
  logic        threshold_clk;
  logic        result_last;
  logic        info_clk;

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (combined_valid && (product_result == 3'd0)),
    .test_enable (test_enable),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold_energy <= combined[29:0];
  end

  for (genvar r = 0; r < ROOTS; r++) begin : g_result
    logic        metric_clk;
    logic        error_clk;
    logic [29:0] metric;
    logic [31:0] error;

    clock_gate u_metric_gate (
      .clk         (clk),
      .enable      (combined_valid && (product_result == 3'(2*r+1))),
      .test_enable (test_enable),
      .gated_clk   (metric_clk)
    );

    clock_gate u_error_gate (
      .clk         (clk),
      .enable      (combined_valid && (product_result == 3'(2*r+2))),
      .test_enable (test_enable),
      .gated_clk   (error_clk)
    );

    always_ff @(posedge metric_clk) begin
      metric <= {combined[28:0], 1'b0};
    end

    always_ff @(posedge error_clk) begin
      error <= {combined[30:0], 1'b0};
    end

    assign result_metric[30*r +: 30]     = metric;
    assign result_freq_error[32*r +: 32] = error;
  end

  // Energy and carrier are taken while the snapshot still holds them, after
  // the previous result has been presented.
  clock_gate u_info_gate (
    .clk         (clk),
    .enable      (slot_active && (slot == 4'(LAST_SLOT))),
    .test_enable (test_enable),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    result_energy  <= final_energy;
    result_carrier <= final_carrier;
  end

  assign result_last = combined_valid && (product_result == 3'(LAST_RESULT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      result_detect <= '0;
    end else if (clear) begin
      result_valid  <= 1'b0;
    end else begin
      result_valid <= result_last;
      if (result_last) begin
        for (int r = 0; r < ROOTS; r++) begin
          result_detect[r] <= {result_metric[30*r +: 30], 1'b0} > {1'b0, threshold_energy};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer hazards
  // --------------------------------------------------------------------------

  // rows of the running sweep that port B has read so far
  logic [7:0] rows_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_read <= '0;
    end else if (sweep_start) begin
      rows_read <= '0;
    end else if (read_enable) begin
      rows_read[read_row] <= 1'b1;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_hazard
    assert property (@(posedge clk)
      (write_enable[m] && read_enable) |-> (write_address != buf_b_addr[8*m +: 8]));
  end

  assert property (@(posedge clk)
    ((write_enable != '0) && sweep_active && (write_address[5:3] == sweep_carrier))
      |-> rows_read[write_address[2:0]]);

endmodule
