// ----------------------------------------------------------------------------
// control_regs.sv
// Core-side register file and handshake responder
// ----------------------------------------------------------------------------

module control_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  // low during the memory clear
  input  logic            regs_ready,

  // from apb_clk, synchronized here
  input  logic            req,
  input  logic [11:0]     req_addr,
  input  logic            req_write,
  input  logic [31:0]     req_wdata,

  // response payload, held while ack is high, never reset
  output logic            ack,
  output logic [31:0]     resp_rdata,
  output logic            resp_error,
  output logic            core_ready,

  // configuration
  output logic            freq_loop_en,
  output logic            fill_loop_en,
  output logic            timing_loop_en,
  output logic            hold_acquire,
  output logic [7:0]      threshold,
  output logic [12:0]     half_frame,
  output logic [12:0]     strobe_offset,
  output logic [4:0]      decim_shift,
  output logic [7:0]      fill_target,
  output logic [3:0]      freq_step_shift,
  output logic [3:0]      fill_gain_shift,
  output logic [6*24-1:0] freq_init,
  output logic [6*16-1:0] ratio_init,

  // events, one-cycle pulses kept as sticky flags
  input  logic            queue_overflow,
  input  logic            tag_error,
  input  logic [5:0]      fifo_overflow,
  input  logic [5:0]      fifo_underflow,

  // status
  input  logic            bist_active,
  input  logic            bist_done,
  input  logic            bist_fail,
  input  logic [9:0]      macro_fail,
  input  logic [5:0]      locked,
  input  logic [5:0]      primed,
  input  logic [6*2-1:0]  root,
  input  logic [6*9-1:0]  fifo_fill,
  input  logic [6*24-1:0] freq_word,
  input  logic [6*16-1:0] ratio,
  input  logic [6*13-1:0] peak_position,
  input  logic [6*14-1:0] timing_error,
  input  logic [6*30-1:0] peak_metric,
  input  logic [6*32-1:0] peak_freq_error
);

  // BODY

endmodule
