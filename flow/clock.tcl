# ----------------------------------------------------------------------------
# clock.tcl
# Procedures of the planned clock trunk
# ----------------------------------------------------------------------------

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# New buffer at x y (database units) between two nets; the output net is
# made here and returned.
proc clock_buffer {cell name x y input} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst   [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set x [expr {max(0, $x - [$master getWidth] / 2)}]
  set y [expr {max(0, $y - [$master getHeight] / 2)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# Groups of points by k-means, seeded along a serpentine over the points.
# Items are {object x y}; returns a list of {x y members}.
proc cluster_points {items count} {
  set ordered [lsort -integer -index 1 $items]
  set centers {}
  for {set index 0} {$index < $count} {incr index} {
    set item [lindex $ordered [expr {int(($index + 0.5) * [llength $ordered] / $count)}]]
    lappend centers [lrange $item 1 2]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach item $items {
      lassign $item object x y
      set best 0
      set best_distance Inf
      set index 0
      foreach center $centers {
        set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
        if {$distance < $best_distance} { set best $index; set best_distance $distance }
        incr index
      }
      lset members $best [linsert [lindex $members $best] end $item]
    }
    set moved 0
    set centers [lmap group $members center $centers {
      if {![llength $group]} { set center } else {
        set sum_x 0.0
        set sum_y 0.0
        foreach item $group { set sum_x [expr {$sum_x + [lindex $item 1]}]; set sum_y [expr {$sum_y + [lindex $item 2]}] }
        set new [list [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]]
        if {$new ne $center} { incr moved }
        set new
      }
    }]
    if {!$moved} break
  }
  lmap center $centers group $members { list {*}$center $group }
}

# Clock nets below a net, through buffers and clock gates, with their depth
proc clock_nets_below {net {depth 0}} {
  set found [list $net $depth]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell] && $cell ne "sg13g2_slgcp_1"} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[clock_nets_below [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# A leaf net drives a register or macro clock pin.
proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} { return 1 }
  }
  return 0
}

# Late rising arrival at a pin, in ns
proc pin_arrival {name} {
  get_property [get_pins $name] arrival_max_rise
}

# Register clock pins below a net
proc registers_below {net} {
  set pins {}
  foreach below [dict keys [clock_nets_below $net]] {
    foreach iterm [$below getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([string match sg13g2_*df* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend pins [$iterm getName]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set times [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Delays a branch by buffers ahead of the input of the instance that drives
# it, until the mean arrival at its pins comes within tolerance of target
# (ns). Returns the mean reached.
proc pad_branch {inst pins target tolerance cell} {
  set mean [mean_arrival $pins]
  set index 0
  set name [$inst getName]
  lassign [inst_center $inst] x y
  while {$mean < $target - $tolerance && $index < 24} {
    set before $mean
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name/A] -location [list [um $x] [um [expr {$y + [dbu 4.0] * ($index + 1)}]]] \
      -buffer_name ${name}_delay_$index -net_name ${name}_delay_$index
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
    incr index
    if {$mean - $before <= 0.0} break
    # Stop where one more stage would overshoot further than it now falls short.
    if {$mean + ($mean - $before) / 2 > $target + $tolerance} break
  }
  return $mean
}

# Buffers the registers of a clock gate that the tree builder left without
# a tree, in groups of neighbours within the fanout limit. The gate's own
# output is too weak for even eight clock pins. A gate whose tree starts
# with more buffers than the limit gets the same split.
proc split_clock_net {net fanout cell} {
  set loads {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [list [$iterm getName] {*}[inst_center [$iterm getInst]]]
    if {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {!$registers && [llength $loads] <= $fanout} return
  set groups [expr {int(ceil(double([llength $loads]) / $fanout))}]
  set ordered [lsort -integer -index 1 $loads]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  set name [string map {. _ / _ \[ _ \] _} [$net getName]]
  for {set index 0} {$index < $groups} {incr index} {
    set group [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach load $group { incr x [lindex $load 1]; incr y [lindex $load 2] }
    set location [list [um [expr {$x / [llength $group]}]] [um [expr {$y / [llength $group]}]]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap load $group { lindex $load 0 }]] -location $location \
      -buffer_name ${name}_split_$index -net_name ${name}_split_$index
  }
  puts "clock: [$net getName] split into $groups groups"
}
