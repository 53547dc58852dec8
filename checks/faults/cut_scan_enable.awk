# ----------------------------------------------------------------------------
# cut_scan_enable.awk
# Ties the scan enable of the netlist's first scan flop low
# ----------------------------------------------------------------------------

/^ *sg13g2_sdfrbp_1 / && !done { inside = 1 }
inside && /\.SCE\(/ {
  sub(/\.SCE\([^)]*\)/, ".SCE(1'b0)")
  inside = 0
  done = 1
}
{ print }
END { if (!done) exit 1 }
