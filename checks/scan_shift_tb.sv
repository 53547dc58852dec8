// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  CHAINS       = 8;
  localparam int  TAIL         = 256;

  logic        core_clk = 1'b0;
  logic        apb_clk  = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        apb_rst_n  = 1'b1;
  logic        rx_tready;
  logic        tx_tvalid;
  logic [31:0] tx_tdata;
  logic [2:0]  tx_tuser;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [5:0]  frame_strobe;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_done;
  logic        mbist_fail;

  // Resets stay released, since test_mode routes the ports to the flops.
  carrier_sync dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .rx_tvalid    (1'b0),
    .rx_tready    (rx_tready),
    .rx_tdata     (32'd0),
    .rx_tuser     (3'd0),
    .tx_tvalid    (tx_tvalid),
    .tx_tready    (1'b0),
    .tx_tdata     (tx_tdata),
    .tx_tuser     (tx_tuser),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .frame_strobe (frame_strobe),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // both clocks at the shift period, in phase
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2) apb_clk  = ~apb_clk;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  int length[CHAINS];
  int inversions[CHAINS];
  int longest;
  bit pattern[CHAINS][];
  int checked[CHAINS];
  int wrong[CHAINS];
  int unknown[CHAINS];
  int first_wrong[CHAINS];

  // xorshift, so that every chain gets its own sequence
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    bit [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inversions%0d=%%d", chain), inversions[chain])) begin
        $error("no length or inversions for chain %0d", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      first_wrong[chain] = -1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[longest + TAIL];
      state = 32'h1234_5678 + 32'h9E37_79B9 * (chain + 1);
      foreach (pattern[chain][cycle]) begin
        state = next_state(state);
        pattern[chain][cycle] = state[7];
      end
    end

    // Input n is driven after edge n and taken at edge n + 1, so a chain of
    // length L shows it on scan_out after edge n + L.
    for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + TAIL) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          end else if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inversions[chain][0])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d checked %0d wrong %0d unknown %0d first %0d",
               chain, length[chain], checked[chain], wrong[chain], unknown[chain], first_wrong[chain]);
    end
    $display("SCAN done");
    $finish;
  end

endmodule
