# ----------------------------------------------------------------------------
# overload_rail.awk
# Puts 1 mA on the first Metal1 segment of a supply current file
# ----------------------------------------------------------------------------

BEGIN { FS = OFS = "," }
!done && $1 == "Metal1" && $4 == "Metal1" {
  $7 = "1.000e-03"
  done = 1
}
{ print }
END { if (!done) exit 1 }
