// ----------------------------------------------------------------------------
// cic_decimator.sv
// Order-4 CIC decimator by 16 per carrier
// ----------------------------------------------------------------------------

module cic_decimator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              test_enable,

  input  logic [4:0]        shift,

  input  logic              in_valid,
  input  logic [2:0]        in_carrier,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,

  // decimated samples, 8+8 bits
  output logic              dec_valid,
  output logic [2:0]        dec_carrier,
  output logic signed [7:0] dec_i,
  output logic signed [7:0] dec_q
);

  // --------------------------------------------------------------------------
  // Integrators
  // --------------------------------------------------------------------------

  // one bank per carrier: count and four integrators on each rail
  logic [5:0][3:0]        count;
  logic [5:0][3:0][31:0]  integrator_i;
  logic [5:0][3:0][31:0]  integrator_q;
  logic [3:0]             count_read;
  logic [3:0][31:0]       integrator_i_read;
  logic [3:0][31:0]       integrator_q_read;
  logic [3:0][31:0]       integrator_i_next;
  logic [3:0][31:0]       integrator_q_next;
  logic                   decimate;

  always_comb begin
    count_read        = '0;
    integrator_i_read = '0;
    integrator_q_read = '0;
    for (int c = 0; c < 6; c++) begin
      if (in_carrier == 3'(c)) begin
        count_read        = count[c];
        integrator_i_read = integrator_i[c];
        integrator_q_read = integrator_q[c];
      end
    end
  end

  // each stage adds the old value of the stage before
  assign integrator_i_next[0] = integrator_i_read[0] + 32'(in_i);
  assign integrator_q_next[0] = integrator_q_read[0] + 32'(in_q);

  for (genvar k = 1; k < 4; k++) begin : g_stage
    assign integrator_i_next[k] = integrator_i_read[k] + integrator_i_read[k-1];
    assign integrator_q_next[k] = integrator_q_read[k] + integrator_q_read[k-1];
  end

  assign decimate = in_valid & (count_read == 4'd15) & ~clear;

  for (genvar c = 0; c < 6; c++) begin : g_integrator
    logic             bank_clk;
    logic [3:0]       bank_count;
    logic [3:0][31:0] bank_i;
    logic [3:0][31:0] bank_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear | (in_valid & (in_carrier == 3'(c)))),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (clear) begin
        bank_count <= '0;
        bank_i     <= '0;
        bank_q     <= '0;
      end else begin
        bank_count <= count_read + 4'd1;
        bank_i     <= integrator_i_next;
        bank_q     <= integrator_q_next;
      end
    end

    assign count[c]        = bank_count;
    assign integrator_i[c] = bank_i;
    assign integrator_q[c] = bank_q;
  end

  // --------------------------------------------------------------------------
  // Comb section
  // --------------------------------------------------------------------------

  // word k is c_k (v for k = 0), k + 1 cycles after the last sample
  logic [4:0]             comb_valid;
  logic [4:0][2:0]        comb_carrier;
  logic [4:0][31:0]       comb_i;
  logic [4:0][31:0]       comb_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid   <= '0;
      comb_carrier <= '0;
    end else if (clear) begin
      comb_valid <= '0;
    end else begin
      comb_valid[0] <= decimate;
      if (decimate) begin
        comb_carrier[0] <= in_carrier;
      end
      for (int k = 1; k < 5; k++) begin
        comb_valid[k]   <= comb_valid[k-1];
        comb_carrier[k] <= comb_carrier[k-1];
      end
    end
  end

  // Word k loads only behind a valid comb event, since the delay words, the
  // next word and the output read it under their own valid.
  logic [5:0] comb_load;
  logic [5:0] comb_clk;

  assign comb_load = {comb_valid, decimate};

  for (genvar k = 0; k < 6; k++) begin : g_comb_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (comb_load[k]),
      .test_enable (test_enable),
      .gated_clk   (comb_clk[k])
    );
  end

  always_ff @(posedge comb_clk[0]) begin
    comb_i[0] <= integrator_i_next[3];
    comb_q[0] <= integrator_q_next[3];
  end

  for (genvar k = 0; k < 4; k++) begin : g_comb
    logic [5:0][31:0] delay_i;
    logic [5:0][31:0] delay_q;
    logic [31:0]      delay_i_read;
    logic [31:0]      delay_q_read;

    always_comb begin
      delay_i_read = '0;
      delay_q_read = '0;
      for (int c = 0; c < 6; c++) begin
        if (comb_carrier[k] == 3'(c)) begin
          delay_i_read = delay_i[c];
          delay_q_read = delay_q[c];
        end
      end
    end

    always_ff @(posedge comb_clk[k+1]) begin
      comb_i[k+1] <= comb_i[k] - delay_i_read;
      comb_q[k+1] <= comb_q[k] - delay_q_read;
    end

    // delay words change once per 16 samples of their carrier
    for (genvar c = 0; c < 6; c++) begin : g_delay
      logic        delay_clk;
      logic [31:0] word_i;
      logic [31:0] word_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (clear | (comb_valid[k] & (comb_carrier[k] == 3'(c)))),
        .test_enable (test_enable),
        .gated_clk   (delay_clk)
      );

      always_ff @(posedge delay_clk) begin
        if (clear) begin
          word_i <= '0;
          word_q <= '0;
        end else begin
          word_i <= comb_i[k];
          word_q <= comb_q[k];
        end
      end

      assign delay_i[c] = word_i;
      assign delay_q[c] = word_q;
    end
  end

  // --------------------------------------------------------------------------
  // Requantization
  // --------------------------------------------------------------------------

  // floor((c4 + 2^(s-1)) / 2^s) is taken as (floor(c4 / 2^(s-1)) + 1) / 2
  function automatic logic signed [7:0] requantize(input logic signed [31:0] value, input logic [4:0] amount);
    logic signed [32:0] scaled;
    scaled = (33'(value) >>> (amount - 5'd1)) + 33'sd1;
    scaled = scaled >>> 1;
    if (scaled > 33'sd127) begin
      requantize = 8'sd127;
    end else if (scaled < -33'sd128) begin
      requantize = -8'sd128;
    end else begin
      requantize = scaled[7:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid   <= 1'b0;
      dec_carrier <= 3'd0;
    end else begin
      dec_valid <= comb_valid[4] & ~clear;
      if (comb_valid[4]) begin
        dec_carrier <= comb_carrier[4];
      end
    end
  end

  always_ff @(posedge comb_clk[5]) begin
    dec_i <= requantize(comb_i[4], shift);
    dec_q <= requantize(comb_q[4], shift);
  end

endmodule
