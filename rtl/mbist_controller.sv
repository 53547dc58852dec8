// ----------------------------------------------------------------------------
// mbist_controller.sv
// Memory clear, BIST sequencing and March C- on all ten macros
// ----------------------------------------------------------------------------

module mbist_controller (
  input  logic        clk,
  input  logic        rst_n,

  // from the port, synchronized here
  input  logic        mbist_en,

  // datapath control
  output logic        func_enable,
  output logic        clear,
  output logic        regs_ready,

  // transmit stop ahead of the entry
  output logic        tx_stop,
  input  logic        tx_stop_done,

  // to all ten macros in parallel
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_din,
  output logic        bist_compare,
  output logic [31:0] bist_expect,
  input  logic [9:0]  bist_mismatch,

  // results for the register file, kept until the next BIST or core reset
  output logic        bist_active,
  output logic        result_done,
  output logic        result_fail,
  output logic [9:0]  macro_fail,

  // result pins, held only while the request stays high
  output logic        mbist_done,
  output logic        mbist_fail
);

  // The memory clear and the test share one sequence: an idle cycle,
  // BIST_EN raised, an idle cycle, the operations, an idle cycle, BIST_EN
  // dropped and an idle cycle. The test flag selects March C- or the clear.
  typedef enum logic [3:0] {
    START,
    ENABLE,
    SETTLE,
    OPERATE,
    DRAIN,
    DONE,
    HOLD,
    DISABLE,
    FINISH,
    RUN,
    STOP
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       testing;
  logic       testing_next;
  logic [2:0] element;
  logic [2:0] element_next;
  logic       step;
  logic       step_next;
  logic [7:0] address;
  logic [7:0] address_next;
  logic       bist_request;
  logic       abort;
  logic       descending;
  logic       last_address;
  logic       last_operation;
  logic       entry;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_mbist_en_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (bist_request)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // March C- elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1)
  // down(r1,w0) up(r0)
  assign descending     = (element == 3'd3) || (element == 3'd4);
  assign last_address   = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_operation = !testing || (element == 3'd0) || (element == 3'd5) || step;

  // Leaving is possible once BIST_EN has been high for a cycle.
  assign abort = testing && !bist_request;

  // From the first cycle of a request in RUN, the transmit port stops. The
  // entry waits in STOP for as long as a presented word is not taken, and a
  // request that falls meanwhile no longer cancels it.
  assign tx_stop = (state == RUN && bist_request) || (state == STOP);

  assign entry = (tx_stop && tx_stop_done) || (state == FINISH && !testing && bist_request);

  always_comb begin
    state_next   = state;
    testing_next = testing;
    element_next = element;
    step_next    = step;
    address_next = address;

    case (state)
      START : begin
        state_next = ENABLE;
      end

      ENABLE : begin
        state_next = SETTLE;
      end

      SETTLE : begin
        if (abort) begin
          state_next = HOLD;
        end else begin
          state_next   = OPERATE;
          element_next = 3'd0;
          step_next    = 1'b0;
          address_next = 8'd0;
        end
      end

      OPERATE : begin
        if (abort) begin
          state_next = HOLD;
        end else if (!last_operation) begin
          step_next = 1'b1;
        end else if (!last_address) begin
          step_next    = 1'b0;
          address_next = descending ? address - 8'd1 : address + 8'd1;
        end else if (testing && element != 3'd5) begin
          step_next    = 1'b0;
          element_next = element + 3'd1;
          address_next = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else if (testing) begin
          state_next   = DRAIN;
          address_next = 8'd0;
        end else begin
          state_next = HOLD;
        end
      end

      // The last read is compared one cycle later and flagged at least one
      // more on. A third cycle leaves room for a register behind the macro
      // output in the compare.
      DRAIN : begin
        if (abort) begin
          state_next = HOLD;
        end else if (address == 8'd2) begin
          state_next = DONE;
        end else begin
          address_next = address + 8'd1;
        end
      end

      DONE : begin
        if (abort) begin
          state_next = HOLD;
        end
      end

      HOLD : begin
        state_next = DISABLE;
      end

      DISABLE : begin
        state_next = FINISH;
      end

      FINISH : begin
        if (testing) begin
          state_next   = START;
          testing_next = 1'b0;
        end else if (bist_request) begin
          state_next   = START;
          testing_next = 1'b1;
        end else begin
          state_next = RUN;
        end
      end

      RUN : begin
        if (bist_request && tx_stop_done) begin
          state_next   = START;
          testing_next = 1'b1;
        end else if (bist_request) begin
          state_next = STOP;
        end
      end

      STOP : begin
        if (tx_stop_done) begin
          state_next   = START;
          testing_next = 1'b1;
        end
      end

      default : begin
        state_next = START;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= START;
      testing <= 1'b0;
      element <= 3'd0;
      step    <= 1'b0;
      address <= 8'd0;
    end else begin
      state   <= state_next;
      testing <= testing_next;
      element <= element_next;
      step    <= step_next;
      address <= address_next;
    end
  end

  // ==========================================================================
  // Macro port
  // ==========================================================================

  logic operate_next;
  logic read_next;
  logic data_next;
  logic data;
  logic expect_one;

  // In elements 1 to 4 the first step reads and the second writes. The data
  // bit is the written value or the expected read value.
  assign operate_next = (state_next == OPERATE);
  assign read_next    = testing_next && (element_next != 3'd0) && ((element_next == 3'd5) || !step_next);

  always_comb begin
    case (element_next)
      3'd1    : data_next = step_next;
      3'd2    : data_next = !step_next;
      3'd3    : data_next = step_next;
      3'd4    : data_next = !step_next;
      default : data_next = 1'b0;
    endcase
    if (!testing_next) begin
      data_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en      <= 1'b0;
      bist_men     <= 1'b0;
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      data         <= 1'b0;
      bist_compare <= 1'b0;
      expect_one   <= 1'b0;
    end else begin
      bist_en      <= (state_next != START) && (state_next != DISABLE) && (state_next != FINISH) && (state_next != RUN) && (state_next != STOP);
      bist_men     <= operate_next;
      bist_wen     <= operate_next && !read_next;
      bist_ren     <= operate_next && read_next;
      data         <= data_next;
      bist_compare <= bist_men && bist_ren;
      expect_one   <= data;
    end
  end

  assign bist_addr   = address;
  assign bist_din    = {32{data}};
  assign bist_expect = {32{expect_one}};

  // ==========================================================================
  // Datapath control and results
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      func_enable <= 1'b0;
      regs_ready  <= 1'b0;
      bist_active <= 1'b0;
    end else begin
      func_enable <= (state_next == RUN) || (state_next == STOP);
      regs_ready  <= (state_next == RUN) || (state_next == STOP) || testing_next;
      bist_active <= testing_next || (bist_active && state_next != RUN);
    end
  end

  assign clear = !func_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_done <= 1'b0;
      result_fail <= 1'b0;
      macro_fail  <= '0;
    end else if (entry) begin
      result_done <= 1'b0;
      result_fail <= 1'b0;
      macro_fail  <= '0;
    end else begin
      if (state == DRAIN && state_next == DONE) begin
        result_done <= 1'b1;
        result_fail <= |(macro_fail | bist_mismatch);
      end
      macro_fail <= macro_fail | bist_mismatch;
    end
  end

  // result pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= (state == DONE) && (state_next == DONE);
      mbist_fail <= (state == DONE) && (state_next == DONE) && result_fail;
    end
  end

endmodule
