# ----------------------------------------------------------------------------
# fanout.tcl
# Balanced buffer trees for the reset and scan enable nets
# ----------------------------------------------------------------------------

# Loads below a net, through any buffers already on it: the leaf pins and
# the buffers passed on the way.
proc fanout_leaves {net} {
  set leaves {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lassign [fanout_leaves [[$inst findITerm X] getNet]] below passed
      lappend leaves {*}$below
      lappend buffers $inst {*}$passed
    } else {
      lappend leaves $iterm
    }
  }
  return [list $leaves $buffers]
}

# Replaces whatever buffers a net has by a tree in which every buffer drives
# at most fanout pins of loads that lie near each other. Loads are grouped
# along a serpentine over strips sized to the group count, level by level.
proc fanout_tree {net buffer_cell fanout prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set core   [$block getCoreArea]
  set area   [expr {double([$core dx]) * [$core dy]}]

  lassign [fanout_leaves $net] leaves buffers
  foreach buffer $buffers {
    set out [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} { odb::dbNet_destroy $out }
  }

  # getAvgXY returns a status ahead of x and y. Taken whole, it put every
  # buffer at x = 1 dbu with the loads' mean x as its y.
  set items [lmap iterm $leaves { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]
  set level 0
  set made 0
  while {[llength $items] > $fanout} {
    set strip [expr {max(1, int(sqrt($area * $fanout / [llength $items])))}]
    set keyed [lmap item $items {
      lassign $item iterm x y
      set row [expr {int(($y - [$core yMin]) / $strip)}]
      list $row [expr {$row % 2 ? -$x : $x}] $item
    }]
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set x 0
      set y 0
      foreach item $group { incr x [lindex $item 1]; incr y [lindex $item 2] }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]

      set name "${prefix}_${level}_$made"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      foreach item $group { [lindex $item 0] connect $branch }
      [$buffer findITerm X] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr made
    }
    set items $next
    incr level
  }
  foreach item $items { [lindex $item 0] connect $net }
  puts "fanout: [$net getName] drives [llength $leaves] pins through $made buffers in $level levels"
}

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------

# Removes the repeaters below a net and hangs their loads on it again.
# Returns the loads as {iterm x y}.
proc strip_repeaters {net} {
  lassign [fanout_leaves $net] leaves buffers
  set emptied {}
  foreach buffer $buffers {
    lappend emptied [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach iterm $leaves { $iterm connect $net }
  foreach other $emptied {
    if {$other ne $net && [llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} { odb::dbNet_destroy $other }
  }
  lmap iterm $leaves { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }
}

# Splits items {iterm x y} into groups of near-equal count, none above
# capacity, by cutting the wider spread of the items again and again.
proc split_balanced {items groups capacity} {
  if {$groups <= 1} { return [list $items] }
  set first [expr {$groups / 2}]
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set ordered [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set count [llength $ordered]
  set cut [expr {round(double($count) * $first / $groups)}]
  set cut [expr {min(max($cut, $count - ($groups - $first) * $capacity), $first * $capacity)}]
  concat [split_balanced [lrange $ordered 0 [expr {$cut - 1}]] $first $capacity] \
         [split_balanced [lrange $ordered $cut end] [expr {$groups - $first}] $capacity]
}

# New buffer prefix_level_index centred at x y (database units), fed from
# input and driving a net of its own
proc reset_buffer {cell prefix level x y input} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set index 0
  while {[$block findInst ${prefix}_${level}_$index] ne "NULL"} { incr index }
  set name   ${prefix}_${level}_$index
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect [odb::dbNet_create $block ${name}_net]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Mean position of items {iterm x y}
proc items_center {items} {
  set x 0
  set y 0
  foreach item $items { incr x [lindex $item 1]; incr y [lindex $item 2] }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Cell of a reset tree buffer at x y driving loads {object x y}: the
# smallest of reset_cells whose drive takes the load of the pins and of a
# wire as long as the half-perimeter of the driver and its loads
proc reset_cell {x y loads} {
  global reset_cells reset_load_per_drive reset_pin_load signal_wire_rc
  set xs [concat $x [lmap load $loads { lindex $load 1 }]]
  set ys [concat $y [lmap load $loads { lindex $load 2 }]]
  set wire [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])
                  / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set load [expr {$wire * [lindex $signal_wire_rc 1] + [llength $loads] * $reset_pin_load}]
  foreach {cell drive} $reset_cells {
    if {$load <= $drive * $reset_load_per_drive} break
  }
  return $cell
}

# Branch of a reset tree: a buffer at x y, fed from input. On level 0 it
# drives the items, above that one branch at the centre of each share of at
# most fanout^level items. Returns the buffers made.
proc reset_branch {items level input x y prefix} {
  global reset_fanout
  if {$level == 0} {
    set loads $items
  } else {
    set capacity [expr {int(pow($reset_fanout, $level))}]
    set groups [split_balanced $items [expr {int(ceil(double([llength $items]) / $capacity))}] $capacity]
    set loads [lmap group $groups { list $group {*}[items_center $group] }]
  }

  set buffer [reset_buffer [reset_cell $x $y $loads] $prefix $level $x $y $input]
  set output [[$buffer findITerm X] getNet]
  if {$level == 0} {
    foreach item $items { [lindex $item 0] connect $output }
    return [list $buffer]
  }
  set made [list $buffer]
  foreach load $loads {
    lappend made {*}[reset_branch [lindex $load 0] [expr {$level - 1}] $output {*}[lrange $load 1 2] $prefix]
  }
  return $made
}

# Designed tree for a reset port. The port buffer moves to the pin and is
# sized for its loads, and the repeaters that placement left below it go.
# Each cell that passes the reset on to further reset pins (the bypass
# multiplexer of reset_sync) drives a balanced tree over its loads, with a
# level for each factor of the fanout. The tree's first buffer stands beside
# that cell. Where the centre of the loads lies beyond reach, it stands at
# that centre instead, behind one more buffer beside the cell, a level that
# every branch shares. Its nets take the reset rule's spacing, and the tree
# is dont_touch from then on, so no repair adds to it. Returns the buffers
# made.
proc reset_tree {port prefix} {
  global reset_fanout reset_cells reset_reach reset_rule
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads [strip_repeaters $port_net]
  set port_buffer [[lindex $loads 0 0] getInst]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
    error "reset_tree: $port does not end on one port buffer"
  }

  # Port buffer at the pin, inside the core
  set pin    [[lindex [$bterm getBPins] 0] getBBox]
  set core   [$block getCoreArea]
  set master [$port_buffer getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $port_buffer setLocation $x $y

  set sync_net [[$port_buffer findITerm X] getNet]
  set held_nets [list $port_net $sync_net]
  set made {}
  set sync_loads [strip_repeaters $sync_net]
  lassign [lrange [[$port_buffer findITerm X] getAvgXY] 1 2] x y
  $port_buffer setDoNotTouch 0
  $port_buffer swapMaster [[ord::get_db] findMaster [reset_cell $x $y $sync_loads]]
  foreach load $sync_loads {
    set iterm [lindex $load 0]
    if {[[$iterm getMTerm] getName] eq "RESET_B"} continue
    set source [$iterm getInst]
    foreach output [$source getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lassign [fanout_leaves [$output getNet]] below
      if {"RESET_B" ni [lmap leaf $below { [$leaf getMTerm] getName }]} continue

      set net [$output getNet]
      lappend held_nets $net
      set items [strip_repeaters $net]
      set level 0
      while {pow($reset_fanout, $level + 1) < [llength $items]} { incr level }
      lassign [lrange [$output getAvgXY] 1 2] source_x source_y
      lassign [items_center $items] center_x center_y
      set distance [expr {double(abs($center_x - $source_x) + abs($center_y - $source_y)) / [$block getDbUnitsPerMicron]}]

      if {$distance > $reset_reach} {
        set driver [reset_buffer [lindex $reset_cells end-1] $prefix [expr {$level + 1}] $source_x $source_y $net]
        set branch [concat $driver [reset_branch $items $level [[$driver findITerm X] getNet] $center_x $center_y $prefix]]
      } else {
        set branch [reset_branch $items $level $net $source_x $source_y $prefix]
      }
      lappend made {*}$branch
      puts [format "reset: %s drives %d loads from %s through %d buffers in %d levels, centre %.0f um away" \
        $port [llength $items] [$source getName] [llength $branch] [expr {$level + 1 + ($distance > $reset_reach)}] $distance]
    }
  }

  foreach buffer $made { lappend held_nets [[$buffer findITerm X] getNet] }
  foreach net $held_nets {
    assign_ndr -ndr $reset_rule -net [$net getName]
    $net setDoNotTouch 1
  }
  foreach buffer [concat $port_buffer $made] { $buffer setDoNotTouch 1 }
  return $made
}
