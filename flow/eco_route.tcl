# ----------------------------------------------------------------------------
# eco_route.tcl
# Routing of the patch's nets, antennas and fill
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/load.tcl
source flow/eco_place.tcl
set ::clock_tree_built 1
load_design $flow_dir/eco_repair.odb func

set block [ord::get_db_block]

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc route_in_detail {report} {
  global route_top
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer $route_top -output_drc $report -verbose 1
}

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------

set patch_nets {}
set list [open $flow_dir/eco_repair_nets.txt r]
while {[gets $list name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: net $name of the patch is not in the layout" }
  lappend patch_nets $net
}
close $list
puts "eco: [llength $patch_nets] nets of the patch"

# Their old wires go, and each pin is joined again so that the incremental
# global route takes the net as changed.
proc eco_reroute {nets} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
}

file mkdir $flow_dir/reports
eco_reroute $patch_nets
route_in_detail $flow_dir/reports/eco_route_drc.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes on the nets that break the rule, placed with the start cells held,
# then those nets routed again
for {set round 0} {$round < $eco_antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $flow_dir/reports/eco_antenna_$round.rpt]
  puts "eco: antenna round $round, $violations nets"
  if {$violations == 0} break

  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  unset_dont_use $eco_diode_cell
  repair_antennas $eco_diode_cell -ratio_margin $antenna_margin
  set_dont_use $eco_diode_cell
  set diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend diodes $inst }
  }
  puts "eco: [llength $diodes] diodes"
  set index 0
  foreach inst $diodes {
    while {[$block findInst "eco_$::env(ECO)_diode_$index"] ne "NULL"} { incr index }
    $inst rename "eco_$::env(ECO)_diode_$index"
  }
  eco_legalize $diodes

  set touched {}
  foreach inst $diodes {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { lappend touched [$iterm getNet] }
    }
  }
  eco_reroute [lsort -unique $touched]
  route_in_detail $flow_dir/reports/eco_route_drc.rpt
}
check_placement
check_antennas -report_file $flow_dir/reports/eco_antenna.rpt

# Every cell that the ECO added, for its picture and record
set report [open $flow_dir/eco_route_cells.txt w]
set list [open $flow_dir/eco_repair_cells.txt r]
while {[gets $list line] >= 0} { puts $report $line }
close $list
foreach inst [$block getInsts] {
  if {![string match "eco_$::env(ECO)_diode_*" [$inst getName]]} continue
  set box [$inst getBBox]
  puts $report [format "%-60s %-20s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $report

# ----------------------------------------------------------------------------
# Save and timing
# ----------------------------------------------------------------------------

save_stage eco_route
write_verilog $flow_dir/eco_route.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/eco_route.spef
read_spef $flow_dir/eco_route.spef
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
