# ----------------------------------------------------------------------------
# drop_trunk_rule.awk
# Takes the trunk rule off the first routed net that has it
# ----------------------------------------------------------------------------

# The reset trees carry a spacing rule of their own, so only the clock
# trunk's rule is taken, not whatever rule comes first.
/^NETS / { nets = 1 }
nets && !done && / \+ NONDEFAULTRULE clock_trunk( |$)/ {
  sub(/ \+ NONDEFAULTRULE clock_trunk/, "")
  done = 1
}
{ print }
END { if (!done) exit 1 }
