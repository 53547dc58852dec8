# ----------------------------------------------------------------------------
# eco_finish.tcl
# Spliced ECO layout checked, saved and timed
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/load.tcl
set ::clock_tree_built 1

set_thread_count $threads
read_liberty $cell_lib
read_liberty $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $flow_dir/eco_route_spliced.def
read_sdc constraints/func.sdc
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_rc {
  set_layer_rc -via $via -resistance $resistance
}

# The held nets' wiring and the patch's new wiring together
global_connect
check_placement
file mkdir $flow_dir/reports
detailed_route -check_only -output_drc $flow_dir/reports/eco_final_drc.rpt
check_antennas -report_file $flow_dir/reports/eco_final_antenna.rpt

save_stage eco_route
write_verilog $flow_dir/eco_route.v

# Timing on extracted parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/eco_route.spef
read_spef $flow_dir/eco_route.spef
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
