# ----------------------------------------------------------------------------
# groute.tcl
# Global routing, antenna repair and timing on global routes
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/load.tcl
set ::clock_tree_built 1
load_design $flow_dir/cts.odb func $repair_corners

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $flow_dir/reports
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose

# Antenna diodes on the long nets, then the routes that they touched
unset_dont_use $antenna_cell
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set_dont_use $antenna_cell
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# Hold at both corners on the global routes, where the wires first show
estimate_parasitics -global_routing
repair_design -slew_margin $late_slew_margin -cap_margin $late_cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage groute
