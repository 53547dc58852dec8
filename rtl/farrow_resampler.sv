// ----------------------------------------------------------------------------
// farrow_resampler.sv
// Piecewise-parabolic Farrow resampler per carrier
// ----------------------------------------------------------------------------

module farrow_resampler (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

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

  // BODY

endmodule
