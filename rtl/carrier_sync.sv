// ----------------------------------------------------------------------------
// carrier_sync.sv
// Donor carrier synchronizer and retiming engine, top level
// ----------------------------------------------------------------------------

module carrier_sync #(
  parameter int TAPS_PER_CYCLE = 8
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // receive stream
  input  logic        rx_tvalid,
  output logic        rx_tready,
  input  logic [31:0] rx_tdata,
  input  logic [2:0]  rx_tuser,

  // transmit stream
  output logic        tx_tvalid,
  input  logic        tx_tready,
  output logic [31:0] tx_tdata,
  output logic [2:0]  tx_tuser,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TDD switch controller
  output logic [5:0]  frame_strobe,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // BODY

endmodule
