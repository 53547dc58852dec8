# ----------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching and spare islands
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
source flow/scan.tcl
source flow/fanout.tcl
load_design $flow_dir/floorplan.odb

global_placement -timing_driven -density $place_density

# Chains follow the placement, so they are stitched only now.
scan_stitch $scan_chains_core $scan_strip $port_buffer

# The synchronized resets and scan_en reach every flop. Each gets a
# balanced tree from the placed loads, since repair alone strings its
# buffers along the longest wires.
set block [ord::get_db_block]
set roots {}
foreach inst [$block getInsts] {
  foreach pin {RESET_B SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while 1 {
      set driver ""
      foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} break
      set net [[$driver findITerm A] getNet]
    }
    dict incr roots [$net getName]
  }
}
set index 0
dict for {name loads} $roots {
  if {$loads < $tree_least_loads} continue
  fanout_tree [$block findNet $name] $tree_buffer $tree_fanout "tree_$index"
  incr index
}

# Spare cell islands, after the chains and trees so that neither takes them
source flow/spares.tcl
global_connect

# Legal places, so that the floorplan checks see the rows as they will be
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place
write_verilog $flow_dir/place.v
