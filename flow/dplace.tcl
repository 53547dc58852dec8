# ----------------------------------------------------------------------------
# dplace.tcl
# Design repair, timing repair and detailed placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
load_design $flow_dir/place.odb

estimate_parasitics -placement

# Electrical repair. scan_en sits under case analysis in func, so its net
# is buffered only on request; it feeds every flop and clock gate. The
# smallest buffers are kept out, since long enable wires get strung with
# them. The reset trees are dont_touch and left as built.
set_dont_use $repair_barred
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $repair_barred
detailed_placement

# Setup repair at the slow corner with derates and uncertainty
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Timing repair moves and resizes loads, which can leave a macro's read
# data pins over their 60 fF limit; a second electrical pass mends that.
estimate_parasitics -placement
set_dont_use $repair_barred
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $repair_barred
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage dplace
write_verilog $flow_dir/dplace.v
