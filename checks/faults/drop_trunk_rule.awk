# ----------------------------------------------------------------------------
# drop_trunk_rule.awk
# Takes the non-default rule off the first routed net that has one
# ----------------------------------------------------------------------------

/^NETS / { nets = 1 }
nets && !done && / \+ NONDEFAULTRULE [^ ]+/ {
  sub(/ \+ NONDEFAULTRULE [^ ]+/, "")
  done = 1
}
{ print }
END { if (!done) exit 1 }
