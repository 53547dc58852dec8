# ----------------------------------------------------------------------------
# route_settings.tcl
# Flow settings from the clock tree to the final layout
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Planned trunk from the clock pins at the notch corner: a root buffer, one
# buffer for each leg, and taps spread over the legs by their sinks. Below
# the taps and the clock gates the tree builder works to the fanout limit.
set trunk_cell         sg13g2_buf_16
set tap_cell           sg13g2_buf_16
# About 150 sinks (clock gates and free registers) a tap give three taps in
# the southern leg, so that no tap's tree spans the leg and sets the latency
# that every other tap is padded to.
set sinks_per_tap      150
set tree_cells         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Trees behind clock gates are built of the smaller buffers and kept so.
# With sg13g2_buf_8 allowed, 1,918 of them drove about five flops each and
# drew 3.8 mW of the clock network's 14.2.
set gated_tree_cells   {sg13g2_buf_2 sg13g2_buf_4}
set clock_fanout       8
set clock_max_skew     0.20
set clock_max_slew     0.20
set split_cell         sg13g2_buf_4

# Macro clock pins hang on the trunk through a feed buffer for each leg and
# a buffer beside each macro, so they lead the registers. The lead is set
# against the registers' mean, and the registers that read a macro are free
# sinks of a tap that can come 0.4 ns before it, so it is 0.6 ns.
set macro_feed_cell    sg13g2_buf_16
set macro_clock_cell   sg13g2_buf_8
set macro_lead         0.6

# Taps and macro feeds are delayed on the trunk to within the tolerance
# (ns) of their aim by small buffers.
set pad_cell           sg13g2_buf_2
set balance_tolerance  0.04

# Double width and spacing on Metal4 and Metal5 for every clock net above
# the leaf drivers
set trunk_rule         clock_trunk
set trunk_layers       Metal4-Metal5

# A cell that draws more than stack_cell_current (mA at sign-off) stands
# centred on a via stack of one rail, where at most stack_rail_share of its
# current runs along the other, within stack_reach_rows rows. On the clock
# tree stage's estimated wires the layout tool's power reads such cells as
# low as stack_query_share of sign-off's figure. The specification's power
# section derives these values.
set stack_cell_current 0.037
set stack_query_share  0.79
set stack_rail_share   0.65
set stack_reach_rows   2
set supply_volts       1.08

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------

# Sign-off reads the slow corner with 12% more wire capacitance than the
# flow's extraction, which cost a correlator path 0.16 ns and the
# decimator's carrier select 0.06 ns more (run 009), so setup is repaired
# with that much in hand, for the 0.27 ns that sign-off read in run 006.
# Hold on extracted wires read at most 0.05 ns worse at sign-off than in
# the flow (run 006), so the last hold repair keeps 0.06 ns; 0.08 ns had
# added 1,551 buffers for 3 endpoints.
set repair_corners     {slow fast}
set hold_margin        0.10
set route_hold_margin  0.06
set cts_setup_margin   0.30
set route_setup_margin 0.28

# Slew and load repair after each timing repair keeps this much off the
# limits (percent), since sign-off reads the wires 12% heavier.
set late_slew_margin   20
set late_cap_margin    20

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Capacity held back on each layer, which keeps Metal2 clear for the pins
set layer_adjustments  {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_cell       sg13g2_antennanp
set antenna_margin     30

# ----------------------------------------------------------------------------
# Detailed routing and finishing
# ----------------------------------------------------------------------------

set route_bottom       Metal1
set route_top          Metal5
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules   $platform/rcx_patterns.rules
