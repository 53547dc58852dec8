# ----------------------------------------------------------------------------
# route.tcl
# Detailed routing, hold repair on extracted wires, fill and timing
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/load.tcl
source flow/stacks.tcl
set ::clock_tree_built 1
load_design $flow_dir/groute.odb func $repair_corners

proc route_in_detail {report} {
  global route_top
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer $route_top -output_drc $report -verbose 1
}

proc extracted_timing {name} {
  global extraction_rules flow_dir
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $flow_dir/$name.spef
  read_spef $flow_dir/$name.spef
}

route_in_detail $flow_dir/reports/route_drc.rpt

# Slew, capacitance, setup and hold on extracted wires. Sign-off reads the corners with 12%
# more and less capacitance than this extraction, so margins stay. The cells
# that the repair adds are placed and their nets routed again.
extracted_timing route_first
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $late_slew_margin -cap_margin $late_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
route_in_detail $flow_dir/reports/route_drc.rpt

# Fill cells alone, since decap cells break Metal1 spacing in the kit's deck
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $flow_dir/reports/antenna.rpt

save_stage route
write_verilog $flow_dir/route.v

# Timing on extracted parasitics at both corners
extracted_timing route
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency

# High-current cells and the stacks under them
report_stack_cells $stack_cell_current $supply_volts
