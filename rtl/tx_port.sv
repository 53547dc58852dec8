// ----------------------------------------------------------------------------
// tx_port.sv
// Transmit slot generator and AXI4-Stream master
// ----------------------------------------------------------------------------

module tx_port (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            func_enable,

  input  logic [7:0]      fill_target,

  // elastic FIFOs, read data two cycles after rd_en
  input  logic [6*9-1:0]  fifo_fill,
  output logic [5:0]      fifo_rd_en,
  input  logic [6*32-1:0] fifo_rd_data,

  // transmit stream
  output logic            tx_tvalid,
  input  logic            tx_tready,
  output logic [31:0]     tx_tdata,
  output logic [2:0]      tx_tuser,

  // status
  output logic [5:0]      primed,
  output logic [5:0]      underflow
);

  // BODY

endmodule
