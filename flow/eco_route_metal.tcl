# ----------------------------------------------------------------------------
# eco_route_metal.tcl
# New nets and branches routed on Metal1 to Metal3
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
read_def $flow_dir/eco_metal.def
read_sdc constraints/func.sdc
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_rc {
  set_layer_rc -via $via -resistance $resistance
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set shape [odb::dbShape]

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# A changed net without wiring on Metal4 and above is routed whole. A
# changed net with such wiring keeps all of its wiring, the trimmed vias of
# freed pins aside. Its new pins are joined, on a temporary branch net, to
# the pin of the net nearest to them, so that the router never routes the
# net itself and its upper wiring cannot move. The branch lands on that pin
# where the net's own wiring is opened for the route, and is spliced into
# the net afterwards.
proc eco_upper {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $::shape]} {
    if {[$::shape isVia]} {
      set via [expr {[$::shape getTechVia] ne "NULL" ? [$::shape getTechVia] : [$::shape getVia]}]
      if {[regexp {^(Via3|Via4|TopVia)} [$via getName]]} { return 1 }
    } elseif {[[$::shape getTechLayer] getName] ni {Metal1 Metal2 Metal3}} {
      return 1
    }
  }
  return 0
}

set routed {}
set list [open $flow_dir/eco_metal_nets.txt r]
while {[gets $list name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: changed net $name is not in the layout" }
  if {![eco_upper $net]} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set routed $name $net
  }
}
close $list

set new_pins {}
set list [open $flow_dir/eco_pins.tsv r]
gets $list
while {[gets $list line] >= 0} {
  lassign [split $line \t] name inst_name pin direction x y new
  if {$new ne "1" || $inst_name eq "PIN" || [dict exists $routed $name]} continue
  dict lappend new_pins $name [[$block findInst $inst_name] findITerm $pin]
}
close $list

# Landings where an earlier splice broke a rule are not used again.
set avoid {}
if {[file exists $flow_dir/eco_anchors_avoid.txt]} {
  set list [open $flow_dir/eco_anchors_avoid.txt r]
  while {[gets $list line] >= 0} {
    lassign [split $line " "] net_name inst_name pin
    dict set avoid "$inst_name/$pin" 1
  }
  close $list
}

set branches [open $flow_dir/eco_branches.txt w]
set anchors {}
set index 0
dict for {name iterms} $new_pins {
  set net [$block findNet $name]
  set sx 0
  set sy 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sx [expr {$sx + [$box xCenter]}]
    set sy [expr {$sy + [$box yCenter]}]
  }
  set cx [expr {$sx / [llength $iterms]}]
  set cy [expr {$sy / [llength $iterms]}]
  set anchor ""
  set best 1e18
  foreach iterm [$net getITerms] {
    if {$iterm in $iterms} continue
    if {[dict exists $avoid "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} continue
    set box [$iterm getBBox]
    set distance [expr {abs([$box xCenter] - $cx) + abs([$box yCenter] - $cy)}]
    if {$distance < $best} {
      set best $distance
      set anchor $iterm
    }
  }
  if {$anchor eq ""} { error "eco: net $name has no pin to join its new pins to" }
  set branch_name "eco_$::env(ECO)_branch_$index"
  incr index
  set branch [odb::dbNet_create $block $branch_name]
  dict set anchors $name $anchor
  foreach iterm [concat $iterms [list $anchor]] {
    $iterm disconnect
    $iterm connect $branch
  }
  dict set routed $branch_name $branch
  puts $branches "$branch_name $name [[$anchor getInst] getName] [[$anchor getMTerm] getName]"
}
close $branches

set list [open $flow_dir/eco_released_nets.txt r]
while {[gets $list name] >= 0} {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  dict set routed $name $net
}
close $list
puts "eco: [dict size $routed] nets to route, [dict size $anchors] of them branches of held nets"

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# Every other routed net stands as special wiring of the same shapes, which
# the router neither routes nor moves. A held net's shapes on Metal1, Via1,
# Metal2 and Via2 within the window around the pin that anchors its branch
# are left out, so that the branch can reach the pin.
set window 1500
proc eco_inside {box x0 y0 x1 y1} {
  expr {$x1 >= [$box xMin] - $::window && $x0 <= [$box xMax] + $::window && \
        $y1 >= [$box yMin] - $::window && $y0 <= [$box yMax] + $::window}
}

set held [open $flow_dir/eco_held_nets.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $routed $name]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pin_box ""
  if {[dict exists $anchors $name]} { set pin_box [[dict get $anchors $name] getBBox] }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      if {$pin_box ne "" && [regexp {^Via[12]} [$via getName]] && [eco_inside $pin_box $x $y $x $y]} continue
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      set layer [$shape getTechLayer]
      if {$pin_box ne "" && [$layer getName] in {Metal1 Metal2} && \
          [eco_inside $pin_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
      odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  puts $held $name
}
close $held

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal3
global_route -start_incremental
dict for {name net} $routed {
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental

file mkdir $flow_dir/reports
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal3 -bridge_antennas \
  -output_drc $flow_dir/reports/eco_route_drc.rpt -verbose 1

# No routed net may have wire above Metal3.
set report [open $flow_dir/reports/eco_route_layers.txt w]
set above 0
dict for {name net} $routed {
  set counts {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { error "eco: net $name was not routed" }
    puts $report [format "%-50s %s" $name "one pin, no wire"]
    continue
  }
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layer [lindex [split [$via getName] _] 0]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    dict incr counts $layer
    if {$layer ni {Metal1 Via1 Metal2 Via2 Metal3}} { incr above }
  }
  puts $report [format "%-50s %s" $name $counts]
}
close $report
if {$above} { error "eco: $above routed shapes lie above Metal3 (reports/eco_route_layers.txt)" }

# ----------------------------------------------------------------------------
# Scratch layout
# ----------------------------------------------------------------------------

# The held nets are ordinary nets again, without wires, and take their
# wiring back in the splice. The branches stay, for the splice to add them
# to their nets.
set list [open $flow_dir/eco_held_nets.txt r]
while {[gets $list name] >= 0} {
  set net [$block findNet $name]
  odb::dbNet_destroySWires $net
  $net clearSpecial
}
close $list
write_def $flow_dir/eco_route_scratch.def
