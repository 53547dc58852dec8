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

# Rows beside the Metal1 rail stretches that carried more than 0.8 of the
# supply EM limit in release 1.1 (supply_em_balanced, run 018) take no new
# cell: x and y from and to, in um.
set eco_keepouts {
  {1130.8 476.2 1192.7 483.9}
}

# The net with the least load margin in release 1.1 (293.8 of 300 fF at the
# slow corner, run 018) takes no new cell under or beside its wiring, within
# the margin (um). The first held route put the counters under its Metal4
# run, and its load rose to 301.5 fF.
set eco_keepout_nets   {u_pss_correlator.product_high\[0\]\[13\]}
set eco_keepout_margin 3.0
