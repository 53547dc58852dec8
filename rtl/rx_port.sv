// ----------------------------------------------------------------------------
// rx_port.sv
// Receive AXI4-Stream slave with carrier tag check
// ----------------------------------------------------------------------------

module rx_port (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               func_enable,

  // receive stream
  input  logic               rx_tvalid,
  output logic               rx_tready,
  input  logic [31:0]        rx_tdata,
  input  logic [2:0]         rx_tuser,

  // accepted samples
  output logic               sample_valid,
  output logic [2:0]         sample_carrier,
  output logic signed [15:0] sample_i,
  output logic signed [15:0] sample_q,

  // one-cycle pulse for a dropped sample with tag 6 or 7
  output logic               tag_error
);

  // BODY

endmodule
