// ----------------------------------------------------------------------------
// freq_corrector.sv
// Per-carrier NCO and complex rotator
// ----------------------------------------------------------------------------

module freq_corrector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               test_enable,

  // NCO frequency word of carrier c in bits [24c+23:24c]
  input  logic [6*24-1:0]    freq_word,

  input  logic               in_valid,
  input  logic [2:0]         in_carrier,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,

  // six cycles after the input
  output logic               out_valid,
  output logic [2:0]         out_carrier,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  import sync_tables_pkg::sine_quarter;

  // --------------------------------------------------------------------------
  // Phase accumulators
  // --------------------------------------------------------------------------

  logic [5:0][23:0] phase;
  logic [23:0]      theta;
  logic [23:0]      step;

  always_comb begin
    theta = '0;
    step  = '0;
    for (int c = 0; c < 6; c++) begin
      if (in_carrier == 3'(c)) begin
        theta = phase[c];
        step  = freq_word[24*c +: 24];
      end
    end
  end

  for (genvar c = 0; c < 6; c++) begin : g_phase
    logic        phase_clk;
    logic [23:0] phase_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear | (in_valid & (in_carrier == 3'(c)))),
      .test_enable (test_enable),
      .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_word <= '0;
      end else if (clear) begin
        phase_word <= '0;
      end else begin
        phase_word <= theta + step;
      end
    end

    assign phase[c] = phase_word;
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  logic [6:1]       valid;
  logic [5:1][2:0]  carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid   <= '0;
      carrier <= '0;
    end else if (clear) begin
      valid <= '0;
    end else begin
      valid   <= {valid[5:1], in_valid};
      carrier <= {carrier[4:1], in_carrier};
    end
  end

  assign out_valid = valid[6];

  // Stage k loads only behind a valid sample, since every reader of the
  // samples takes them under their valid.
  logic [6:1] stage_load;
  logic [6:1] stage_clk;

  assign stage_load = {valid[5:1], in_valid};

  for (genvar k = 1; k < 7; k++) begin : g_stage
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[k]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[k])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1: phase index
  // --------------------------------------------------------------------------

  logic [9:0]         index_1;
  logic signed [15:0] i_1;
  logic signed [15:0] q_1;

  always_ff @(posedge stage_clk[1]) begin
    index_1 <= theta[23:14];
    i_1     <= in_i;
    q_1     <= in_q;
  end

  // --------------------------------------------------------------------------
  // Stage 2: quarter-wave lookup
  // --------------------------------------------------------------------------

  // The sine and cosine addresses always sum to 255, so one table of pairs
  // (Q[j], Q[255 - j]) over j < 128 serves both.
  logic [7:0]         sine_address;
  logic [6:0]         pair_address;
  logic [15:0]        near_value;
  logic [15:0]        far_value;
  logic               swap;
  logic [15:0]        sine_magnitude_2;
  logic [15:0]        cosine_magnitude_2;
  logic               sine_negative_2;
  logic               cosine_negative_2;
  logic signed [15:0] i_2;
  logic signed [15:0] q_2;

  assign sine_address = index_1[8] ? ~index_1[7:0] : index_1[7:0];
  assign swap         = sine_address[7];
  assign pair_address = swap ? ~sine_address[6:0] : sine_address[6:0];
  assign near_value   = sine_quarter({1'b0, pair_address});
  assign far_value    = sine_quarter({1'b1, ~pair_address});

  always_ff @(posedge stage_clk[2]) begin
    sine_magnitude_2   <= swap ? far_value : near_value;
    cosine_magnitude_2 <= swap ? near_value : far_value;
    sine_negative_2    <= index_1[9];
    cosine_negative_2  <= index_1[9] ^ index_1[8];
    i_2                <= i_1;
    q_2                <= q_1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: signed sine and cosine
  // --------------------------------------------------------------------------

  logic signed [15:0] sine_3;
  logic signed [15:0] cosine_3;
  logic signed [15:0] i_3;
  logic signed [15:0] q_3;

  always_ff @(posedge stage_clk[3]) begin
    sine_3   <= sine_negative_2 ? -sine_magnitude_2 : sine_magnitude_2;
    cosine_3 <= cosine_negative_2 ? -cosine_magnitude_2 : cosine_magnitude_2;
    i_3      <= i_2;
    q_3      <= q_2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: rotation with the rounding half
  // --------------------------------------------------------------------------

  logic signed [17:0] i_4;
  logic signed [17:0] q_4;

  always_ff @(posedge stage_clk[4]) begin
    i_4 <= 18'((33'(i_3) * 33'(cosine_3) + 33'(q_3) * 33'(sine_3) + 33'sd16384) >>> 15);
    q_4 <= 18'((33'(q_3) * 33'(cosine_3) - 33'(i_3) * 33'(sine_3) + 33'sd16384) >>> 15);
  end

  // --------------------------------------------------------------------------
  // Stage 5: saturation
  // --------------------------------------------------------------------------

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -18'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  logic signed [15:0] i_5;
  logic signed [15:0] q_5;

  always_ff @(posedge stage_clk[5]) begin
    i_5 <= saturate(i_4);
    q_5 <= saturate(q_4);
  end

  // --------------------------------------------------------------------------
  // Stage 6: output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_carrier <= 3'd0;
    end else begin
      out_carrier <= carrier[5];
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    out_i <= i_5;
    out_q <= q_5;
  end

endmodule
