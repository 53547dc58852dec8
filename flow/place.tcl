# ----------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching and spare islands
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
source flow/scan.tcl
source flow/fanout.tcl
source tools/hooks.tcl
load_design $flow_dir/floorplan.odb

# The price stays in the database for every later stage.
price_power $power_price
global_placement -timing_driven -density $place_density

# Chains follow the placement, so they are stitched only now.
scan_stitch $scan_chains_core $scan_strip $port_buffer

# Designed reset trees, held as built, since repair strings its buffers
# along the longest wires. Their nets are spaced apart from their
# neighbours instead, so that switching next to them couples no pulse
# onto an asynchronous reset.
set block [ord::get_db_block]
create_ndr -name $reset_rule -spacing [list $reset_rule_layers *2]
set index 0
foreach port {core_rst_n apb_rst_n} {
  reset_tree $port reset_tree_$index
  incr index
}

# scan_en and any other net that reaches 64 reset or scan enable pins gets
# a balanced tree from the placed loads.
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
