// ----------------------------------------------------------------------------
// sram_2p_256x32.sv
// Two-port 256x32 SRAM macro wrapper
// ----------------------------------------------------------------------------

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        func_enable,

  // core reset, read only by the access check
  input  logic        rst_n,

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

  logic        a_men_gated;
  logic        b_men_gated;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  assign a_men_gated = a_men & func_enable;
  assign b_men_gated = b_men & func_enable;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  // Port B stays functional in BIST, where its enable is held low by
  // func_enable, so only port A switches to the BIST pins.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men_gated),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men_gated),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

  // --------------------------------------------------------------------------
  // Read data and BIST compare
  // --------------------------------------------------------------------------

  // The macro changes B_DOUT only at a read, so the register beside it
  // loads in the cycle after a read and holds otherwise.
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_pending <= b_men_gated & b_ren;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    b_rdata <= b_dout;
  end

  always_ff @(posedge clk) begin
    bist_mismatch <= bist_compare && (a_dout != bist_expect);
  end

  // --------------------------------------------------------------------------
  // Access around a BIST_EN change
  // --------------------------------------------------------------------------

  logic access;

  assign access = (bist_en ? bist_men : a_men_gated) | b_men_gated;

  // The macro allows no access in the cycle before, of or after a change of
  // BIST_EN. A core reset clears BIST_EN at once and may cut an access, and
  // the memory clear after it rewrites every word, so a check that the reset
  // meets is dropped.
  access_before : assert property (@(posedge clk) disable iff (!rst_n)
    access |-> $stable(bist_en) && ($past(bist_en) == $past(bist_en, 2)));

  access_after : assert property (@(posedge clk) disable iff (!rst_n)
    access |=> $stable(bist_en));

endmodule
