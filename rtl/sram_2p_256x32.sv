// ----------------------------------------------------------------------------
// sram_2p_256x32.sv
// Two-port 256x32 SRAM macro wrapper
// ----------------------------------------------------------------------------

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        func_enable,

  // port A, functional write
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,

  // port B, functional read, data registered beside the macro
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata,

  // BIST and memory clear, through port A
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic        bist_compare,
  input  logic [31:0] bist_expect,
  output logic        bist_mismatch
);

  // BODY

endmodule
