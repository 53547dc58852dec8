# ----------------------------------------------------------------------------
# unlock_misses.mutants
# Mutants of the lines that the change unlock_misses adds to the RTL
# ----------------------------------------------------------------------------

# Each mutant replaces one text, found exactly once, in one file of the
# patched RTL. `make eco-mutants ECO=unlock_misses` runs the patched testbench
# on each and fails unless every one fails the testbench by its own checks.
# The drawn mutants of the sign-off command fell outside these lines, so these
# are written for the change: the comparison, the stored field as the loop reads it,
# the reset value, the write and the read-back.

[[mutant]]
name = "compare_equal"
what = "the carrier unlocks only when the count equals the setting"
file = "rtl/loop_controller.sv"
old  = "count_state_now >= {1'b0, unlock_misses}"
new  = "count_state_now == {1'b0, unlock_misses}"

[[mutant]]
name = "compare_greater"
what = "the carrier unlocks one miss late"
file = "rtl/loop_controller.sv"
old  = "count_state_now >= {1'b0, unlock_misses}"
new  = "count_state_now > {1'b0, unlock_misses}"

[[mutant]]
name = "compare_early"
what = "the carrier unlocks one miss early"
file = "rtl/loop_controller.sv"
old  = "count_state_now >= {1'b0, unlock_misses}"
new  = "count_state_now + 4'd1 >= {1'b0, unlock_misses}"

[[mutant]]
name = "loop_bit0_stuck_1"
what = "bit 0 of the setting as the loop reads it stuck at 1"
file = "rtl/loop_controller.sv"
old  = "{1'b0, unlock_misses}"
new  = "{1'b0, unlock_misses[2:1], 1'b1}"

[[mutant]]
name = "loop_bit1_stuck_0"
what = "bit 1 of the setting as the loop reads it stuck at 0"
file = "rtl/loop_controller.sv"
old  = "{1'b0, unlock_misses}"
new  = "{1'b0, unlock_misses[2], 1'b0, unlock_misses[0]}"

[[mutant]]
name = "loop_bit2_stuck_0"
what = "bit 2 of the setting as the loop reads it stuck at 0"
file = "rtl/loop_controller.sv"
old  = "{1'b0, unlock_misses}"
new  = "{2'b00, unlock_misses[1:0]}"

[[mutant]]
name = "reset_value_2"
what = "the field resets to 2 (three misses)"
file = "rtl/control_regs.sv"
old  = "unlock_misses  <= 3'd3;"
new  = "unlock_misses  <= 3'd2;"

[[mutant]]
name = "reset_value_7"
what = "the field resets to 7 (eight misses)"
file = "rtl/control_regs.sv"
old  = "unlock_misses  <= 3'd3;"
new  = "unlock_misses  <= 3'd7;"

[[mutant]]
name = "reset_value_missing"
what = "the core reset leaves the field as it was"
file = "rtl/control_regs.sv"
old  = "unlock_misses  <= 3'd3;"
new  = ""

[[mutant]]
name = "write_bit0_stuck_1"
what = "a write stores bit 0 of the field as 1"
file = "rtl/control_regs.sv"
old  = "unlock_misses  <= req_wdata[6:4];"
new  = "unlock_misses  <= {req_wdata[6:5], 1'b1};"

[[mutant]]
name = "write_bit2_stuck_0"
what = "a write stores bit 2 of the field as 0"
file = "rtl/control_regs.sv"
old  = "unlock_misses  <= req_wdata[6:4];"
new  = "unlock_misses  <= {1'b0, req_wdata[5:4]};"

[[mutant]]
name = "write_bits_shifted"
what = "a write takes the field from bits 7:5"
file = "rtl/control_regs.sv"
old  = "unlock_misses  <= req_wdata[6:4];"
new  = "unlock_misses  <= req_wdata[7:5];"

[[mutant]]
name = "read_bit0_stuck_0"
what = "CONTROL reads bit 4 as 0"
file = "rtl/control_regs.sv"
old  = "{25'd0, unlock_misses, hold_acquire"
new  = "{25'd0, unlock_misses[2:1], 1'b0, hold_acquire"

[[mutant]]
name = "read_bit2_stuck_1"
what = "CONTROL reads bit 6 as 1"
file = "rtl/control_regs.sv"
old  = "{25'd0, unlock_misses, hold_acquire"
new  = "{25'd0, 1'b1, unlock_misses[1:0], hold_acquire"
