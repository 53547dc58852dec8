# ----------------------------------------------------------------------------
# hooks.tcl
# Layout tool commands beyond OpenROAD's own
# ----------------------------------------------------------------------------

# Skew and slew bounds of the tree builder, which spends skew on timing
# unless it is bounded
proc clock_tree_limits {skew slew} {
  list -max_skew $skew -max_slew $slew
}

# Keeps nets to a range of routing layers in global and detailed routing
proc keep_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Power priced against area in placement and repair. From a price of 1 on,
# placement lines registers up along the clock gates that drive them.
proc price_power {area_per_power} {
  set_opt_config -area_per_power $area_per_power
}
