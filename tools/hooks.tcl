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
