# ----------------------------------------------------------------------------
# eco_settings.tcl
# Settings of the functional ECO stages
# ----------------------------------------------------------------------------

# Cells that dead-logic removal never takes: registers, clock gates, ties
# and macros
set eco_kept_cells {^(sg13g2_\w*(df|lgcp|dl)\w*|RM_\w+)$}

# Antenna repair rounds after the patch's routing
set eco_antenna_rounds 3
set eco_diode_cell     sg13g2_antennanp
