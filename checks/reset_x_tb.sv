// ----------------------------------------------------------------------------
// reset_x_tb.sv
// Four-state check of the control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD   = 7.2727;
  localparam real APB_PERIOD    = 20.0;
  localparam int  RESET_CYCLES  = 16;
  localparam int  RUN_CYCLES    = 3000;
  localparam int  TRAFFIC_START = 400;

  logic        core_clk = 1'b0;
  logic        apb_clk  = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        apb_rst_n  = 1'b1;
  logic        rx_tvalid = 1'b0;
  logic        rx_tready;
  logic [31:0] rx_tdata = '0;
  logic [2:0]  rx_tuser = '0;
  logic        tx_tvalid;
  logic        tx_tready = 1'b1;
  logic [31:0] tx_tdata;
  logic [2:0]  tx_tuser;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [5:0]  frame_strobe;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  carrier_sync dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  bit checking;
  int core_cycle;
  int unknown_count[string];
  real first_unknown_ns[string];
  int ready_cycle = -1;
  int accepted;
  int sent;

  function automatic void judge(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) first_unknown_ns[name] = $realtime;
      unknown_count[name]++;
    end
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    if (checking) begin
      judge("rx_tready", rx_tready);
      judge("tx_tvalid", tx_tvalid);
      judge("tx_tuser", tx_tuser);
      judge("frame_strobe", frame_strobe);
      judge("mbist_done", mbist_done);
      judge("mbist_fail", mbist_fail);
      for (int chain = 0; chain < 7; chain++) judge($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      if (ready_cycle < 0 && rx_tready === 1'b1) ready_cycle = core_cycle;
    end
  end

  always @(posedge core_clk) begin
    if (checking) begin
      accepted += int'(rx_tvalid === 1'b1 && rx_tready === 1'b1);
      sent     += int'(tx_tvalid === 1'b1 && tx_tready === 1'b1);
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      judge("apb_pready", apb_pready);
      judge("apb_pslverr", apb_pslverr);
      judge("scan_out[7]", scan_out[7]);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic apb_read(logic [11:0] address);
    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_paddr   <= address;
    apb_pwrite  <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // one sample every other cycle, carriers in turn
  always @(posedge core_clk) begin
    if (core_cycle > TRAFFIC_START + RESET_CYCLES) begin
      rx_tvalid <= ~rx_tvalid;
      rx_tdata  <= $urandom;
      if (rx_tvalid) rx_tuser <= (rx_tuser == 3'd5) ? 3'd0 : rx_tuser + 3'd1;
    end
  end

  initial begin
    #3;
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;

    // outputs must be known once the reset has acted
    repeat (2) @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;

    repeat (TRAFFIC_START) @(negedge core_clk);
    apb_read(12'h000);
    apb_read(12'h020);
    apb_read(12'h028);
    repeat (RUN_CYCLES) @(negedge core_clk);
    apb_read(12'h024);

    foreach (unknown_count[name]) begin
      $display("unknown %s in %0d cycles, first at %0.1f ns", name, unknown_count[name], first_unknown_ns[name]);
    end
    $display("RESET_X cycles %0d unknown_outputs %0d ready_cycle %0d accepted %0d sent %0d",
             core_cycle, unknown_count.num(), ready_cycle, accepted, sent);
    if (unknown_count.num() != 0) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
