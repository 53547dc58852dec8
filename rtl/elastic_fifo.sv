// ----------------------------------------------------------------------------
// elastic_fifo.sv
// Elastic FIFO control for one carrier
// ----------------------------------------------------------------------------

module elastic_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,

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

  logic       write_pending;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] fill_next;
  logic       accept;

  // Occupancy at the edge that writes a word taken now. A read issued in
  // this cycle has left by then, so it frees its word for that write.
  assign fill_next = fill + {8'd0, write_pending} - {8'd0, rd_en};
  assign accept    = wr_valid & ~clear & ~fill_next[8];

  // write register beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      write_pending <= accept;
      overflow      <= wr_valid & ~clear & fill_next[8];
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ram_a_din <= wr_data;
  end

  // pointers and fill
  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (clear | write_pending | rd_en),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      fill          <= 9'd0;
    end else if (clear) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      fill          <= 9'd0;
    end else begin
      write_pointer <= write_pointer + {7'd0, write_pending};
      read_pointer  <= read_pointer + {7'd0, rd_en};
      fill          <= fill_next;
    end
  end

  // macro ports
  assign ram_a_men  = write_pending;
  assign ram_a_wen  = write_pending;
  assign ram_a_addr = write_pointer;
  assign ram_a_bm   = '1;
  assign ram_b_men  = rd_en;
  assign ram_b_ren  = rd_en;
  assign ram_b_addr = read_pointer;
  assign rd_data    = ram_b_rdata;

  // read request rule
  read_of_empty : assert property (@(posedge clk) disable iff (clear) rd_en |-> fill != 9'd0);

endmodule
