# ----------------------------------------------------------------------------
# carrier_sync_150.limits.toml
# Specification limits of the carrier synchronizer, 150 MHz grade
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000

# ----------------------------------------------------------------------------
# Power integrity and routing
# ----------------------------------------------------------------------------

# The specification allows 2% at 1.25 times peak-workload power. Static drop
# is linear in current, so the bar at workload power is 1.6%.
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# The chip grid feeds each rail at five fixed points on TopMetal1: three on
# the north edge and two on the east edge of the southern leg.
[power]
mode   = "func"
corner = "slow_1p08V_125C"
sources.VDD = [["TopMetal1",  263.0, 1750.0], ["TopMetal1",  819.0, 1750.0], ["TopMetal1", 1375.0, 1750.0],
               ["TopMetal1", 2770.0,  242.0], ["TopMetal1", 2770.0,  726.0]]
sources.VSS = [["TopMetal1",  293.0, 1750.0], ["TopMetal1",  849.0, 1750.0], ["TopMetal1", 1405.0, 1750.0],
               ["TopMetal1", 2740.0,  242.0], ["TopMetal1", 2740.0,  726.0]]

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

# Crossings and asynchronous inputs are bounded by one core_clk period less
# 1%, as in the 137.5 MHz grade.
[timing]
max_delay_ns = 6.6

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 6.6666
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "apb_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# ----------------------------------------------------------------------------
# Port budgets by interface
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "rx_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name      = "tx_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name      = "frame_strobe*"
modes     = ["func", "mbist"]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name      = "apb_p*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 15

# test and status ports
[[timing.port]]
name      = "*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 15

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 15

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# outline fixed at RTL freeze: 2,780 x 1,760 um bounding box of the L
[[goal]]
figure = "die_area_um2"
max    = 4892800

# ten RM_IHPSG13_2P_256x32 macros
[[goal]]
figure = "macro_area_um2"
min    = 962000

# sustained six-carrier workload
[[goal]]
figure = "bench_rx_msps"
min    = 92.16

[[goal]]
figure = "bench_rx_stall_cycles"
max    = 0

[[goal]]
figure = "bench_tx_msps"
min    = 92.16
