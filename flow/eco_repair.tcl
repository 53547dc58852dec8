# ----------------------------------------------------------------------------
# eco_repair.tcl
# Slew, load and timing repair on the patch's nets
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/load.tcl
source flow/eco_place.tcl
set ::clock_tree_built 1
load_design $flow_dir/eco_insert.odb func $repair_corners
source $flow_dir/eco_keepout_boxes.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Held objects
# ----------------------------------------------------------------------------

# Repair may buffer the patch's nets and size its new cells. Every start
# cell is held in size and place, and every net outside the patch as
# routed, since the repair's own legalization moves neighbours otherwise.
set patch_nets {}
set list [open $flow_dir/eco_nets.txt r]
while {[gets $list name] >= 0} { dict set patch_nets $name 1 }
close $list

set new_cells {}
set list [open $flow_dir/eco_cells.txt r]
while {[gets $list line] >= 0} {
  if {[regexp {^(\S+)} $line -> name]} { dict set new_cells $name 1 }
}
close $list

set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} { lappend held_cells $inst }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]] && ![$net isSpecial]} { lappend held_nets $net }
}
set locked {}
foreach inst $held_cells {
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach net $held_nets { $net setDoNotTouch 1 }
puts "eco: [llength $held_cells] cells and [llength $held_nets] nets held"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $late_slew_margin -cap_margin $late_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
puts "eco: [llength $added] cells added by repair"

# Repair names its cells as the flow's own repairs did, so they take the
# change's label instead.
set index 0
foreach inst $added {
  while {[$block findInst "eco_$::env(ECO)_repair_$index"] ne "NULL"} { incr index }
  $inst rename "eco_$::env(ECO)_repair_$index"
}

foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach net $held_nets { $net setDoNotTouch 0 }

# ----------------------------------------------------------------------------
# Legalization and save
# ----------------------------------------------------------------------------

# Repair can rebuild a new cell under another name.
set moving $added
set rebuilt 0
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { incr rebuilt } else { lappend moving $inst }
}
puts "eco: $rebuilt cells of the patch rebuilt by repair"
eco_legalize $moving

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# The patch's cells and nets with those of the repair
set report [open $flow_dir/eco_repair_cells.txt w]
foreach inst $moving {
  set box [$inst getBBox]
  puts $report [format "%-60s %-20s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $report
set names [dict keys $patch_nets]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { lappend names [[$iterm getNet] getName] }
  }
}
set list [open $flow_dir/eco_repair_nets.txt w]
foreach name [lsort -unique $names] {
  if {[$block findNet $name] ne "NULL"} { puts $list $name }
}
close $list

save_stage eco_repair
