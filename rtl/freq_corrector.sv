// ----------------------------------------------------------------------------
// freq_corrector.sv
// Per-carrier NCO and complex rotator
// ----------------------------------------------------------------------------

module freq_corrector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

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

  // BODY

endmodule
