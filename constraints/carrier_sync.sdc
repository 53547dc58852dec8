# ----------------------------------------------------------------------------
# carrier_sync.sdc
# Clocks, ports and crossings shared by all modes
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_clk]

set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks apb_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk apb_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# receive stream
set rx_inputs [get_ports {rx_tvalid rx_tdata[*] rx_tuser[*]}]
set_input_delay  {*}$core_outside -max $rx_budget $rx_inputs
set_input_delay  {*}$core_outside -min 0.0        $rx_inputs
set_output_delay {*}$core_outside -max $rx_budget [get_ports rx_tready]
set_output_delay {*}$core_outside -min 0.0        [get_ports rx_tready]

# transmit stream
set tx_outputs [get_ports {tx_tvalid tx_tdata[*] tx_tuser[*]}]
set_input_delay  {*}$core_outside -max $tx_budget [get_ports tx_tready]
set_input_delay  {*}$core_outside -min 0.0        [get_ports tx_tready]
set_output_delay {*}$core_outside -max $tx_budget $tx_outputs
set_output_delay {*}$core_outside -min 0.0        $tx_outputs

# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0         $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0.0         $apb_outputs

# frame strobes
set_output_delay {*}$core_outside -max $strobe_budget [get_ports {frame_strobe[*]}]
set_output_delay {*}$core_outside -min 0.0            [get_ports {frame_strobe[*]}]

# test and status, with the last scan chain on apb_clk
set test_core_inputs  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] mbist_done mbist_fail}]
set_input_delay  {*}$core_outside -max $test_budget $test_core_inputs
set_input_delay  {*}$core_outside -min 0.0          $test_core_inputs
set_output_delay {*}$core_outside -max $test_budget $test_core_outputs
set_output_delay {*}$core_outside -min 0.0          $test_core_outputs
set_input_delay  {*}$apb_outside  -max $test_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_outside  -min 0.0          [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside  -max $test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside  -min 0.0          [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# The bound is one core_clk period less 1%, and a speed grade's file may
# set its own.
set crossing_bound 7.2
if {[info exists ::grade_crossing_bound]} { set crossing_bound $::grade_crossing_bound }

# The two clocks are asynchronous. Every crossing enters a synchronizer or a
# payload register held through the four-phase handshake, so its delay is
# bounded by the specification's crossing bound and its hold check is removed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# apb_clk to core_clk, bounded as above
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# no hold check from core_clk to apb_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# no hold check from apb_clk to core_clk
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The resets are asserted asynchronously and released through reset_sync, and
# mbist_en enters a sync_2ff, so these inputs carry no input delay. Their
# delay is bounded as for the crossings, without a hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n mbist_en}]
# no hold check from the asynchronous inputs
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n mbist_en}]
