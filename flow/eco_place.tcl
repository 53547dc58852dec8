# ----------------------------------------------------------------------------
# eco_place.tcl
# Legalization of new cells among held start cells
# ----------------------------------------------------------------------------

# Fill goes, every placed start cell is locked and only the given cells
# move. Fill that they leave clear is put back under its own name, and
# the gaps that remain are filled again. The route stage's scratch copy,
# whose held wiring is special, skips the placement check.
proc eco_legalize {cells {check 1}} {
  global fill_cells
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }

  eco_place_in_gaps $cells $fillers

  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $cells} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set boxes [lmap inst $cells { $inst getBBox }]
  set kept 0
  foreach filler $fillers {
    lassign $filler name cell x y orient
    set master [$db findMaster $cell]
    set x_high [expr {$x + [$master getWidth]}]
    set y_high [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $boxes {
      if {[$box xMin] < $x_high && [$box xMax] > $x && [$box yMin] < $y_high && [$box yMax] > $y} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
  puts "eco: [expr {[llength $fillers] - $kept}] of [llength $fillers] fill cells gave way"
  filler_placement $fill_cells
  global_connect
  if {$check} { check_placement }
}

# Each cell goes into the free gap nearest to where it stands, the widest
# cells first. The gaps are the runs of fill in each row. The legalizer
# alone searches a few rows and then far away, where the routed layout is
# full around the changed registers.
proc eco_place_in_gaps {cells fillers} {
  set db   [ord::get_db]
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set step [$site getWidth]

  # runs of fill by row
  set by_row {}
  foreach filler $fillers {
    lassign $filler name cell x y orient
    dict lappend by_row $y [list $x [expr {$x + [[$db findMaster $cell] getWidth]}] $orient]
  }
  set gaps {}
  dict for {y pieces} $by_row {
    set run {}
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece x0 x1 orient
      if {[llength $run] && [lindex $run 1] == $x0} {
        lset run 1 $x1
      } else {
        if {[llength $run]} { lappend gaps [list $y {*}$run] }
        set run [list $x0 $x1 $orient]
      }
    }
    if {[llength $run]} { lappend gaps [list $y {*}$run] }
  }

  # gaps clipped out of the keep-out boxes
  set keepouts $::eco_keepout_boxes
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    set clipped {}
    foreach gap $gaps {
      lassign $gap y x0 x1 orient
      if {$y < $ky0 || $y >= $ky1 || $x1 <= $kx0 || $x0 >= $kx1} {
        lappend clipped $gap
        continue
      }
      if {$x0 < $kx0} { lappend clipped [list $y $x0 [expr {$x0 + (($kx0 - $x0) / $step) * $step}] $orient] }
      if {$x1 > $kx1} { lappend clipped [list $y [expr {$x0 + (($kx1 - $x0 + $step - 1) / $step) * $step}] $x1 $orient] }
    }
    set gaps $clipped
  }

  set order [lsort -decreasing -integer -index 1 [lmap inst $cells { list $inst [[$inst getMaster] getWidth] }]]
  foreach item $order {
    lassign $item inst width
    set box [$inst getBBox]
    set tx [$box xMin]
    set ty [$box yMin]
    set best -1
    set best_cost 0
    set best_x 0
    for {set i 0} {$i < [llength $gaps]} {incr i} {
      lassign [lindex $gaps $i] y x0 x1 orient
      if {$x1 - $x0 < $width} continue
      set x [expr {min(max($tx, $x0), $x1 - $width)}]
      set x [expr {$x0 + (($x - $x0) / $step) * $step}]
      set cost [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$best < 0 || $cost < $best_cost} {
        set best $i
        set best_cost $cost
        set best_x $x
      }
    }
    if {$best < 0} { error "eco: no gap for [$inst getName]" }
    lassign [lindex $gaps $best] y x0 x1 orient
    $inst setOrient $orient
    $inst setLocation $best_x $y
    $inst setPlacementStatus PLACED
    set pieces {}
    if {$best_x > $x0} { lappend pieces [list $y $x0 $best_x $orient] }
    if {$best_x + $width < $x1} { lappend pieces [list $y [expr {$best_x + $width}] $x1 $orient] }
    set gaps [lreplace $gaps $best $best {*}$pieces]
  }
}

# Keep-out boxes in database units, found once on the start database: the
# rows beside each Metal1 rail stretch above the grid's EM aim, and the
# wiring of each net with little load or slew margin, widened by the
# keep-out margin. They are written to FILE for the later stages, since the
# patch can remove a start cell and the route holds the nets' wiring apart.
proc eco_find_keepouts {file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}

  foreach rail $::eco_start_rails {
    lassign $rail net west east y share
    if {$share <= $::eco_rail_aim} continue
    set rail_y [expr {round($y * $units)}]
    lappend boxes [list [expr {round($west * $units)}] [expr {$rail_y - $height}] \
                        [expr {round($east * $units)}] [expr {$rail_y + $height}]]
    puts "eco: keep-out beside the $net rail stretch from $west to $east at y $y ($share of the EM limit)"
  }

  set nets {}
  foreach margin $::eco_start_margins {
    lassign $margin kind mode corner pin value limit
    if {($limit - $value) / $limit >= $::eco_margin_share} continue
    if {[string first / $pin] < 0} {
      set bterm [$block findBTerm $pin]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {"[" "\\[" "]" "\\]"} $name]] }
      if {$inst eq "NULL"} { error "eco: $pin of the start's sign-off report is not in the layout" }
      set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL"} { error "eco: $pin of the start's sign-off report is on no net" }
    if {![dict exists $nets [$net getName]]} {
      puts "eco: keep-out along [$net getName], $kind $value of $limit at $pin ($mode, $corner)"
    }
    dict set nets [$net getName] $net
  }

  set margin [expr {round($::eco_keepout_margin * $units)}]
  set shape [odb::dbShape]
  dict for {name net} $nets {
    if {[$net getWire] eq "NULL"} { error "eco: keep-out net $name has no wiring" }
    set itr [odb::dbWireShapeItr]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      if {[$shape isVia]} continue
      set box [$shape getBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }

  set ::eco_keepout_boxes $boxes
  set out [open $file w]
  puts $out "set eco_keepout_boxes {"
  foreach box $boxes { puts $out "  {$box}" }
  puts $out "}"
  close $out
}
