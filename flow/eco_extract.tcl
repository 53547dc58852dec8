# ----------------------------------------------------------------------------
# eco_extract.tcl
# Routed change extracted as sign-off extracts it
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/load.tcl

set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $flow_dir/eco_route.odb

foreach {layer ohms} $eco_signoff_cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $eco_signoff_rules
file mkdir $flow_dir/estimate_routed
write_spef $flow_dir/estimate_routed/extracted.spef
