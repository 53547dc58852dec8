# ----------------------------------------------------------------------------
# unlock_misses.taps
# Patch ports joined to release 1.3's routed layout
# ----------------------------------------------------------------------------

# Names are the layout's. Each start net below was found by its function
# under random patterns and is proved in place by the ECO's equivalence
# check against the patched RTL.

# CONTROL register, its gated clock and the core reset tree
control_clk          clock   u_control_regs.hold_acquire$_DFF_PN0_/CLK
rst_n                reset   u_control_regs.hold_acquire$_DFF_PN0_/RESET_B
-                    scan    u_control_regs.hold_acquire$_DFF_PN0_/SCE

# write data as stored: inverted req_wdata[4] and [5], and req_wdata[6]
write_stored[0]      net     u_control_regs._1330_
write_stored[1]      net     u_control_regs._1331_
write_stored[2]      net     _0432_

# read of CONTROL: global space and word 1, and input A of the NAND that
# ends the start's read data of bits 6:4, each a net of two pins
control_read         net     u_control_regs._0460_
read_term_start[0]   net     u_control_regs._0621_
read_term_start[1]   net     u_control_regs._0653_
read_term_start[2]   net     u_control_regs._0700_
read_term[0]         sink    u_control_regs._2000_/A
read_term[1]         sink    u_control_regs._2042_/A
read_term[2]         sink    u_control_regs._2076_/A

# miss count of the selected carrier, and the start's compare with three,
# whose loads take the new compare
miss_count[0]        net     u_loop_controller._00132_
miss_count[1]        net     u_loop_controller._00103_
miss_count[2]        net     u_loop_controller._00114_
miss_count[3]        net     u_loop_controller._00110_
miss_unlock          sinks   u_loop_controller._04039_

# next state of count bit 3, and the two terms whose AND is the unlock that
# the compare now decides
count_high_start     net     u_loop_controller._04073_
unlock_step          net     u_loop_controller._04048_
unlock_taken         net     u_loop_controller._04094_
tie_low              low     -
count_high           sink    u_loop_controller.count_next\[3\]$_DFFE_PN0P_/D
