# ----------------------------------------------------------------------------
# grade_150.sdc
# 150 MHz grade of core_clk
# ----------------------------------------------------------------------------

# Read ahead of a mode file. Both values are global, so that they reach the
# mode file and the shared constraints however the reader scopes its files.
# Shift keeps its 40 ns clocks.
set ::grade_core_period    6.6666
set ::grade_crossing_bound 6.6
