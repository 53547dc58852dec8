// ----------------------------------------------------------------------------
// apb_bridge.sv
// APB slave on apb_clk, four-phase request to the core
// ----------------------------------------------------------------------------

module apb_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // request payload, held while req is high, never reset
  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,

  // from core_clk, synchronized here
  input  logic        ack,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error,
  input  logic        core_ready
);

  // BODY

endmodule
