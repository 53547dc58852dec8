# ----------------------------------------------------------------------------
# cut_scan_enable.awk
# Ties the scan enable of the netlist's first chained scan flop low
# ----------------------------------------------------------------------------

# The spare flops stand in no chain and have their scan enable tied low
# already, so the first of them would change nothing.
/^ *sg13g2_sdfrbp_1 / && !/ spare_/ && !done { inside = 1 }
inside && /\.SCE\(/ {
  sub(/\.SCE\([^)]*\)/, ".SCE(1'b0)")
  inside = 0
  done = 1
}
{ print }
END { if (!done) exit 1 }
