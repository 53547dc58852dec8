// ----------------------------------------------------------------------------
// elastic_fifo.sv
// Elastic FIFO control for one carrier
// ----------------------------------------------------------------------------

module elastic_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // from the resampler
  input  logic        wr_valid,
  input  logic [31:0] wr_data,

  // from the transmit port, data two cycles after rd_en
  input  logic        rd_en,
  output logic [31:0] rd_data,

  // words held, 0 to 256
  output logic [8:0]  fill,

  // one-cycle pulse for a write lost to a full FIFO
  output logic        overflow,

  // macro u_fifo_ram_N
  output logic        ram_a_men,
  output logic        ram_a_wen,
  output logic [7:0]  ram_a_addr,
  output logic [31:0] ram_a_din,
  output logic [31:0] ram_a_bm,
  output logic        ram_b_men,
  output logic        ram_b_ren,
  output logic [7:0]  ram_b_addr,
  input  logic [31:0] ram_b_rdata
);

  // BODY

endmodule
