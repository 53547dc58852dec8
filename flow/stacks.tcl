# ----------------------------------------------------------------------------
# stacks.tcl
# High-current cells centred on the rails' via stacks
# ----------------------------------------------------------------------------

# Via1 arrays of the supply nets on the Metal1 rails, as a dictionary from
# the rail's y to a list of {x_low x_high}, in database units
proc rail_stacks {} {
  set stacks [dict create]
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {[[$via getBottomLayer] getName] ne "Metal1"} continue
        dict lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $stacks
}

# Cells that draw more than the threshold (mA) at the slow corner, with the
# SDC's clocks and the default activity elsewhere, as {inst milliamps},
# largest first
proc high_current_cells {threshold volts} {
  set corner [sta::find_corner slow]
  if {$corner eq "NULL"} { set corner [sta::cmd_corner] }
  set found {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set milliamps [expr {[lindex [sta::instance_power $cell $corner] 3] / $volts * 1e3}]
    if {$milliamps > $threshold} { lappend found [list $inst $milliamps] }
  }
  lsort -real -decreasing -index 1 $found
}

# The stack under a cell's centre on either of its rails, as {y x_low
# x_high}, or an empty list. The centres must meet within half a site, so
# that the cell's pin metal overhangs the stack evenly.
proc stack_under {inst stacks} {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set tolerance [expr {[[[$inst getMaster] getSite] getWidth] / 2}]
  foreach rail [list [$box yMin] [$box yMax]] {
    if {![dict exists $stacks $rail]} continue
    foreach span [dict get $stacks $rail] {
      lassign $span low high
      if {abs(2 * $center - $low - $high) <= 2 * $tolerance} { return [list $rail $low $high] }
    }
  }
  return {}
}

# Share of a cell's current that the rail at rail_y carries to its nearer
# stack, for a cell centred at x: the far part of the stretch over its
# length, or all of it where the rail has a stack on one side only
proc rail_share {stacks rail_y x} {
  set west {}
  set east {}
  if {[dict exists $stacks $rail_y]} {
    foreach span [dict get $stacks $rail_y] {
      lassign $span low high
      if {$high <= $x && ($west eq "" || $high > $west)} { set west $high }
      if {$low >= $x && ($east eq "" || $low < $east)} { set east $low }
    }
  }
  if {$west eq "" || $east eq ""} { return 1.0 }
  expr {double(max($x - $west, $east - $x)) / ($east - $west)}
}

# Moves each cell, largest first, to a site within reach rows up or down
# where its centre lies on a via stack of either rail of the row, so that
# its current on that rail enters the stack's cuts directly. Of those sites
# it takes the nearest at which the other rail is fed from both sides, and
# the nearest of all where none is. A cell that stands so already stays.
# The cells are left FIRM, so that legalising moves their neighbours
# instead.
proc place_at_stacks {cells reach share_limit} {
  set block [ord::get_db_block]
  set stacks [rail_stacks]
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  # cells held in place already, spare islands among them, by row
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set moved 0
  foreach cell $cells {
    set inst [lindex $cell 0]
    set box [$inst getBBox]
    set width  [$box getDX]
    set height [$box getDY]

    # already on a stack, with the other rail fed from both sides
    set stack [stack_under $inst $stacks]
    if {[llength $stack]} {
      set other [expr {[lindex $stack 0] == [$box yMin] ? [$box yMax] : [$box yMin]}]
      if {[rail_share $stacks $other [expr {[$box xMin] + $width / 2}]] <= $share_limit} {
        $inst setPlacementStatus FIRM
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        continue
      }
    }
    set best {}
    set best_cost {2 Inf}
    for {set step [expr {-$reach}]} {$step <= $reach} {incr step} {
      set y [expr {[$box yMin] + $step * $height}]
      if {![dict exists $segments $y]} continue
      foreach segment [dict get $segments $y] {
        lassign $segment low high site orient
        foreach rail [list $y [expr {$y + $height}]] other [list [expr {$y + $height}] $y] {
          if {![dict exists $stacks $rail]} continue
          foreach span [dict get $stacks $rail] {
            set center [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
            set x [expr {$low + round(double($center - $width / 2 - $low) / $site) * $site}]
            if {$x < $low || $x + $width > $high} continue
            set share [rail_share $stacks $other [expr {$x + $width / 2}]]
            set cost [list [expr {$share > $share_limit}] [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]]
            if {[lindex $cost 0] > [lindex $best_cost 0]} continue
            if {[lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] >= [lindex $best_cost 1]} continue
            set clear 1
            if {[dict exists $taken $y]} {
              foreach occupied [dict get $taken $y] {
                if {$x < [lindex $occupied 1] && [lindex $occupied 0] < $x + $width} { set clear 0; break }
              }
            }
            if {$clear} {
              set best [list $x $y $orient $share]
              set best_cost $cost
            }
          }
        }
      }
    }
    if {![llength $best]} {
      puts [format "stacks: no free stack within %d rows of %s" $reach [$inst getName]]
      continue
    }
    lassign $best x y orient share
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    incr moved
    puts [format "stacks: %-44s %.4f mA, moved %.2f um, %.2f of it on the other rail" [$inst getName] \
      [lindex $cell 1] [expr {double([lindex $best_cost 1]) / [$block getDbUnitsPerMicron]}] $share]
  }
  return $moved
}

# Prints each high-current cell and the stack under its centre, and returns
# the number that stand on none
proc report_stack_cells {threshold volts} {
  set stacks [rail_stacks]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set off 0
  set cells [high_current_cells $threshold $volts]
  foreach cell $cells {
    lassign $cell inst milliamps
    set stack [stack_under $inst $stacks]
    if {[llength $stack]} {
      lassign $stack rail low high
      set box [$inst getBBox]
      set other [expr {$rail == [$box yMin] ? [$box yMax] : [$box yMin]}]
      set share [rail_share $stacks $other [expr {([$box xMin] + [$box xMax]) / 2}]]
      set place [format "on the stack at %.2f to %.2f um, rail y %.2f um, %.2f on the other rail" \
        [expr {double($low) / $units}] [expr {double($high) / $units}] [expr {double($rail) / $units}] $share]
    } else {
      set place "on no stack"
      incr off
    }
    puts [format "stacks: %-44s %-14s %.4f mA %s" [$inst getName] [[$inst getMaster] getName] $milliamps $place]
  }
  puts [format "stacks: %d cells above %.3f mA, %d on no stack" [llength $cells] $threshold $off]
  return $off
}
