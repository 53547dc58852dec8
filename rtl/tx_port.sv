// ----------------------------------------------------------------------------
// tx_port.sv
// Transmit slot generator and AXI4-Stream master
// ----------------------------------------------------------------------------

module tx_port (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            func_enable,
  input  logic            test_enable,

  // stop ahead of a BIST entry, done once no word is presented
  input  logic            stop,
  output logic            stop_done,

  input  logic [7:0]      fill_target,
  input  logic [12:0]     slot_period,

  // elastic FIFOs, read data two cycles after rd_en
  input  logic [6*9-1:0]  fifo_fill,
  output logic [5:0]      fifo_rd_en,
  input  logic [6*32-1:0] fifo_rd_data,

  // transmit stream
  output logic            tx_tvalid,
  input  logic            tx_tready,
  output logic [31:0]     tx_tdata,
  output logic [2:0]      tx_tuser,

  // status
  output logic [5:0]      primed,
  output logic [5:0]      underflow
);

  localparam logic [13:0] SLOT_STEP   = 14'd4608;
  localparam int          QUEUE_DEPTH = 4;
  localparam logic [3:0]  OWED_LIMIT  = 4'd15;

  logic        halt;
  logic [12:0] slot_phase;
  logic [13:0] slot_sum;
  logic        slot_due;
  logic [3:0]  owed;
  logic        owing;
  logic        slot_taken;
  logic [2:0]  head;
  logic [5:0]  fill_empty;
  logic        head_primed;
  logic        head_empty;
  logic        room;
  logic        serve;
  logic        serve_read;
  logic        serve_underflow;
  logic [5:0]  head_select;
  logic        read_valid;
  logic [2:0]  read_carrier;
  logic        stage1_valid;
  logic [2:0]  stage1_carrier;
  logic        stage2_valid;
  logic [2:0]  stage2_carrier;
  logic        arriving;
  logic [31:0] arriving_data;
  logic [2:0]  queue_count;
  logic [2:0]  occupancy;
  logic [2:0]  push_position;
  logic        pop;

  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [31:0]            queue_data [QUEUE_DEPTH];
  logic [2:0]             queue_carrier [QUEUE_DEPTH];

  // The port stops with the datapath, and every queue and count restarts
  // from its clear value.
  assign halt = clear | ~func_enable;

  // Slot accumulator. A period of 4,608 or less makes a slot in every cycle,
  // and the phase then wraps freely. A period written below the phase also
  // makes one in every cycle until the phase falls under it.
  assign slot_sum = {1'b0, slot_phase} + SLOT_STEP;
  assign slot_due = (slot_sum >= {1'b0, slot_period});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 13'd0;
    end else if (halt) begin
      slot_phase <= 13'd0;
    end else if (slot_due) begin
      slot_phase <= 13'(slot_sum - {1'b0, slot_period});
    end else begin
      slot_phase <= slot_sum[12:0];
    end
  end

  // Head slot state. A FIFO is judged empty by its fill alone, because two
  // slots of one carrier are six services apart and the fill has counted the
  // earlier read by then.
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      fill_empty[c]  = (fifo_fill[9*c +: 9] == 9'd0);
      head_select[c] = (head == 3'(c));
    end
  end

  assign head_primed = |(primed & head_select);
  assign head_empty  = |(fill_empty & head_select);

  // Each read owes a place in the output queue from its request until its
  // transfer. A transfer in this cycle frees its place for a new request.
  always_comb begin
    queue_count = 3'd0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_count = queue_count + {2'd0, queue_valid[i]};
    end
  end

  assign pop       = queue_valid[0] & tx_tready;
  assign occupancy = queue_count + {2'd0, read_valid} + {2'd0, stage1_valid} + {2'd0, stage2_valid};
  assign room      = (occupancy < 3'(QUEUE_DEPTH)) | pop;

  // Service of the oldest owed slot. A stop serves nothing, and the owed
  // slots that it leaves are cleared with the datapath after it.
  assign owing           = (owed != 4'd0) & ~stop;
  assign serve_read      = owing & head_primed & ~head_empty & room;
  assign serve_underflow = owing & head_primed & head_empty;
  assign serve           = owing & (~head_primed | head_empty | room);

  // Up to 15 slots are owed, besides those whose words are already read or
  // queued. A slot that finds 15 owed and none served is lost.
  assign slot_taken = slot_due & ((owed != OWED_LIMIT) | serve);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= 4'd0;
      head <= 3'd0;
    end else if (halt) begin
      owed <= 4'd0;
      head <= 3'd0;
    end else begin
      if (slot_taken && !serve) begin
        owed <= owed + 4'd1;
      end else if (!slot_taken && serve) begin
        owed <= owed - 4'd1;
      end
      if (serve) begin
        head <= (head == 3'd5) ? 3'd0 : head + 3'd1;
      end
    end
  end

  // priming and underflow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed    <= 6'd0;
      underflow <= 6'd0;
    end else if (halt) begin
      primed    <= 6'd0;
      underflow <= 6'd0;
    end else begin
      for (int c = 0; c < 6; c++) begin
        if (serve_underflow && head_select[c]) begin
          primed[c] <= 1'b0;
        end else if (fifo_fill[9*c +: 9] >= {1'b0, fill_target}) begin
          primed[c] <= 1'b1;
        end
      end
      underflow <= serve_underflow ? head_select : 6'd0;
    end
  end

  // read requests and data return
  assign read_valid = |fifo_rd_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_rd_en     <= 6'd0;
      read_carrier   <= 3'd0;
      stage1_valid   <= 1'b0;
      stage1_carrier <= 3'd0;
      stage2_valid   <= 1'b0;
      stage2_carrier <= 3'd0;
    end else if (halt) begin
      fifo_rd_en     <= 6'd0;
      stage1_valid   <= 1'b0;
      stage2_valid   <= 1'b0;
    end else begin
      fifo_rd_en     <= serve_read ? head_select : 6'd0;
      read_carrier   <= head;
      stage1_valid   <= read_valid;
      stage1_carrier <= read_carrier;
      stage2_valid   <= stage1_valid;
      stage2_carrier <= stage1_carrier;
    end
  end

  always_comb begin
    arriving_data = fifo_rd_data[31:0];
    for (int c = 1; c < 6; c++) begin
      if (stage2_carrier == 3'(c)) begin
        arriving_data = fifo_rd_data[32*c +: 32];
      end
    end
  end

  // Output queue, entry 0 drives the stream. In a stop, reads in flight
  // push nothing and the words behind entry 0 are dropped, so entry 0 stays
  // presented until its transfer and then the stream is idle.
  assign arriving      = stage2_valid & ~stop;
  assign push_position = queue_count - {2'd0, pop};
  assign stop_done     = ~queue_valid[0] | tx_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (halt) begin
      queue_valid <= '0;
    end else if (stop) begin
      queue_valid <= {{(QUEUE_DEPTH - 1){1'b0}}, queue_valid[0] & ~pop};
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (arriving && push_position == 3'(i)) begin
          queue_valid[i] <= 1'b1;
        end else if (pop) begin
          queue_valid[i] <= (i < QUEUE_DEPTH - 1) ? queue_valid[(i + 1) % QUEUE_DEPTH] : 1'b0;
        end
      end
    end
  end

  // Each entry is clocked by a push into it or a shift, and also by the reset,
  // so that a simulator that starts the reset low still resets it on an edge.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        push;
    logic        shift;
    logic        entry_clk;
    logic [31:0] entry_data;
    logic [2:0]  entry_carrier;

    assign push  = arriving && (push_position == 3'(i));
    assign shift = pop && (i < QUEUE_DEPTH - 1);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || push || shift),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data    <= 32'd0;
        entry_carrier <= 3'd0;
      end else begin
        entry_data    <= push ? arriving_data : queue_data[(i + 1) % QUEUE_DEPTH];
        entry_carrier <= push ? stage2_carrier : queue_carrier[(i + 1) % QUEUE_DEPTH];
      end
    end

    assign queue_data[i]    = entry_data;
    assign queue_carrier[i] = entry_carrier;
  end

  assign tx_tvalid = queue_valid[0];
  assign tx_tdata  = queue_data[0];
  assign tx_tuser  = queue_carrier[0];

  // credit rule
  queue_bound : assert property (@(posedge clk) disable iff (halt) stage2_valid |-> push_position < 3'(QUEUE_DEPTH));

  // stream rule, a presented word stays until its transfer
  word_kept : assert property (@(posedge clk) disable iff (!rst_n) tx_tvalid && !tx_tready |=> tx_tvalid && $stable(tx_tdata) && $stable(tx_tuser));

endmodule
