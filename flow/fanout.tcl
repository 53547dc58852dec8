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
