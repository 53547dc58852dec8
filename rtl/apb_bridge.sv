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

  logic ack_sync;
  logic core_ready_sync;
  logic start;
  logic issue;
  logic refuse;
  logic respond;
  logic abandon;

  // synchronizers
  // The acknowledge synchronizer comes out of reset high, so no request is
  // issued after an APB reset until a real low acknowledge has passed both
  // stages. The core-ready stages have settled by then as well.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // access decisions
  assign start   = psel && !req && !pready && !ack_sync;
  assign issue   = start && core_ready_sync;
  assign refuse  = start && !core_ready_sync;
  assign respond = req && ack_sync;
  assign abandon = req && !ack_sync && !core_ready_sync;

  // request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (issue) begin
      req <= 1'b1;
    end else if (respond || abandon) begin
      req <= 1'b0;
    end
  end

  // request payload
  always_ff @(posedge clk) begin
    if (issue) begin
      req_addr  <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  // APB response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else if (respond) begin
      pready  <= 1'b1;
      pslverr <= resp_error;
      prdata  <= resp_rdata;
    end else if (refuse || abandon) begin
      pready  <= 1'b1;
      pslverr <= 1'b1;
      prdata  <= '0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end
  end

endmodule
