// ----------------------------------------------------------------------------
// pss_correlator.sv
// PSS matched filters over the correlation buffers
// ----------------------------------------------------------------------------

module pss_correlator #(
  parameter int TAPS_PER_CYCLE = 8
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

  // BODY

endmodule
