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

# Antenna repair rounds after the patch's routing
set eco_antenna_rounds 3
set eco_diode_cell     sg13g2_antennanp

# Rows beside the Metal1 rail stretches that carried more than 0.8 of the
# supply EM limit in release 1.1 (supply_em_balanced, run 018) take no new
# cell: x and y from and to, in um.
set eco_keepouts {
  {1130.8 476.2 1192.7 483.9}
}
