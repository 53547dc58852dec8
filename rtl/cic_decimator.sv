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

  // BODY

endmodule
