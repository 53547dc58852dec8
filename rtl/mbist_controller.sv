// ----------------------------------------------------------------------------
// mbist_controller.sv
// Memory clear, BIST sequencing and March C- on all ten macros
// ----------------------------------------------------------------------------

module mbist_controller (
  input  logic        clk,
  input  logic        rst_n,

  // from the port, synchronized here
  input  logic        mbist_en,

  // datapath control
  output logic        func_enable,
  output logic        clear,
  output logic        regs_ready,

  // to all ten macros in parallel
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_din,
  output logic        bist_compare,
  output logic [31:0] bist_expect,
  input  logic [9:0]  bist_mismatch,

  // results, kept until the next BIST or core reset
  output logic        bist_active,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [9:0]  macro_fail
);

  // BODY

endmodule
