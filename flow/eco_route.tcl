# ----------------------------------------------------------------------------
# eco_route.tcl
# Routing of the patch's nets alone, and antennas
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/load.tcl
source flow/eco_place.tcl
set ::clock_tree_built 1
load_design $flow_dir/eco_repair.odb func
source $flow_dir/eco_keepout_boxes.tcl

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

# Every other routed net is held: its wires become special wires of the
# same shapes, which the router neither routes nor moves. The router alone
# moved about 50 neighbours to make way, clock leaves among them. This
# session's layout is only a scratch copy: the held nets leave it without
# wires, and their wiring is spliced back from the repair stage's DEF.
set patch_names {}
foreach net $patch_nets { dict set patch_names [$net getName] 1 }

# A net whose Metal1, Metal2 or Via1 shapes cross a new cell is not held,
# since it can shut in the cell's pins, and is routed again with the patch.
# Holding the clock leaves among them left two pins without access.
set tile 20000
set margin 500
set new_boxes {}
set list [open $flow_dir/eco_repair_cells.txt r]
while {[gets $list line] >= 0} {
  if {![regexp {^(\S+)} $line -> name]} continue
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
      dict lappend new_boxes "$tx,$ty" [list $x0 $y0 $x1 $y1]
    }
  }
}
close $list

proc eco_crosses_new {x0 y0 x1 y1} {
  global new_boxes tile
  for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
      if {![dict exists $new_boxes "$tx,$ty"]} continue
      foreach box [dict get $new_boxes "$tx,$ty"] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
      }
    }
  }
  return 0
}

set held [open $flow_dir/eco_held_nets.txt w]
set released [open $flow_dir/eco_released_nets.txt w]
set shape [odb::dbShape]
set shapes 0
set released_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch_names [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set items {}
  set crossing 0
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      lappend items [list via $via $x $y]
      if {[string match Via1* [$via getName]] && [eco_crosses_new $x $y $x $y]} { set crossing 1 }
    } else {
      set box [$shape getBox]
      set layer [$shape getTechLayer]
      lappend items [list box $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getName] in {Metal1 Metal2} && [eco_crosses_new [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set crossing 1
      }
    }
  }
  if {$crossing} {
    puts $released [$net getName]
    incr released_count
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $items {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $item kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  puts $held [$net getName]
}
close $held
close $released
puts "eco: $shapes shapes of the other nets held, $released_count nets across new cells routed again"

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
  eco_legalize $diodes 0

  set touched {}
  foreach inst $diodes {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { lappend touched [$iterm getNet] }
    }
  }
  eco_reroute [lsort -unique $touched]
  route_in_detail $flow_dir/reports/eco_route_drc.rpt
}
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
# Scratch layout
# ----------------------------------------------------------------------------

# The held nets are ordinary nets again, without wires, and take their
# wiring back in the splice.
set list [open $flow_dir/eco_held_nets.txt r]
while {[gets $list name] >= 0} {
  set net [$block findNet $name]
  odb::dbNet_destroySWires $net
  $net clearSpecial
}
close $list
write_def $flow_dir/eco_route_scratch.def
