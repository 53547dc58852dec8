// ----------------------------------------------------------------------------
// loop_controller.sv
// Per-carrier acquisition, tracking, loops and frame strobes
// ----------------------------------------------------------------------------

module loop_controller (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            test_enable,

  // configuration
  input  logic            freq_loop_en,
  input  logic            fill_loop_en,
  input  logic            timing_loop_en,
  input  logic            hold_acquire,
  input  logic [12:0]     half_frame,
  input  logic [12:0]     strobe_offset,
  input  logic [7:0]      fill_target,
  input  logic [3:0]      freq_step_shift,
  input  logic [3:0]      fill_gain_shift,
  input  logic [6*24-1:0] freq_init,
  input  logic [6*16-1:0] ratio_init,

  // correlator results
  input  logic            result_valid,
  input  logic [2:0]      result_carrier,
  input  logic [3*30-1:0] result_metric,
  input  logic [3*32-1:0] result_freq_error,
  input  logic [21:0]     result_energy,
  input  logic [2:0]      result_detect,

  // decimator output events, for the strobes
  input  logic            dec_valid,
  input  logic [2:0]      dec_carrier,

  // FIFO fill levels, 0 to 256
  input  logic [6*9-1:0]  fifo_fill,

  // loop outputs
  output logic [6*24-1:0] freq_word,
  output logic [6*16-1:0] ratio,
  output logic [5:0]      frame_strobe,

  // status
  output logic [5:0]      locked,
  output logic [6*2-1:0]  root,
  output logic [6*13-1:0] peak_position,
  output logic [6*14-1:0] timing_error,
  output logic [6*30-1:0] peak_metric,
  output logic [6*32-1:0] peak_freq_error
);

  // BODY

endmodule
