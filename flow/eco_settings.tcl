# ----------------------------------------------------------------------------
# eco_settings.tcl
# Settings of the functional ECO stages
# ----------------------------------------------------------------------------

# Cells that dead-logic removal never takes: registers, clock gates, ties
# and macros
set eco_kept_cells {^(sg13g2_\w*(df|lgcp|dl)\w*|RM_\w+)$}

# A new flop joins a clock leaf whose driver lies within this reach (um),
# or else a new leaf buffer of its own.
set eco_leaf_reach 80

# A start net that takes this many new data pins or more drives them
# through a buffer of this cell beside the start driver
set eco_split_loads 3
set eco_split_cell  sg13g2_buf_4

# Antenna repair rounds after the patch's routing
set eco_antenna_rounds 3
set eco_diode_cell     sg13g2_antennanp

# No new cell goes into the rows beside a Metal1 rail stretch above the
# grid's aim in the start's supply EM check of record (share of the limit),
# nor under or beside the wiring, within the margin (um), of a net whose
# load or slew margin in the start's sign-off run lies under the share of
# its limit. In release 1.2 the first held route put new flops under the
# Metal4 run of the net with the least load margin, whose load rose from
# 293.8 to 301.5 of 300 fF.
set eco_rail_aim       0.8
set eco_margin_share   0.1
set eco_keepout_margin 3.0

# Sign-off's extraction: the kit's rules and the cut resistances (ohm) that
# the sign-off command sets before it extracts. The metal-only stages time
# the routed change on the changed nets extracted so.
set eco_signoff_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set eco_signoff_cuts  {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
