// ----------------------------------------------------------------------------
// farrow_resampler.sv
// Piecewise-parabolic Farrow resampler per carrier
// ----------------------------------------------------------------------------

module farrow_resampler (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               test_enable,

  // ratio offset d of carrier c in bits [16c+15:16c], signed, units of 2^-16
  input  logic [6*16-1:0]    ratio,

  input  logic               in_valid,
  input  logic [2:0]         in_carrier,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,

  // FIFO writes, one port per carrier, data {q, i}
  output logic [5:0]         wr_valid,
  output logic [6*32-1:0]    wr_data
);

  // --------------------------------------------------------------------------
  // Carrier state
  // --------------------------------------------------------------------------

  // phase M has one integer and 16 fraction bits, history word 0 is x1
  logic [5:0][16:0]      phase;
  logic [5:0][2:0][15:0] history_i;
  logic [5:0][2:0][15:0] history_q;
  logic [16:0]           phase_read;
  logic signed [15:0]    ratio_read;
  logic [2:0][15:0]      history_i_read;
  logic [2:0][15:0]      history_q_read;

  always_comb begin
    phase_read     = '0;
    ratio_read     = '0;
    history_i_read = '0;
    history_q_read = '0;
    for (int c = 0; c < 6; c++) begin
      if (in_carrier == 3'(c)) begin
        phase_read     = phase[c];
        ratio_read     = ratio[16*c +: 16];
        history_i_read = history_i[c];
        history_q_read = history_q[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase recurrence
  // --------------------------------------------------------------------------

  logic        skip;
  logic        wrap;
  logic [16:0] phase_less_ratio;
  logic [16:0] phase_less_twice;
  logic [16:0] phase_next;

  assign skip             = phase_read[16];
  assign wrap             = ~skip & (ratio_read > 16'sd0) & ($signed({1'b0, phase_read}) < 18'(ratio_read));
  assign phase_less_ratio = phase_read - 17'(ratio_read);
  assign phase_less_twice = phase_read - {ratio_read, 1'b0};

  always_comb begin
    if (skip) begin
      phase_next = {1'b0, phase_read[15:0]};
    end else if (wrap) begin
      phase_next = {~phase_less_twice[16], phase_less_twice[15:0]};
    end else begin
      phase_next = phase_less_ratio;
    end
  end

  // one bank per carrier, clocked by its own samples and the clear
  for (genvar c = 0; c < 6; c++) begin : g_carrier
    logic             carrier_clk;
    logic [16:0]      phase_word;
    logic [2:0][15:0] history_i_word;
    logic [2:0][15:0] history_q_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear | (in_valid & (in_carrier == 3'(c)))),
      .test_enable (test_enable),
      .gated_clk   (carrier_clk)
    );

    always_ff @(posedge carrier_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_word     <= '0;
        history_i_word <= '0;
        history_q_word <= '0;
      end else if (clear) begin
        phase_word     <= '0;
        history_i_word <= '0;
        history_q_word <= '0;
      end else begin
        phase_word     <= phase_next;
        history_i_word <= {history_i_read[1:0], in_i};
        history_q_word <= {history_q_read[1:0], in_q};
      end
    end

    assign phase[c]     = phase_word;
    assign history_i[c] = history_i_word;
    assign history_q[c] = history_q_word;
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  // chain 0 gives y(M), chain 1 the second output of a wrap
  logic [6:1][1:0] valid;
  logic [6:1][2:0] carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid   <= '0;
      carrier <= '0;
    end else if (clear) begin
      valid <= '0;
    end else begin
      valid[1]   <= {in_valid & wrap, in_valid & ~skip};
      carrier[1] <= in_carrier;
      for (int k = 2; k < 7; k++) begin
        valid[k]   <= valid[k-1];
        carrier[k] <= carrier[k-1];
      end
    end
  end

  // Stage k of a chain loads only when its input is valid, so the products
  // hold still between samples and the second chain runs at wraps alone.
  logic [6:1][1:0] stage_load;
  logic [6:1][1:0] stage_clk;

  assign stage_load[1] = {in_valid & wrap, in_valid & ~skip};

  for (genvar k = 2; k < 7; k++) begin : g_stage_load
    assign stage_load[k] = valid[k-1];
  end

  for (genvar k = 1; k < 7; k++) begin : g_stage
    for (genvar n = 0; n < 2; n++) begin : g_chain
      clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_load[k][n]),
        .test_enable (test_enable),
        .gated_clk   (stage_clk[k][n])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Farrow filter, one chain per output and rail
  // --------------------------------------------------------------------------

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -19'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  logic signed [15:0] sample [2];
  logic signed [15:0] x1     [2];
  logic signed [15:0] x2     [2];
  logic signed [15:0] x3     [2];

  assign sample[0] = in_i;
  assign sample[1] = in_q;
  assign x1[0]     = history_i_read[0];
  assign x2[0]     = history_i_read[1];
  assign x3[0]     = history_i_read[2];
  assign x1[1]     = history_q_read[0];
  assign x2[1]     = history_q_read[1];
  assign x3[1]     = history_q_read[2];

  // The second output of a wrap has mu = 2^16 - e with e = d - M, 1 to 256,
  // so its chain multiplies by e alone.
  logic [15:0] mu_1;
  logic [15:0] mu_2;
  logic [8:0]  excess_1;
  logic [8:0]  excess_2;

  always_ff @(posedge stage_clk[1][0]) begin
    mu_1 <= phase_read[15:0];
  end

  always_ff @(posedge stage_clk[2][0]) begin
    mu_2 <= mu_1;
  end

  always_ff @(posedge stage_clk[1][1]) begin
    excess_1 <= ratio_read[8:0] - phase_read[8:0];
  end

  always_ff @(posedge stage_clk[2][1]) begin
    excess_2 <= excess_1;
  end

  for (genvar r = 0; r < 2; r++) begin : g_rail
    logic signed [17:0] v2;
    logic signed [18:0] v1;
    logic signed [18:0] v1_1;
    logic signed [17:0] v2_1;
    logic signed [15:0] x2_1;
    logic signed [19:0] w1_1;
    logic signed [17:0] w2_1;
    logic signed [19:0] h1_2;
    logic signed [19:0] g1_2;
    logic signed [15:0] x2_2;
    logic signed [18:0] y_3;
    logic signed [18:0] z_3;
    logic signed [15:0] y_4;
    logic signed [15:0] z_4;
    logic signed [15:0] y_5;
    logic signed [15:0] z_5;
    logic signed [15:0] y_6;
    logic signed [15:0] z_6;

    assign v2 = 18'(sample[r]) - 18'(x1[r]) - 18'(x2[r]) + 18'(x3[r]);
    assign v1 = 19'(x1[r]) + (19'(x1[r]) <<< 1) - 19'(sample[r]) - 19'(x2[r]) - 19'(x3[r]);

    // stage 1: coefficients, the second chain only at a wrap
    always_ff @(posedge stage_clk[1][0]) begin
      v1_1 <= v1;
      v2_1 <= v2;
      x2_1 <= x2[r];
    end

    always_ff @(posedge stage_clk[1][1]) begin
      w1_1 <= 20'(v1) + 20'(v2);
      w2_1 <= v2;
    end

    // stage 2: h1 = v1 + floor(v2 mu / 2^16)
    always_ff @(posedge stage_clk[2][0]) begin
      h1_2 <= 20'(((36'(v1_1) <<< 16) + 36'(v2_1) * 36'($signed({1'b0, mu_1}))) >>> 16);
      x2_2 <= x2_1;
    end

    always_ff @(posedge stage_clk[2][1]) begin
      g1_2 <= 20'(((36'(w1_1) <<< 16) - 36'(w2_1) * 36'($signed({1'b0, excess_1}))) >>> 16);
    end

    // stage 3: x2 + floor((floor(h1 mu / 2^16) + 1) / 2) as one sum
    always_ff @(posedge stage_clk[3][0]) begin
      y_3 <= 19'(((36'(x2_2) <<< 17) + 36'sd65536 + 36'(h1_2) * 36'($signed({1'b0, mu_2}))) >>> 17);
    end

    always_ff @(posedge stage_clk[3][1]) begin
      z_3 <= 19'(((36'(x2_2) <<< 17) + 36'sd65536 + (36'(g1_2) <<< 16) - 36'(g1_2) * 36'($signed({1'b0, excess_2}))) >>> 17);
    end

    // stage 4: saturation, then two cycles to the skid
    always_ff @(posedge stage_clk[4][0]) begin
      y_4 <= saturate(y_3);
    end

    always_ff @(posedge stage_clk[4][1]) begin
      z_4 <= saturate(z_3);
    end

    always_ff @(posedge stage_clk[5][0]) begin
      y_5 <= y_4;
    end

    always_ff @(posedge stage_clk[5][1]) begin
      z_5 <= z_4;
    end

    always_ff @(posedge stage_clk[6][0]) begin
      y_6 <= y_5;
    end

    always_ff @(posedge stage_clk[6][1]) begin
      z_6 <= z_5;
    end
  end

  // --------------------------------------------------------------------------
  // Skid and repeater
  // --------------------------------------------------------------------------

  // Only the carrier of the last result can hold a full skid, so one
  // register with a carrier tag serves all six.
  logic [31:0] first_word;
  logic [31:0] second_word;
  logic        skid_valid;
  logic [2:0]  skid_carrier;
  logic [31:0] skid_data;
  logic        skid_same;
  logic [5:0]  skid_port;
  logic [5:0]  first_port;

  assign first_word  = {g_rail[1].y_6, g_rail[0].y_6};
  assign second_word = {g_rail[1].z_6, g_rail[0].z_6};
  assign skid_same   = skid_valid & (skid_carrier == carrier[6]);

  for (genvar c = 0; c < 6; c++) begin : g_port
    assign skid_port[c]  = skid_valid & (skid_carrier == 3'(c));
    assign first_port[c] = valid[6][0] & (carrier[6] == 3'(c));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid   <= 1'b0;
      skid_carrier <= 3'd0;
      wr_valid     <= '0;
    end else if (clear) begin
      skid_valid <= 1'b0;
      wr_valid   <= '0;
    end else begin
      skid_valid <= valid[6][0] & (skid_same | valid[6][1]);
      wr_valid   <= skid_port | first_port;
      if (valid[6][0]) begin
        skid_carrier <= carrier[6];
      end
    end
  end

  // A new output that finds its skid full takes its place. The second chain's
  // word is stale unless this output wrapped, and skid_valid then stays low.
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (valid[6][0]),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= skid_same ? first_word : second_word;
  end

  for (genvar c = 0; c < 6; c++) begin : g_write
    logic        write_clk;
    logic [31:0] write_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_port[c] | first_port[c]),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_word <= skid_port[c] ? skid_data : first_word;
    end

    assign wr_data[32*c +: 32] = write_word;
  end

  // a wrap that meets a full skid would lose its second output
  skid_overrun : assert property (@(posedge clk) disable iff (clear) !(valid[6][1] && skid_same));

endmodule
