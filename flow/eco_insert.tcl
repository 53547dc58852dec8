# ----------------------------------------------------------------------------
# eco_insert.tcl
# Functional patch placed into the routed database
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/load.tcl
source flow/scan.tcl
source flow/eco_place.tcl
set ::clock_tree_built 1
load_design $::env(START_DB) func

# Keep-outs from the start's sign-off run, found before the patch
source $flow_dir/eco_keepouts.tcl
eco_find_keepouts $flow_dir/eco_keepout_boxes.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set ::eco_block $block
set ::eco_new {}
set ::eco_nets {}
set ::eco_touched {}
set ::eco_touched_names {}
set ::eco_tree_pins {}

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------

# The layout holds the netlist's escaped names with their brackets
# escaped, as in u_unit.register\[3\], and the patch's names are made so.
proc eco_db_name {name} {
  if {[string first "\\\[" $name] >= 0} { return $name }
  return [string map {"[" "\\[" "]" "\\]"} $name]
}

proc eco_add_cell {name cell} {
  set name [eco_db_name $name]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "eco: no master $cell" }
  if {[$::eco_block findInst $name] ne "NULL"} { error "eco: $name already in the layout" }
  lappend ::eco_new [odb::dbInst_create $::eco_block $master $name]
}

# New nets take a prefix, since the new netlist's net names can stand for
# other nets in the layout.
proc eco_drive {name pin net} {
  set inst [$::eco_block findInst [eco_db_name $name]]
  set new [odb::dbNet_create $::eco_block "eco_[eco_db_name $net]"]
  if {$new eq "NULL"} { error "eco: net eco_$net exists" }
  dict set ::eco_nets $net $new
  [$inst findITerm $pin] connect $new
}

# Net of a reference: a new net, an input port's net, or the net that a
# start cell's output pin drives.
proc eco_net {reference} {
  lassign $reference kind name pin old_net sink sink_pin
  switch $kind {
    new  { return [dict get $::eco_nets $name] }
    port {
      set bterm [$::eco_block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: no port $name" }
      return [$bterm getNet]
    }
    old {
      set inst [$::eco_block findInst [eco_db_name $name]]
      if {$inst eq "NULL"} {
        foreach candidate [list [eco_db_name $old_net] $old_net] {
          set net [$::eco_block findNet $candidate]
          if {$net ne "NULL"} { return $net }
        }
        set register [$::eco_block findInst [eco_db_name $sink]]
        if {$sink eq "" || $register eq "NULL"} { error "eco: start cell $name and net $old_net are not in the layout" }
        return [[$register findITerm $sink_pin] getNet]
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "eco: $name ([[$inst getMaster] getName]) has no pin $pin" }
      if {[$iterm getNet] eq "NULL"} { error "eco: $name/$pin drives no net" }
      return [$iterm getNet]
    }
  }
  error "eco: unknown reference $reference"
}

proc eco_reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::eco_touched $old
    lappend ::eco_touched_names [$old getName]
  }
  $iterm connect $net
}

proc eco_connect {name pin reference} {
  set name [eco_db_name $name]
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  eco_reconnect $inst $pin [eco_net $reference]
  if {[lindex $reference 0] ne "new"} { lappend ::eco_tree_pins [list $name $pin [eco_net $reference] 0] }
}

# Clock and reset pins join the buffer tree of their source.
proc eco_connect_tree {name pin reference} {
  set name [eco_db_name $name]
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  eco_reconnect $inst $pin [eco_net $reference]
  lappend ::eco_tree_pins [list $name $pin [eco_net $reference] 1]
}

proc eco_connect_port {port reference} {
  set net [[$::eco_block findBTerm $port] getNet]
  set driver [scan_driver $net]
  if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} { error "eco: $port has no port buffer" }
  eco_reconnect [$driver getInst] A [eco_net $reference]
}

proc eco_remove_register {name} {
  set inst [$::eco_block findInst [eco_db_name $name]]
  if {$inst eq "NULL"} { error "eco: no register $name" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend ::eco_touched [$iterm getNet]
      lappend ::eco_touched_names [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  incr ::eco_removed
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set ::eco_removed 0
source $::env(PATCH)
puts "eco: [llength $::eco_new] cells added by the patch"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Cells whose outputs lost every load go, back through their cones. Flops,
# macros, clock gates and port buffers stay.
proc eco_has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set queue $::eco_touched
set swept {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $swept $net] || [eco_has_loads $net]} continue
  set driver [scan_driver $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [regexp $eco_kept_cells $master]} continue
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_has_loads [$iterm getNet]]} { set dead 0 }
  }
  if {!$dead} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  puts "eco: removed [$inst getName] ($master)"
  odb::dbInst_destroy $inst
  incr ::eco_removed
  dict set swept $net 1
  foreach input $inputs { lappend ::eco_touched_names [$input getName] }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  lappend queue {*}$inputs
}
puts "eco: $::eco_removed cells removed"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# New flops become scan flops under their own names.
set new_flops {}
foreach inst $::eco_new {
  if {[string match sg13g2_*df* [[$inst getMaster] getName]]} { lappend new_flops [$inst getName] }
}
set new_names [lmap inst $::eco_new { $inst getName }]
scan_replace_flops $scan_flop $scan_flop_q
set ::eco_new [lmap name $new_names { $block findInst $name }]
set flops [lmap name $new_flops { $block findInst $name }]

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------

# Nets below a source through buffers and inverters, each with the number
# of inversions from the source
proc eco_tree_nets {root} {
  set nets [list [list $root 0]]
  set result {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    lappend result [list $net $parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} { lappend nets [list [$output getNet] $parity] }
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend nets [list [$output getNet] [expr {1 - $parity}]] }
      }
    }
  }
  return $result
}

proc eco_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc eco_distance {inst net} {
  set driver [scan_driver $net]
  if {$driver eq ""} {
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
  } else {
    set box [[$driver getInst] getBBox]
  }
  set cell [$inst getBBox]
  return [expr {abs([$box xMin] - [$cell xMin]) + abs([$box yMin] - [$cell yMin])}]
}

# A clock pin takes the nearest leaf net of its tree with room under the
# fanout limit, a reset pin the nearest net of its tree with room, and a
# data pin the nearest net of its buffer tree.
# A port's own net is left to its port buffer.
proc eco_join_tree {inst pin root tree} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [scan_driver $root]
    if {$driver eq ""} break
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      set parity [expr {1 - $parity}]
    } elseif {![regexp {^sg13g2_buf_} $master]} {
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set best ""
  set best_key {}
  foreach item [eco_tree_nets $root] {
    lassign $item net net_parity
    if {$net_parity != $parity} continue
    if {[llength [$net getBTerms]] && [scan_driver $net] eq ""} continue
    set full [expr {[eco_loads $net] >= $::clock_fanout}]
    if {$tree && $full} continue
    if {$tree && $pin eq "CLK"} {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
      }
      set driver [scan_driver $net]
      if {!$leaf || $driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
      if {[eco_distance $inst $net] > $::eco_leaf_reach * [$::eco_block getDbUnitsPerMicron]} continue
    }
    set key [list $full [eco_distance $inst $net]]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $net
      set best_key $key
    }
  }
  if {$best eq "" && $tree && $pin eq "CLK"} { set best [eco_new_leaf $inst $root] }
  if {$best eq ""} { error "eco: no net of [$root getName]'s tree for [$inst getName]/$pin" }
  if {$best ne [[$inst findITerm $pin] getNet]} {
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $best
  }
  return $best
}

# A clock tree leaf of its own for a new flop that finds none with room
# within reach: a buffer like the nearest leaf driver of the tree whose
# input net has room, fed from that net, beside the flop.
proc eco_new_leaf {inst root} {
  set block $::eco_block
  set best ""
  set best_distance 0
  foreach item [eco_tree_nets $root] {
    set net [lindex $item 0]
    set driver [scan_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
    }
    if {!$leaf} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[eco_loads $parent] >= $::clock_fanout} continue
    set distance [eco_distance $inst $net]
    if {$best eq "" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no room in [$root getName]'s tree for a leaf of [$inst getName]" }
  set index 0
  while {[$block findInst "eco_$::env(ECO)_clock_$index"] ne "NULL"} { incr index }
  set buffer [odb::dbInst_create $block [$best getMaster] "eco_$::env(ECO)_clock_$index"]
  set net [odb::dbNet_create $block "eco_$::env(ECO)_clock_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend ::eco_new $buffer
  dict set ::eco_is_new $buffer 1
  puts "eco: [$buffer getName] ([[$best getMaster] getName]) beside [$inst getName], fed as [$best getName]"
  return $net
}

# Each new cell starts at the median of the start cells that it feeds,
# counted through new cells up to the start registers that take the change,
# so that a cone gathers beside the register that it feeds. A cell that feeds
# no start cell takes the start cells that drive it. Nets of more than 16
# pins (clocks, resets) do not count.
proc eco_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_anchors {inst direction depth} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 16} continue
    if {($direction eq "forward") != [$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
      if {![dict exists $::eco_is_new $cell]} {
        lappend points [eco_point $cell]
      } elseif {$depth < 6} {
        lappend points {*}[eco_anchors $cell $direction [expr {$depth + 1}]]
      }
    }
  }
  return $points
}

proc eco_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A new flop behind a clock gate sits among the gate's other flops, so that
# the gated branch keeps its length and its skew.
proc eco_gate_anchors {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return {} }
  set root [$clock getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [scan_driver $root]
    if {$driver eq ""} { return {} }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} break
    if {![regexp {^sg13g2_buf_} $master]} { return {} }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set points {}
  foreach item [eco_tree_nets $root] {
    foreach iterm [[lindex $item 0] getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && ![dict exists $::eco_is_new $cell]
          && [string match sg13g2_sdf* [[$cell getMaster] getName]]} { lappend points [eco_point $cell] }
    }
  }
  return $points
}

set ::eco_is_new {}
foreach inst $::eco_new { dict set ::eco_is_new $inst 1 }
foreach inst $::eco_new {
  set points [eco_gate_anchors $inst]
  if {![llength $points]} { set points [eco_anchors $inst forward 0] }
  if {![llength $points]} { set points [eco_anchors $inst backward 0] }
  if {![llength $points]} { error "eco: [$inst getName] joins no start cell" }
  $inst setLocation [eco_median [lmap point $points { lindex $point 0 }]] [eco_median [lmap point $points { lindex $point 1 }]]
  $inst setPlacementStatus PLACED
}

# A new flop takes the clock leaf with room that lies nearest to its place,
# and then stands beside that leaf's driver, so that no leaf gets a long
# wire. The leaves near the changed registers are mostly full, and flops
# joined to far leaves from there slowed those leaves' clock slew to 203 ps.
set other_pins {}
foreach item $::eco_tree_pins {
  lassign $item name pin root tree
  if {$pin ne "CLK"} {
    lappend other_pins $item
    continue
  }
  set inst [$block findInst $name]
  set net [eco_join_tree $inst CLK $root 1]
  set driver [[scan_driver $net] getInst]
  set box [$driver getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  puts "eco: [$inst getName]/CLK on [$net getName] ([eco_loads $net] loads)"
}
set ::eco_tree_pins $other_pins
foreach inst $::eco_new {
  if {[$inst getPlacementStatus] ne "PLACED"} { error "eco: no place found for [$inst getName]" }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

eco_legalize $::eco_new

# ----------------------------------------------------------------------------
# Tree and scan joins
# ----------------------------------------------------------------------------

set joined {}
foreach item $::eco_tree_pins {
  lassign $item name pin root tree
  set inst [$block findInst $name]
  set net [eco_join_tree $inst $pin $root $tree]
  if {!$tree} { dict lappend joined $net [$inst findITerm $pin] }
  puts "eco: [$inst getName]/$pin on [$net getName] ([eco_loads $net] loads)"
}

# A start net that takes several new data pins drives them through a buffer
# of their own beside its start driver, so that this driver, sized for its
# start loads, sees one more input. A weak start driver of a frame strobe's
# start otherwise took five new loads and 100 fF over 270 um, and its
# counters' setup fell to +0.12 ns.
set index 0
dict for {net iterms} $joined {
  if {[llength $iterms] < $eco_split_loads} continue
  while {[$block findInst "eco_$::env(ECO)_split_$index"] ne "NULL"} { incr index }
  set buffer [odb::dbInst_create $block [$db findMaster $eco_split_cell] "eco_$::env(ECO)_split_$index"]
  set output [odb::dbNet_create $block "eco_$::env(ECO)_split_net_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  set driver [scan_driver $net]
  if {$driver eq ""} { error "eco: [$net getName] has no driver for its split" }
  lassign [eco_point [$driver getInst]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::eco_new $buffer
  lappend split_buffers $buffer
  puts "eco: [$buffer getName] takes [llength $iterms] new loads of [$net getName]"
}
if {[info exists split_buffers]} { eco_legalize $split_buffers }

# Scan enable from the nearest leaf of its tree, and each new flop into the
# chain of its nearest neighbour on the same clock: the neighbour's scan
# output now passes through the new flop.
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  eco_join_tree $inst SCE $scan_en 0
  set clock [scan_clock_of $inst]
  set best ""
  set best_distance 0
  foreach net [lsort -unique [lmap other [$block getInsts] {
      expr {[[$other getMaster] getName] in $scan_flops && $other ni $flops ? [[$other findITerm SCD] getNet] : ""} }]] {
    if {$net eq "" || $net eq "NULL"} continue
    set driver [scan_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $scan_flops || [$driver getInst] in $flops} continue
    if {[scan_clock_of [$driver getInst]] ne $clock} continue
    set distance [eco_distance $inst $net]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no chain on $clock for [$inst getName]" }
  set next {}
  foreach iterm [$best getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next $iterm }
  }
  [$inst findITerm SCD] connect $best
  set q [scan_q_net $block $inst]
  foreach iterm $next {
    $iterm disconnect
    $iterm connect $q
  }
  puts "eco: [$inst getName] stitched after [[[scan_driver $best] getInst] getName]"
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

set report [open $flow_dir/eco_cells.txt w]
foreach inst $::eco_new {
  set box [$inst getBBox]
  puts $report [format "%-60s %-20s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $report

# Nets to route again: those of the new cells and those that lost a pin
set names $::eco_touched_names
foreach inst $::eco_new {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { lappend names [[$iterm getNet] getName] }
  }
}
set list [open $flow_dir/eco_nets.txt w]
foreach name [lsort -unique $names] {
  if {[$block findNet $name] ne "NULL"} { puts $list $name }
}
close $list
puts "eco: [llength $::eco_new] cells added, $::eco_removed removed"

save_stage eco_insert
