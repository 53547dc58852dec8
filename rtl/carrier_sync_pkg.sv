// ----------------------------------------------------------------------------
// carrier_sync_pkg.sv
// Shared sizes and register reset values
// ----------------------------------------------------------------------------

package carrier_sync_pkg;

  // sizes
  localparam int CARRIERS      = 6;
  localparam int ROOTS         = 3;
  localparam int PHASE_BITS    = 24;
  localparam int RATIO_BITS    = 16;
  localparam int FILL_BITS     = 9;
  localparam int METRIC_BITS   = 30;
  localparam int ENERGY_BITS   = 22;
  localparam int FERR_BITS     = 32;
  localparam int POSITION_BITS = 13;
  localparam int TERR_BITS     = 14;
  localparam int MACROS        = 10;

  // register reset values
  localparam logic [7:0]  THRESHOLD_RESET     = 8'd64;
  localparam logic [12:0] HALF_FRAME_RESET    = 13'd4800;
  localparam logic [12:0] STROBE_OFFSET_RESET = 13'd3633;
  localparam logic [4:0]  DECIM_SHIFT_RESET   = 5'd20;
  localparam logic [7:0]  FILL_TARGET_RESET   = 8'd64;
  localparam logic [3:0]  FREQ_STEP_RESET     = 4'd4;
  localparam logic [3:0]  FILL_GAIN_RESET     = 4'd2;
  localparam logic [12:0] SLOT_PERIOD_RESET   = 13'd6875;

endpackage
