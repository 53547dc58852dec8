# ----------------------------------------------------------------------------
# place.tcl
# Timing-driven global placement and scan stitching
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
source flow/scan.tcl
load_design $flow_dir/floorplan.odb

global_placement -timing_driven -density $place_density

# Chains follow the placement, so they are stitched only now.
scan_stitch $scan_chains_core $scan_strip $port_buffer
global_connect

# Legal places, so that the floorplan checks see the rows as they will be
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place
write_verilog $flow_dir/place.v
