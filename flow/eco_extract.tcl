# ----------------------------------------------------------------------------
# eco_extract.tcl
# Routed change extracted as sign-off extracts it
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/load.tcl

# Runs in OpenROAD on the routed DEF, as sign-off's extraction does. The
# layout tool's extraction reads about 5% more capacitance with the same
# rules, which put setup at the slow corner up to 71 ps under sign-off's.
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $flow_dir/eco_route.def

foreach {layer ohms} $eco_signoff_cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $eco_signoff_rules
file mkdir $flow_dir/estimate_routed
write_spef $flow_dir/estimate_routed/extracted.spef
