# ----------------------------------------------------------------------------
# add_macros.awk
# Adds five unplaced SRAM macros to a DEF
# ----------------------------------------------------------------------------

/^COMPONENTS [0-9]+ ;/ {
  print "COMPONENTS " $2 + 5 " ;"
  for (count = 0; count < 5; count++) {
    print "    - extra_macro_" count " RM_IHPSG13_2P_256x32_c2_bm_bist + UNPLACED ;"
  }
  next
}
{ print }
