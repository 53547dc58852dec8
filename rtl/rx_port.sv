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

  logic accept;
  logic tag_valid;

  assign accept    = rx_tvalid & rx_tready;
  assign tag_valid = (rx_tuser < 3'd6);

  // ready and strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_tready      <= 1'b0;
      sample_valid   <= 1'b0;
      sample_carrier <= 3'd0;
      tag_error      <= 1'b0;
    end else begin
      rx_tready    <= func_enable;
      sample_valid <= accept & tag_valid;
      tag_error    <= accept & ~tag_valid;
      if (accept & tag_valid) begin
        sample_carrier <= rx_tuser;
      end
    end
  end

  // sample payload
  always_ff @(posedge clk) begin
    if (accept & tag_valid) begin
      sample_i <= rx_tdata[15:0];
      sample_q <= rx_tdata[31:16];
    end
  end

endmodule
