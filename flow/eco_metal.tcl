# ----------------------------------------------------------------------------
# eco_metal.tcl
# Patch joined to spare cells, with no cell changed
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/load.tcl
set ::clock_tree_built 1
load_design $::env(START_DB) func

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Spare cells and tie nets are dont_touch, which the database enforces on
# every connection, so each is released for its own edit and held again.
proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco: net $name already in the layout" }
  odb::dbNet_create $::block $name
}

proc eco_join {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "eco: no net $net_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set old_touch 0
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set net_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_touch
  if {$old ne "NULL"} { $old setDoNotTouch $old_touch }
  $inst setDoNotTouch $touch
}

source $flow_dir/eco_spares.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {[llength [$block getInsts]] != $cells_before} { error "eco: the cell count changed" }

# Every changed net has one driver, and every input of a spare cell that
# the patch took is on a net that has one.
set list [open $flow_dir/eco_metal_nets.txt r]
while {[gets $list name] >= 0} {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers }
  }
  if {$drivers != 1} { error "eco: net $name has $drivers drivers" }
}
close $list

# Pin boxes of the pins taken off their start nets, whose vias the trim
# takes out of those nets' wiring
set list [open $flow_dir/eco_removed_pins.txt r]
set boxes [open $flow_dir/eco_removed_boxes.txt w]
while {[gets $list line] >= 0} {
  lassign [split $line " "] net_name inst_name pin
  set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
  puts $boxes "$net_name $inst_name $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $list
close $boxes

# ----------------------------------------------------------------------------
# Nets that the route may move
# ----------------------------------------------------------------------------

# A net whose Metal1, Metal2 or Via1 shapes cross a spare cell that the
# change uses can shut in the cell's open outputs, so the route takes it
# with the new nets and may move it on Metal1 to Metal3.
set margin 500
set spare_boxes {}
set list [open $flow_dir/eco_spares_used.txt r]
while {[gets $list line] >= 0} {
  set box [[$block findInst [lindex $line 0]] getBBox]
  lappend spare_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
close $list

proc eco_crosses_spare {x0 y0 x1 y1} {
  foreach box $::spare_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}

set changed {}
set list [open $flow_dir/eco_metal_nets.txt r]
while {[gets $list name] >= 0} { dict set changed $name 1 }
close $list

# A net with wiring on Metal4 and above is never routed again, so it stays
# held even where it crosses a spare.
set released [open $flow_dir/eco_released_nets.txt w]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set crossing 0
  set upper 0
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      if {[regexp {^(Via3|Via4|TopVia)} [$via getName]]} { set upper 1 }
      if {[string match Via1* [$via getName]] && [eco_crosses_spare $x $y $x $y]} { set crossing 1 }
    } else {
      set box [$shape getBox]
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {Metal1 Metal2 Metal3}} { set upper 1 }
      if {$layer in {Metal1 Metal2} && [eco_crosses_spare [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set crossing 1
      }
    }
  }
  if {$crossing && !$upper} { puts $released [$net getName] }
}
close $released

write_db  $flow_dir/eco_metal.odb
write_def $flow_dir/eco_metal_untrimmed.def
write_verilog $flow_dir/eco_metal.v
puts "eco: [llength [split [string trim [exec cat $flow_dir/eco_metal_nets.txt]] \n]] nets changed, no cell added"
