# ----------------------------------------------------------------------------
# route.tcl
# Fill, detailed routing, antenna check and extracted timing
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/load.tcl
set ::clock_tree_built 1
load_design $flow_dir/groute.odb func $repair_corners

# Fill cells go in before the router, which then keeps clear of them. No
# decap cell is used, since those break Metal1 spacing in the kit's deck.
filler_placement $fill_cells
global_connect
check_placement

detailed_route -bottom_routing_layer Metal2 -top_routing_layer $route_top \
  -output_drc $flow_dir/reports/route_drc.rpt -verbose 1

check_antennas -report_file $flow_dir/reports/antenna.rpt
global_connect

save_stage route
write_verilog $flow_dir/route.v

# Timing on extracted parasitics at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/route.spef
read_spef $flow_dir/route.spef
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
